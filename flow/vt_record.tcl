#!/usr/bin/env tclsh
# Recovery record of one step, read from the before-and-after table that
# flow/vt_recover.tcl prints into its stage log

if {[llength $argv] != 2} {
    puts stderr "usage: vt_record.tcl STAGE.log RECORD.txt"
    exit 2
}
lassign $argv log_file record_file
set channel [open $log_file]
set text [read $channel]
close $channel

# The ECO stage runs the recovery in passes, each with its own table: the
# step's before is the first table's, its after the last table's.
set first [string first "before              after" $text]
set last [string last "before              after" $text]
if {$first < 0} {
    puts stderr "vt_record: no recovery table in $log_file"
    exit 1
}
set first_table [string range $text $first end]
set last_table [string range $text $last end]
set patterns {
    rvt_cells {RVT cells\s+(\d+) \(\s*[0-9.]+%\)\s+(\d+)}
    lvt_cells {LVT cells\s+(\d+) \(\s*[0-9.]+%\)\s+(\d+)}
    slvt_cells {SLVT cells\s+(\d+) \(\s*[0-9.]+%\)\s+(\d+)}
    leakage_uw {Leakage TT \(uW\)\s+([-0-9.]+)\s+([-0-9.]+)}
    setup_wns_ps {Setup WNS SS \(ps\)\s+([-0-9.]+)\s+([-0-9.]+)}
    setup_tns_ps {Setup TNS SS \(ps\)\s+([-0-9.]+)\s+([-0-9.]+)}
    hold_wns_ps {Hold WNS FF \(ps\)\s+([-0-9.]+)\s+([-0-9.]+)}
}
set lines [list "source [file tail $log_file]"]
dict for {name pattern} $patterns {
    if {![regexp $pattern $first_table -> before unused] || ![regexp $pattern $last_table -> unused after]} {
        puts stderr "vt_record: no $name row in the tables of $log_file"
        exit 1
    }
    lappend lines "before_$name $before" "after_$name $after"
}
set channel [open $record_file w]
puts $channel [join $lines \n]
close $channel
