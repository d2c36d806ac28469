# ECO on the routed database
#
# Runs in two sessions. With ECO_STEP=extract the first extracts the
# detailed-routed block and writes its SPEF, and nothing else. The second
# reads the block and that SPEF, moves SRAM clock branches back into their
# window, repairs what is left of setup at the slow
# and fast corners by Vt swaps, which keep every pin shape and need no new
# routing, recovers leakage by Vt swaps, places fill and writes the flow's
# 5_route.odb. extract_parasitics drops the router's patch wires from the
# database in memory, so the session that writes the database never
# extracts. Hold repair needs buffers and incremental routing, which runs
# only with ECO_ROUTING=1.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set spef $::env(RESULTS_DIR)/5_eco.spef

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

set ::clock_tree_built 1
read_sdc $::env(LULO_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# A swapped cell drops the parasitics of its nets, so the extracted ones are
# read again before any figure is taken after a change.
proc reread {} {
  global spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 920 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {1e12 * $setup}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * $hold}]]
  return [list $setup $hold]
}

reread
lassign [summary "before"] setup hold

# SRAM clock branches
source $::env(LULO_FLOW_DIR)/clock_retune.tcl
clock_retune::run reread
lassign [summary "after the SRAM clock branches"] setup hold

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
# The main routing runs into its stubborn-tile iterations, about 30 minutes
# each on this block, after five or six; the ECO's routing stops before them.
set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 3}]

# Setup: Vt swaps only, which keep every footprint and pin shape, so the
# routing stands as it is. The swaps are made here cell by cell along the
# failing paths. repair_timing restricted to Vt swaps stopped on signal 11
# outside the incremental global router, and inside it the router removed
# the wires of seven nets that the repair had not changed (runs/route_run2.rst).
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc hold_tns {} {
  return [sta::total_negative_slack_cmd min]
}

proc vt_setup_repair {margin_ps rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    reread
    # Hold is taken before the paths are found: a later hold search
    # invalidates the path objects (signal 11).
    set hold_before [hold_tns]
    set ends [find_timing_paths -path_delay max -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $margin_ps]
    if {[llength $ends] == 0} {
      break
    }
    # The cells are gathered first: a swap invalidates the path objects.
    set candidates {}
    foreach end $ends {
      # The pins run back from the endpoint through the data path to the
      # launching register and on into its clock path, which stays as built.
      foreach pin [[$end path] pins] {
        # Ports have no instance here (sta_to_db_pin on a port crashed).
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          continue
        }
        set mterm [lindex [split [get_property $pin full_name] /] end]
        set iterm [$inst findITerm $mterm]
        if {$iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          break
        }
        # Hold buffers stay as they are.
        if {![string match hold* [lindex [split [$inst getName] /] end]]} {
          dict set candidates $inst 1
        }
      }
    }
    set changed {}
    foreach inst [dict keys $candidates] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set target [faster_master [$master getName]]
      if {$target eq ""} {
        continue
      }
      set new [$db findMaster $target]
      if {$new eq "NULL"} {
        continue
      }
      dict set changed $inst $master
      $inst swapMaster $new
    }
    if {[dict size $changed] == 0} {
      break
    }
    reread
    # A faster cell can take hold below where it stood; the round is then
    # taken back and the repair ends.
    set hold_after [hold_tns]
    if {$hold_after < $hold_before - 1e-13} {
      dict for {inst master} $changed {
        $inst swapMaster $master
      }
      reread
      utl::info FLW 925 [format "ECO setup round %d taken back: hold TNS would fall from %.1f to %.1f ps" \
        $round [expr {1e12 * $hold_before}] [expr {1e12 * $hold_after}]]
      break
    }
    incr swaps [dict size $changed]
    summary "setup round $round, [dict size $changed] Vt swaps"
  }
  return $swaps
}

if {$setup < 1e-12 * $setup_margin} {
  set swaps [vt_setup_repair $setup_margin 6]
  reread
  summary "after $swaps Vt swaps for setup"
}

# Hold needs new buffers and so new routing. On this block the incremental
# detailed route after global_route -end_incremental started from over
# 550,000 violations for four hold buffers (runs/route_run2.rst), so the
# routing ECO runs only when ECO_ROUTING is 1, and otherwise the hold misses
# are reported and left open.
set eco_routing [expr {[info exists ::env(ECO_ROUTING)] ? $::env(ECO_ROUTING) : 0}]
reread
lassign [summary "before hold repair"] setup hold
if {$hold < 1e-12 * $hold_margin && !$eco_routing} {
  utl::warn FLW 922 "ECO: hold misses left open, routing ECO off"
  report_checks -path_delay min -group_path_count 10 -format end
} elseif {$hold < 1e-12 * $hold_margin} {
  # Cells present now keep their places; only new and resized ones move.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Routing layers and adjustments as in the global route stage
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  utl::info FLW 921 "ECO: [llength $touched] new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net on a new or moved cell are routed again
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
    -droute_end_iter $eco_route_iterations -verbose 1
  global_connect
  # The SPEF no longer matches the new wires, and this session does not
  # extract (it would drop the patch wires): leakage recovery is left out,
  # and the final stage's extraction gives the timing.
  set eco_rerouted 1
  utl::warn FLW 927 "ECO: routing changed; leakage recovery skipped, timing comes from the final stage"
}

# Leakage recovery on the routed block: Vt only
if {![info exists eco_rerouted]} {
  set ::env(VT_RECOVERY_SPEF) $spef
  set ::env(VT_RECOVERY_DOWNSIZE) 0
  set ::env(VT_RECOVERY_SETUP_MARGIN) 3.0
  set ::env(VT_RECOVERY_ROUNDS) 1
  set ::env(VT_RECOVERY_OUTPUT) none
  set ::env(VT_RECOVERY_STRICT) 0
  source $::env(LULO_FLOW_DIR)/vt_recover.tcl
  summary "after leakage recovery"
}

# Fill
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
