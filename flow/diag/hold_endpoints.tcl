# Hold slack per endpoint at one corner. With DIAG_ENDPOINTS unset, the worst
# DIAG_COUNT hold endpoints are listed; with it set (a file of pin names), the
# slack of those endpoints. Each line: endpoint, slack, launch clock arrival,
# capture clock arrival, startpoint.
source [file join [file dirname [info script]] load.tcl]
set count [expr {[info exists ::env(DIAG_COUNT)] ? $::env(DIAG_COUNT) : 300}]
if {[info exists ::env(DIAG_ENDPOINTS)]} {
    set f [open $::env(DIAG_ENDPOINTS)]
    set names [split [string trim [read $f]] \n]
    close $f
    set paths {}
    foreach name $names {
        set p [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1]
        lappend paths {*}$p
    }
} else {
    set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max 20]
}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    puts [format "HOLD %s %.2f %s" $end $slack $start]
}
if {[info exists ::env(DIAG_SLEW_PINS)]} {
    foreach name [split $::env(DIAG_SLEW_PINS) ,] {
        puts [format "SLEW %s %.1f" $name [expr {[get_property [get_pins $name] slew_max_rise] * 1.0}]]
    }
}
