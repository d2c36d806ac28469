# ECO on the routed database
#
# Reads the detailed-routed block, extracts it, and repairs what is left of
# setup at the slow and fast corners with the extracted parasitics by Vt
# swaps, which keep every pin shape and need no new routing. Hold repair
# needs buffers and incremental routing, which runs only with ECO_ROUTING=1.
# Leakage recovery then swaps Vt only. Fill follows, and the result is the
# flow's 5_route.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(LULO_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_eco.spef

define_process_corner -ext_model_index 0 X
proc extract {} {
  global spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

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

extract
lassign [summary "before"] setup hold

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
# The main routing runs into its stubborn-tile iterations, about 30 minutes
# each on this block, after five or six; the ECO's routing stops before them.
set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_END_ITERATION)] ? $::env(ECO_ROUTE_END_ITERATION) : 3}]

# Setup: Vt swaps only, which keep every footprint and pin shape, so the
# routing stands as it is.
# The moves are checked afterwards: any change other than a Vt swap stops
# the stage.
if {$setup < 1e-12 * $setup_margin} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # The resizer needs the incremental global router for the parasitics of
  # the nets that it touches; without it repair_timing stopped on signal 11.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -verbose
  global_route -end_incremental
  set other {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend other "$name (new)"
    } elseif {[regsub {_ASAP7_75t_(R|L|SL)$} [dict get $masters $name] {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $now {}]} {
      lappend other "$name ([dict get $masters $name] to $now)"
    }
  }
  if {[llength $other]} {
    utl::error FLW 923 "ECO: setup repair made changes other than Vt swaps: [lrange $other 0 9]"
  }
  reread
  summary "after Vt-only setup repair"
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
  extract
  summary "after repair"
}

# Leakage recovery on the routed block: Vt only
set ::env(VT_RECOVERY_SPEF) $spef
set ::env(VT_RECOVERY_DOWNSIZE) 0
set ::env(VT_RECOVERY_SETUP_MARGIN) 3.0
set ::env(VT_RECOVERY_ROUNDS) 1
set ::env(VT_RECOVERY_OUTPUT) none
set ::env(VT_RECOVERY_STRICT) 0
source $::env(LULO_FLOW_DIR)/vt_recover.tcl
summary "after leakage recovery"

# Fill
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
