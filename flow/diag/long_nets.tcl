# Signal nets by half-perimeter length, with their driver, for DIAG_DB
read_db $::env(DIAG_DB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(DIAG_LENGTH)] ? $::env(DIAG_LENGTH) : 50.0}]
set n 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}; set ys {}; set drv ""
    foreach it [$net getITerms] {
        lassign [$it getAvgXY] ok x y
        if {!$ok} { lassign [[$it getInst] getLocation] x y }
        lappend xs $x; lappend ys $y
        if {[$it isOutputSignal]} { set drv "[[$it getInst] getName] [[[$it getInst] getMaster] getName]" }
    }
    foreach bt [$net getBTerms] {
        foreach pin [$bt getBPins] { set b [$pin getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$hpwl > $limit} {
        incr n
        puts [format "LONG %.1f %d %s %s" $hpwl [llength $xs] [$net getName] $drv]
    }
}
puts "LONG_COUNT $n over $limit um"
