# Detailed routing of the ECO nets alone
#
# Sourced by the ECO stage with the new buffers placed and their nets
# (eco_nets) globally routed. detailed_route on a routed database in a new
# session rips up and routes every net again in its first iteration, which
# costs as much as the first detailed route. So every other routed net is
# held for the run as a special net whose wires are copied into special
# wires, with its own wire set aside and its pins disconnected, and the
# router sees only the ECO nets. Afterwards each held net gets back its
# wire, pins, access points and guides as they were.

set route_start [clock seconds]

# Pin access of the cells on the ECO nets
# The router runs without its pin access step, which takes ten minutes on
# this block, and reads the access points that the database holds. A new
# cell has none, and a cell whose Vt was swapped after routing keeps those
# of its former master. Such a cell takes the access points of a routed
# cell of the same master and orientation that stands at the same offset
# from the vertical tracks of M1 to M3; on this block each such class has
# one access pattern.
proc access_class {inst} {
  set x [lindex [$inst getLocation] 0]
  set class [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach grid [[ord::get_db_block] getTrackGrids] {
    if {[[$grid getTechLayer] getRoutingLevel] > 3} {
      continue
    }
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin count step
      lappend class [expr {($x - $origin) % $step}]
    }
  }
  return $class
}

proc has_access {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
      return 0
    }
    foreach point $points {
      if {[[$point getMPin] getMaster] ne [$inst getMaster]} {
        return 0
      }
    }
  }
  return 1
}

set access_cells [dict create]
dict for {name net} $eco_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![has_access $inst]} {
      dict set access_cells [$inst getName] $inst
    }
  }
}
set wanted [dict create]
dict for {name inst} $access_cells {
  dict set wanted [access_class $inst] {}
}
set sources [dict create]
set patterns [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $access_cells [$inst getName]]} {
    continue
  }
  set class [access_class $inst]
  if {![dict exists $wanted $class] || ![has_access $inst]} {
    continue
  }
  dict set patterns $class [$inst getPinAccessIdx] 1
  if {![dict exists $sources $class]} {
    dict set sources $class $inst
  }
}
dict for {name inst} $access_cells {
  set class [access_class $inst]
  if {![dict exists $sources $class] || [dict size [dict get $patterns $class]] != 1} {
    utl::error FLW 933 "ECO: no single access pattern for $name ($class)"
  }
  set source [dict get $sources $class]
  $inst setPinAccessIdx [$source getPinAccessIdx]
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  foreach iterm [$source getITerms] {
    foreach point [$iterm getPrefAccessPoints] {
      [$inst findITerm [[$iterm getMTerm] getName]] setAccessPoint [$point getMPin] $point
    }
  }
}
utl::info FLW 936 "ECO: access points of [dict size $access_cells] cells taken from routed twins"

# Wires of a net copied into special wires. The decoder gives no patch size
# in Tcl, so the patches are read from the raw encoding (opcode 14 and its
# three operands), in the order in which the decoder meets them.
proc hold_wire {net} {
  set wire [$net getWire]
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set width 0
  set previous {}
  set patch 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 extension0
          set half [expr {$width / 2}]
          if {$x0 == $x} {
            set low [expr {$y0 < $y ? $y0 - $extension0 : $y - $extension}]
            set high [expr {$y0 < $y ? $y + $extension : $y0 + $extension0}]
            odb::dbSBox_create $swire $layer [expr {$x - $half}] $low [expr {$x + $half}] $high NONE
          } else {
            set low [expr {$x0 < $x ? $x0 - $extension0 : $x - $extension}]
            set high [expr {$x0 < $x ? $x + $extension : $x0 + $extension0}]
            odb::dbSBox_create $swire $layer $low [expr {$y - $half}] $high [expr {$y + $half}] NONE
          }
        }
        set previous [list $x $y $extension]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      } \
      $odb::dbWireDecoder_RECT {
        lassign $previous x y
        lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
        incr patch
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      }
  }
  if {$patch != [llength $patches]} {
    utl::error FLW 934 "ECO: patches of [$net getName] not matched"
  }
}

# Hold every other routed net
# The router would route a special net's pins again, so they are
# disconnected, and a port's net loses its guides for the run (DRT-0222
# otherwise). The router clears the access points of pins without a net,
# so those are kept here too.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"
      || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  hold_wire $net
  set wire [$net getWire]
  $wire detach
  set pins {}
  foreach iterm [$net getITerms] {
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lappend points [list [$point getMPin] $point]
    }
    lappend pins [list $iterm $points]
    $iterm disconnect
  }
  set guides {}
  if {[llength [$net getBTerms]]} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  $net setSpecial
  lappend held [list $net $wire $pins $guides]
}
utl::info FLW 923 "ECO: [dict size $eco_nets] nets to route, [llength $held] routed nets held"

# Held nets keep guides without pins.
suppress_message DRT 214
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 8}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1 -no_pin_access
set violations [detailed_route_num_drvs]

# Held nets as they were
foreach item $held {
  lassign $item net wire pins guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach pin $pins {
    lassign $pin iterm points
    $iterm connect $net
    foreach point $points {
      $iterm setAccessPoint {*}$point
    }
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper terminal
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $terminal
  }
}

# Checks
set unrouted {}
set antennas 0
dict for {name net} $eco_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  incr antennas [check_antennas -net $name]
}
utl::info FLW 924 [format "ECO routing: %d violations, %d of %d nets unrouted, %d antenna violations, %d s" \
  $violations [llength $unrouted] [dict size $eco_nets] $antennas [expr {[clock seconds] - $route_start}]]
if {$violations > 0 || [llength $unrouted]} {
  utl::error FLW 935 "ECO routing failed: $violations violations, unrouted: $unrouted"
}
