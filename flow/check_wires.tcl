# Routed-net check between two databases of the routed block
#
# Every signal net that has wires in the first database (the detailed
# route's result) must still have wires in the second (the ECO's result).
# The ECO stage runs it on its own output. Usage:
#   CHECK_WIRES_BEFORE=A.odb CHECK_WIRES_AFTER=B.odb openroad -exit check_wires.tcl

proc routed_nets {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

set before [routed_nets $::env(CHECK_WIRES_BEFORE)]
set after [routed_nets $::env(CHECK_WIRES_AFTER)]
set lost {}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend lost $name
  }
}
if {[dict size $before] == 0} {
  puts "FAIL: no routed net in $::env(CHECK_WIRES_BEFORE)"
  exit 1
}
if {[llength $lost]} {
  puts "FAIL: [llength $lost] of [dict size $before] routed nets lost their wires: [join [lrange $lost 0 9] {, }]"
  exit 1
}
puts "PASS: all [dict size $before] routed nets keep their wires"
