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

# The last table in the log
set start [string last "before              after" $text]
if {$start < 0} {
    puts stderr "vt_record: no recovery table in $log_file"
    exit 1
}
set table [string range $text $start end]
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
    if {![regexp $pattern $table -> before after]} {
        puts stderr "vt_record: no $name row in the table of $log_file"
        exit 1
    }
    lappend lines "before_$name $before" "after_$name $after"
}
set channel [open $record_file w]
puts $channel [join $lines \n]
close $channel
