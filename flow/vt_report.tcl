#!/usr/bin/env tclsh
# Vt report of the hand-off, from the leakage recovery records, scripts/vt_mix
# on the final database and the final timing by mode

if {[llength $argv] != 7} {
    puts stderr "usage: vt_report.tcl RUN DATABASE VT_MIX.log TREE_RECORD ROUTE_RECORD FUNC_TIMING SHIFT_TIMING"
    exit 2
}
lassign $argv run database vt_mix_log tree_file route_file func_file shift_file

proc read_record {file keys} {
    if {![file readable $file]} {
        puts stderr "vt_report: cannot read $file"
        exit 1
    }
    set channel [open $file]
    set record {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+) (.+)$} $line -> key value]} {
            dict set record $key $value
        }
    }
    close $channel
    foreach key $keys {
        if {![dict exists $record $key]} {
            puts stderr "vt_report: $file has no $key"
            exit 1
        }
    }
    return $record
}

# Inputs
set step_keys {source}
foreach state {before after} {
    foreach name {rvt_cells lvt_cells slvt_cells leakage_uw setup_wns_ps setup_tns_ps hold_wns_ps} {
        lappend step_keys ${state}_$name
    }
}
set tree [read_record $tree_file $step_keys]
set route [read_record $route_file $step_keys]
set timing_keys {setup_wns_ps setup_tns_ps setup_path hold_wns_ps hold_tns_ps hold_path}
set func [read_record $func_file $timing_keys]
set shift [read_record $shift_file $timing_keys]

set channel [open $vt_mix_log]
set text [read $channel]
close $channel
if {![regexp {VT_MIX rvt_cells (\d+) lvt_cells (\d+) slvt_cells (\d+) rvt_pct (\S+) slvt_pct (\S+) tt_leakage_uw ([0-9.]+)} \
        $text -> rvt lvt slvt rvt_pct slvt_pct leakage]} {
    puts stderr "vt_report: no VT_MIX line with a leakage figure in $vt_mix_log"
    exit 1
}
if {![regexp {VT MIX (PASS|FAIL)} $text -> mix_verdict]} {
    puts stderr "vt_report: no verdict in $vt_mix_log"
    exit 1
}
set total [expr {$rvt + $lvt + $slvt}]

proc cells {count total} {
    return [format "%d (%.1f%%)" $count [expr {100.0 * $count / $total}]]
}

proc step_cells {record state} {
    set total [expr {[dict get $record ${state}_rvt_cells] + [dict get $record ${state}_lvt_cells] + [dict get $record ${state}_slvt_cells]}]
    return [list [cells [dict get $record ${state}_rvt_cells] $total] \
                 [cells [dict get $record ${state}_lvt_cells] $total] \
                 [cells [dict get $record ${state}_slvt_cells] $total]]
}

proc slack {value} {
    return [format "%+.2f" $value]
}

proc path_note {record check} {
    switch -- [dict get $record ${check}_path] {
        sram { return " (estimate, worst path passes an SRAM)" }
        logic { return "" }
        default { return " (worst path not traced)" }
    }
}

# Report
puts "Lulo-SCE Vt report"
puts "=================="
puts ""
puts "Run: $run"
puts "Final database: $database"
puts ""
puts "Standard cells of the final netlist by threshold voltage, without taps,"
puts "fillers, decaps and the ten SRAM macros"
puts ""
puts [format "%-8s %8s %8s" Vt cells share]
foreach label {RVT LVT SLVT} count [list $rvt $lvt $slvt] {
    puts [format "%-8s %8d %7.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts ""
puts [format "The specification allows at most 32%% SLVT and asks at least 30%% RVT: %s." \
    [expr {$mix_verdict eq "PASS" ? "met" : "missed"}]]
puts ""
set before [dict get $tree before_leakage_uw]
puts [format "TT leakage of the standard cells: %.2f uW before recovery, %.2f uW in the final netlist (%+.1f%%)." \
    $before $leakage [expr {100.0 * ($leakage - $before) / $before}]]
puts "The SRAM macros' leakage is not included. Leakage is the sum of each cell's"
puts "unconditional leakage_power groups in the kit's TT Liberty."
puts ""
puts "Before recovery means the clock-tree database with timing met after the"
puts "tree's timing repair, before any Vt swap or downsize."
puts ""

puts "Recovery steps"
puts "--------------"
puts ""
set format "%-15s %-7s %-15s %-15s %-15s %10s %10s %10s %10s  %s"
puts [format $format Step State RVT LVT SLVT "TT uW" "Setup WNS" "Setup TNS" "Hold WNS" Parasitics]
foreach step {"After the tree" "After routing"} record [list $tree $route] parasitics {"placement estimate" "extracted"} {
    foreach state {before after} {
        puts [format $format [expr {$state eq "before" ? $step : ""}] $state {*}[step_cells $record $state] \
            [format %.2f [dict get $record ${state}_leakage_uw]] \
            [slack [dict get $record ${state}_setup_wns_ps]] \
            [format %.2f [dict get $record ${state}_setup_tns_ps]] \
            [slack [dict get $record ${state}_hold_wns_ps]] \
            $parasitics]
    }
}
puts ""
puts "Slacks are in ps, setup at SS and hold at FF, with the flow's constraints"
puts "(scan enable left free). The records came from:"
puts "  after the tree: [dict get $tree source]"
puts "  after routing: [dict get $route source]"
set added [expr {[dict get $route before_rvt_cells] + [dict get $route before_lvt_cells] + [dict get $route before_slvt_cells] -
                 [dict get $tree after_rvt_cells] - [dict get $tree after_lvt_cells] - [dict get $tree after_slvt_cells]}]
puts [format "Between the two steps, routing and its repair added %d cells and %.2f uW." \
    $added [expr {[dict get $route before_leakage_uw] - [dict get $tree after_leakage_uw]}]]
foreach step {"the tree" "routing"} record [list $tree $route] {
    set misses {}
    foreach check {setup hold} {
        set after [dict get $record after_${check}_wns_ps]
        if {$after < 0} {
            lappend misses [format "%s by %.2f ps (%+.2f ps before)" $check [expr {-$after}] [dict get $record before_${check}_wns_ps]]
        }
    }
    if {[llength $misses]} {
        puts "After the recovery after $step, timing missed [join $misses { and }]."
    }
}
puts ""

puts "Final netlist"
puts "-------------"
puts ""
puts "Timing of the final database with its extracted parasitics, read for each"
puts "corner, under the sign-off constraints of each mode:"
puts ""
foreach mode {func shift} record [list $func $shift] {
    puts [format "%-6s setup WNS %s ps, TNS %.2f ps at SS%s; hold WNS %s ps, TNS %.2f ps at FF%s" $mode \
        [slack [dict get $record setup_wns_ps]] [dict get $record setup_tns_ps] [path_note $record setup] \
        [slack [dict get $record hold_wns_ps]] [dict get $record hold_tns_ps] [path_note $record hold]]
}
set misses {}
foreach mode {func shift} record [list $func $shift] {
    foreach check {setup hold} corner {SS FF} {
        if {[dict get $record ${check}_wns_ps] < 0} {
            lappend misses [format "%s %s at %s by %.2f ps" $mode $check $corner [expr {-[dict get $record ${check}_wns_ps]}]]
        }
    }
}
puts ""
if {[llength $misses]} {
    puts "Missed in the final netlist: [join $misses {, }]."
} else {
    puts "Every setup and hold target is met in the final netlist."
}
puts ""
puts "The SRAMs have a typical view only, derated by 10% either way, so every"
puts "path through them is an estimate."
