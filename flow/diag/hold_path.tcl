# Hold paths in full, clock network included, to the pins in DIAG_PINS
source [file join [file dirname [info script]] load.tcl]
foreach name [split $::env(DIAG_PINS) ,] {
    report_checks -path_delay min -to [get_pins $name] -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
