# Clock arrival at each SRAM clock pin with the launching path of one SRAM
# in full, and the net of a slow data pin (DIAG_SLEW_PIN).
source [file join [file dirname [info script]] load.tcl]
unset_timing_derate
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        puts [format "SRAM %-28s clk %.1f ps slew %.1f" [$inst getName] \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match */macro/clk [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
puts [format "REGISTERS %d mean %.1f" $count [expr {$total / $count}]]
if {![info exists ::env(DIAG_SRAMS)]} { exit }
foreach name [split $::env(DIAG_SRAMS) ,] {
    report_checks -path_delay max -from [get_pins $name/clk] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}
if {[info exists ::env(DIAG_SLEW_PIN)]} {
    set pin [get_pins $::env(DIAG_SLEW_PIN)]
    set net [get_nets -of_objects $pin]
    puts "NET [get_full_name $net]"
    report_net -digits 1 [get_full_name $net]
    report_checks -through $pin -format full -fields {slew cap input_pins fanout} -digits 1
    set dbnet [$block findNet [get_full_name $net]]
    foreach iterm [$dbnet getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts [format "PIN %-40s %-24s %s at %.1f %.1f" [$inst getName]/[[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [expr {[$iterm isOutputSignal] ? "driver" : "load"}] \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
