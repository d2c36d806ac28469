# Routed-net check between two databases of the routed block
#
# Every signal net that the ECO left alone must keep exactly the wires that
# it had in the first database (the detailed route's result), and every
# net with two or more pins in the second database (the ECO's result) must
# have wires. A net counts as changed by the ECO when it is new, when its
# pins differ, or when one of its cells moved or took a master of another
# footprint; a Vt swap keeps the footprint. A net that the ECO router
# routed again as the neighbour of an ECO net, listed one name to a line in
# the file CHECK_WIRES_REROUTED, may have other wires. The ECO stage runs
# it on its own output. Usage:
#   CHECK_WIRES_BEFORE=A.odb CHECK_WIRES_AFTER=B.odb CHECK_WIRES_REROUTED=list \
#     openroad -exit check_wires.tcl

# Footprint of a master: its name without the Vt suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
  return $name
}

# Wire encoding as the database holds it
proc wire_code {wire} {
  set code {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

# Wire shapes as a sorted list of segments, vias and patches, so that the
# order in which the router wrote them does not count. Patches are taken by
# layer and place only, since the decoder does not give their size in Tcl.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && $previous ne $point} {
          lappend shapes "$layer [lsort [list $previous $point]]"
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA {
        lappend shapes "via [[$decoder getVia] getName] $previous"
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend shapes "via [[$decoder getTechVia] getName] $previous"
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lappend shapes "patch $layer $previous"
      }
  }
  return [lsort $shapes]
}

proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Pins of a net, and its cells with place and footprint
proc net_key {net} {
  set pins {}
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend cells "[$inst getName] [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [list [lsort $pins] [lsort -unique $cells]]
}

set before [read_block $::env(CHECK_WIRES_BEFORE)]
set allowed [dict create]
if {![info exists ::env(CHECK_WIRES_REROUTED)] || ![file exists $::env(CHECK_WIRES_REROUTED)]} {
  puts "FAIL: no list of nets routed again (CHECK_WIRES_REROUTED)"
  exit 1
}
set channel [open $::env(CHECK_WIRES_REROUTED)]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set allowed $line 1
  }
}
close $channel
set after [read_block $::env(CHECK_WIRES_AFTER)]

set kept 0
set rewritten 0
set changed {}
set rerouted {}
set lost {}
set moved {}
set unrouted {}
foreach net [$before getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set net_after [$after findNet $name]
  if {$net_after eq "NULL" || [$net_after getWire] eq "NULL"} {
    lappend lost $name
  } elseif {[net_key $net] ne [net_key $net_after]} {
    lappend changed $name
  } elseif {[wire_code [$net getWire]] eq [wire_code [$net_after getWire]]} {
    incr kept
  } elseif {[wire_shapes [$net getWire]] eq [wire_shapes [$net_after getWire]]} {
    incr kept
    incr rewritten
  } elseif {[dict exists $allowed $name]} {
    lappend rerouted $name
  } else {
    lappend moved $name
  }
}
foreach net [$after getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$pins > 1} {
      lappend unrouted [$net getName]
    }
  } elseif {[$before findNet [$net getName]] eq "NULL"} {
    lappend changed [$net getName]
  }
}

set routed_before [expr {$kept + [llength $changed] + [llength $rerouted] + [llength $lost] + [llength $moved]}]
if {$routed_before == 0} {
  puts "FAIL: no routed net in $::env(CHECK_WIRES_BEFORE)"
  exit 1
}
set faults 0
if {[llength $lost]} {
  puts "FAIL: [llength $lost] routed nets lost their wires: [join [lrange $lost 0 9] {, }]"
  incr faults
}
if {[llength $moved]} {
  puts "FAIL: [llength $moved] nets that the ECO did not change have other wires: [join [lrange $moved 0 9] {, }]"
  incr faults
}
if {[llength $unrouted]} {
  puts "FAIL: [llength $unrouted] nets of two or more pins have no wires: [join [lrange $unrouted 0 9] {, }]"
  incr faults
}
if {$faults} {
  exit 1
}
puts "PASS: $kept routed nets keep their wires unchanged ($rewritten of them written anew with the same shapes), [llength $changed] nets changed by the ECO are routed: [join [lrange [lsort $changed] 0 19] {, }]; [llength $rerouted] of [dict size $allowed] listed neighbours have new wires[expr {[llength $rerouted] ? ": [join [lsort $rerouted] {, }]" : ""}]"
