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
#
# The router's own count of violations is not enough: on the run of
# 3b570b4 it reported none, yet the rule check of the whole block found a
# corner spacing violation on M3 between an ECO net and a held net. So
# ECO_STEP=drc of flow/eco.tcl checks the rules around every net that the
# ECO routed, in a session of its own, once every net has its own wire
# again, and ECO_STEP=reroute routes each net that a violation names, the
# held neighbour from its guides, again with every other net held, until
# the check is clean. The rule check must not run before the router in one
# session: the router then took up the checked nets as its own and started
# over on the whole block (212,292 violations after 13 minutes). Nets so
# routed again are listed in 5_eco_rerouted.txt of the reports, which
# flow/check_wires.tcl reads.

# Pin access of the cells on the nets to route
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

proc eco_access {block nets} {
  set access_cells [dict create]
  dict for {name net} $nets {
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
}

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

# Route the nets of a dict alone, every other routed net held. Returns the
# router's count of violations.
# The router would route a special net's pins again, so they are
# disconnected, and a port's net loses its guides for the run (DRT-0222
# otherwise). The router clears the access points of pins without a net,
# so those are kept here too. A net to route that still has a wire (a
# neighbour routed again) loses it and is routed from its guides.
proc eco_route_alone {block nets} {
  eco_access $block $nets
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"
        || [dict exists $nets [$net getName]]} {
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
  utl::info FLW 923 "ECO: [dict size $nets] nets to route, [llength $held] routed nets held"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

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
  return $violations
}

# Rule check of the layout around the nets of a list, with every net on its
# own wire again. The area of a net is the box of its guides and pins, 1 um
# wider on each side. Returns the violations that name at least one of the
# nets, each as {type layer place names}, names as the database holds them.
proc eco_check_near {block names tag} {
  set margin [ord::microns_to_dbu 1.0]
  set die [$block getDieArea]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    set shapes {}
    foreach guide [$net getGuides] {
      lappend shapes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend shapes [[$iterm getInst] getBBox]
    }
    if {![llength $shapes]} {
      utl::error FLW 954 "ECO: net $name has neither guides nor pins to check around"
    }
    set x1 [$die xMax]
    set y1 [$die yMax]
    set x2 [$die xMin]
    set y2 [$die yMin]
    foreach shape $shapes {
      set x1 [expr {min($x1, [$shape xMin])}]
      set y1 [expr {min($y1, [$shape yMin])}]
      set x2 [expr {max($x2, [$shape xMax])}]
      set y2 [expr {max($y2, [$shape yMax])}]
    }
    lappend boxes [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
      [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  }
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set found [dict create]
  set report $::env(REPORTS_DIR)/5_eco_check_drc.rpt
  set index 0
  foreach box [lsort -unique $boxes] {
    set category eco_check_${tag}_[incr index]
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name $category
    set markers [$block findMarkerCategory $category]
    if {$markers eq "NULL"} {
      utl::error FLW 955 "ECO: the rule check around [join $box { }] left no markers"
    }
    set count [$markers getMarkerCount]
    odb::dbMarkerCategory_destroy $markers
    set lines {}
    if {[file exists $report]} {
      set channel [open $report]
      set lines [split [read $channel] \n]
      close $channel
    } elseif {$count > 0} {
      utl::error FLW 955 "ECO: the rule check around [join $box { }] found $count violations and wrote no report"
    }
    set read 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
      set line [lindex $lines $i]
      if {$line eq ""} {
        continue
      }
      if {![regexp {^violation type: (.*)$} $line -> type]
          || ![regexp {^\s*srcs:(.*)$} [lindex $lines [expr {$i + 1}]] -> sources]
          || ![regexp {^\s*bbox = (.*) on Layer (\S+)$} [lindex $lines [expr {$i + 2}]] -> place layer]} {
        utl::error FLW 956 "ECO: unparsed line in $report: $line"
      }
      incr i 2
      incr read
      set nets {}
      set ours 0
      # Names keep their backslashes, so the line is split, not read as a list.
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          set name [string range $source 4 end]
          lappend nets $name
          if {[dict exists $wanted $name]} {
            set ours 1
          }
        }
      }
      if {$ours} {
        dict set found [list $type $layer $place] $nets
      }
    }
    if {$read != $count} {
      utl::error FLW 956 "ECO: $read violations read from $report, $count markers"
    }
  }
  set result {}
  dict for {key nets} $found {
    lappend result [list {*}$key $nets]
  }
  return $result
}

# Route the nets of a dict alone and check the result; the names of the
# nets are added to the list of nets routed by the ECO, 5_eco_routed.txt of
# the reports, around which ECO_STEP=drc checks the rules.
proc eco_route_checked {block nets} {
  set route_start [clock seconds]
  set violations [eco_route_alone $block $nets]
  set unrouted {}
  set antennas 0
  dict for {name net} $nets {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
    incr antennas [check_antennas -net $name]
  }
  set channel [open $::env(REPORTS_DIR)/5_eco_routed.txt a]
  foreach name [dict keys $nets] {
    puts $channel $name
  }
  close $channel
  utl::info FLW 924 [format "ECO routing: %d violations, %d of %d nets unrouted, %d antenna violations, %d s" \
    $violations [llength $unrouted] [dict size $nets] $antennas [expr {[clock seconds] - $route_start}]]
  if {[llength $unrouted]} {
    utl::error FLW 935 "ECO routing failed: unrouted: $unrouted"
  }
  # A violation against a held net is one that the router cannot clear,
  # since it may not move that net: on the run of b379130 a short on M2
  # between a port branch stage net and a held net stayed through the
  # router's iterations. The rule check that follows each routing step
  # finds it and routes both nets again.
  if {$violations > 0} {
    utl::warn FLW 939 "ECO routing left $violations violations (5_eco_drc.rpt) to the rule check"
  }
}

if {![info exists eco_route_procs_only]} {
  eco_route_checked $block $eco_nets
}
