# ECO on the routed database
#
# Runs in sessions of its own. With ECO_STEP=extract the first extracts the
# detailed-routed block and writes its SPEF, and nothing else. With
# ECO_STEP=branches the second reads the block and that SPEF, brings stream
# port register branches back near the register mean and writes
# 5_2_eco.odb, which ECO_STEP=extract with ECO_EXTRACT_DB=5_2_eco.odb
# extracts again. The third reads 5_2_eco.odb and its SPEF, moves SRAM clock
# branches back into their window, repairs what is left of setup by Vt swaps,
# recovers leakage by Vt swaps, buffers the hold misses and routes only the
# nets that the buffers changed, places fill and writes the flow's
# 5_route.odb. With ECO_STEP=check a last session extracts that result,
# reports its timing and warns of hold misses (FLW-0937) and of setup below
# zero (FLW-0938). A rerouted net can come out faster than it was, so
# ECO_STEP=hold then buffers those hold misses again, and repairs setup by
# Vt swaps, on 5_route.odb and its extraction. ECO_STEP=drc checks the rules
# around the nets that the ECO routed, and ECO_STEP=reroute routes again
# those that a violation names. extract_parasitics drops the
# router's patch wires from the database in memory, so the session that
# writes the database never extracts.

source $::env(SCRIPTS_DIR)/load.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set spef $::env(RESULTS_DIR)/5_eco.spef
set hold_list $::env(REPORTS_DIR)/5_eco_hold.txt
# vt_recover.tcl has a hold_margin of its own.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.0}]

if {$step eq "extract"} {
  load_design [expr {[info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : "5_2_route.odb"}] 5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Rule check around the nets that the ECO routed, and routing again of the
# nets that a violation names (flow/eco_route.tcl says why). Both read
# ECO_DRC_DB; the second writes it back.
proc read_names {path} {
  if {![file exists $path]} {
    utl::error FLW 959 "ECO: no list $path"
  }
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return [lsort -unique $names]
}

if {$step in {drc reroute}} {
  load_design $::env(ECO_DRC_DB) 5_1_grt.sdc
  set block [ord::get_db_block]
  set eco_route_procs_only 1
  source $::env(LULO_FLOW_DIR)/eco_route.tcl
  set again $::env(REPORTS_DIR)/5_eco_reroute.txt
  if {$step eq "drc"} {
    set names [read_names $::env(REPORTS_DIR)/5_eco_routed.txt]
    foreach name $names {
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 959 "ECO: routed net $name not found in $::env(ECO_DRC_DB)"
      }
    }
    set found [eco_check_near $block $names drc]
    set next [dict create]
    foreach item $found {
      lassign $item type layer place nets
      utl::info FLW 957 "ECO rule check: $type on $layer at $place between [join $nets {, }]"
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 959 "ECO: net $name of a violation not found"
        }
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          dict set next $name 1
        }
      }
    }
    set channel [open $again w]
    foreach name [dict keys $next] {
      puts $channel $name
    }
    close $channel
    utl::info FLW 958 "ECO rule check around [llength $names] nets routed by the ECO in $::env(ECO_DRC_DB): [llength $found] violations, [dict size $next] nets to route again"
    if {[llength $found] && ![dict size $next]} {
      utl::error FLW 963 "ECO rule check: [llength $found] violations name no net that can be routed again"
    }
    exit
  }
  set nets [dict create]
  foreach name [read_names $again] {
    dict set nets $name [$block findNet $name]
  }
  if {![dict size $nets]} {
    utl::error FLW 959 "ECO: no net to route again in $again"
  }
  eco_route_checked $block $nets
  set channel [open $::env(REPORTS_DIR)/5_eco_rerouted.txt a]
  foreach name [dict keys $nets] {
    puts $channel $name
  }
  close $channel
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_DRC_DB)
  exit
}

proc summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 920 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [expr {1e12 * $setup}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * $hold}]]
  return [list $setup $hold]
}

# Timing of the result, extracted in a session of its own
if {$step eq "check"} {
  load_design 5_route.odb 5_1_grt.sdc
  set ::clock_tree_built 1
  read_sdc $::env(LULO_FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set result_spef $::env(RESULTS_DIR)/5_route.spef
  write_spef $result_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $result_spef
  }
  summary "result, extracted"
  if {[file exists $hold_list]} {
    set channel [open $hold_list]
    foreach line [split [read $channel] \n] {
      if {[llength $line] != 3} {
        continue
      }
      lassign $line endpoint buffer before
      set pin [get_pins $endpoint]
      foreach corner $::env(CORNERS) {
        set hold [[lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0] slack]
        set setup [[lindex [find_timing_paths -path_delay max -to $pin -corner $corner] 0] slack]
        utl::info FLW 931 [format "ECO hold buffer %s at %s, %s: hold %.2f ps (%.2f before), setup %.1f ps" \
          $buffer $endpoint $corner [expr {1e12 * $hold}] $before [expr {1e12 * $setup}]]
      }
    }
    close $channel
  }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  if {[sta::worst_slack_cmd max] < 0} {
    utl::warn FLW 938 [format "ECO result: setup WNS %.2f ps, below zero" [expr {1e12 * [sta::worst_slack_cmd max]}]]
  }
  set misses [llength [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $eco_hold_margin]]
  if {$misses} {
    utl::warn FLW 937 "ECO result: $misses endpoints below the hold margin of $eco_hold_margin ps"
  }
  exit
}

if {$step eq "hold"} {
  load_design 5_route.odb 5_1_grt.sdc
  set spef $::env(RESULTS_DIR)/5_route.spef
  remove_fillers
} elseif {$step eq "branches"} {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_2_eco.odb 5_1_grt.sdc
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

reread
lassign [summary "before"] setup hold

# Stream port register branches, in a session of their own ahead of the
# repair: a branch that takes a delay stage is routed here, and the block is
# extracted again before the repairs read it.
if {$step eq "branches"} {
  source $::env(LULO_FLOW_DIR)/clock_retune.tcl
  set clock_branches_delay_buffer BUFx2_ASAP7_75t_R
  set stages [clock_retune::port_retune reread]
  summary "after the port register branches' Vt"
  if {[llength $stages]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set buffers {}
    foreach item $stages {
      lassign $item final offset step
      set pin [get_pins [clock_retune::iterm_name [$final findITerm A]]]
      set box [$final getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $clock_branches_delay_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name [$final getName]_eco_delay -net_name [$final getName]_eco_delay_net
      set buffer [[[$final findITerm A] getNet] getFirstOutput]
      [[$final findITerm A] getNet] setSigType CLOCK
      lappend buffers [$buffer getInst]
      utl::info FLW 948 [format "ECO: %s in front of %s (%.1f ps from the mean)" [[$buffer getInst] getName] \
        [$final getName] $offset]
    }
    detailed_placement
    set eco_nets [dict create]
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set eco_nets [$net getName] $net
        }
      }
    }
    dict for {name net} $eco_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    source $::env(LULO_FLOW_DIR)/eco_route.tcl
  }
  utl::info FLW 949 "ECO: [llength $stages] port register branches take a delay stage"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}

# SRAM clock branches, on the first round only
if {$step eq "repair"} {
  source $::env(LULO_FLOW_DIR)/clock_retune.tcl
  clock_retune::run reread
  lassign [summary "after the SRAM clock branches"] setup hold
}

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

# Setup and leakage, on the first round only
if {$step eq "repair"} {
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2.0}]

  if {$setup < 1e-12 * $setup_margin} {
    set swaps [vt_setup_repair $setup_margin 6]
    reread
    summary "after $swaps Vt swaps for setup"
  }

  # Leakage recovery on the routed block: Vt only
  # In its first round nearly every cell has slack far above any one move's
  # cost, so the conflict search sees few pairs (249 edges for 13,871
  # candidates on the run of 3b570b4). Long paths then take many swaps at
  # once, fail, and the undo takes back about two thirds of the round
  # (9,474 of 13,824), most of them on cells that broke nothing. An undone
  # move is not tried again in that pass, so rounds 2 and 3 had only 1,208
  # and 70 candidates. A new pass clears those rejections and meets slacks
  # that are now near the margin, where the conflict search does see the
  # shared paths. On a copy of that build the second pass took leakage from
  # 35.26 to 27.74 uW in its first round (9,058 candidates, 18,656 conflict
  # edges) and setup from 1.6 to 1.0 ps; its second round saved 0.61 uW
  # more and took setup to 0.3 ps, below the margin, where the undo's ten
  # steps had left failures. So a later pass runs one round. Passes go on
  # while one saves more than 0.1 uW, two at most by default.
  set ::env(VT_RECOVERY_SPEF) $spef
  set ::env(VT_RECOVERY_DOWNSIZE) 0
  set ::env(VT_RECOVERY_SETUP_MARGIN) 1.5
  set ::env(VT_RECOVERY_OUTPUT) none
  set ::env(VT_RECOVERY_STRICT) 0
  set leakage_passes [expr {[info exists ::env(ECO_LEAKAGE_PASSES)] ? $::env(ECO_LEAKAGE_PASSES) : 2}]
  for {set leakage_pass 1} {$leakage_pass <= $leakage_passes} {incr leakage_pass} {
    set ::env(VT_RECOVERY_ROUNDS) [expr {$leakage_pass == 1 ? 3 : 1}]
    source $::env(LULO_FLOW_DIR)/vt_recover.tcl
    reread
    set saved [expr {1e-6 * ([dict get $start_census leakage] - [dict get $end_census leakage])}]
    summary [format "after leakage recovery pass %d (%.2f uW saved)" $leakage_pass $saved]
    if {$saved < 0.1} {
      break
    }
  }
  # The undo's ten steps can leave a path below the margin; below zero the
  # setup repair above takes it back.
  lassign [summary "after leakage recovery"] setup hold
  if {$setup < 0} {
    set swaps [vt_setup_repair 0.5 6]
    reread
    summary "after $swaps Vt swaps for setup after leakage recovery"
  }
}

# Setup that the extracted result misses, on ECO_STEP=hold. On a copy of the
# build of 3b570b4 the repair step read +1.7 ps of setup after leakage
# recovery and the extraction of its result, in a session of its own, -0.6
# ps, on a path from the port res_tready. So ECO_STEP=check warns of a
# setup miss too (FLW-0938), and this step repairs it on that extraction.
if {$step eq "hold" && $setup < 0} {
  set swaps [vt_setup_repair 1.0 6]
  reread
  lassign [summary "after $swaps Vt swaps for setup on the extracted result"] setup hold
}

# Hold: one delay buffer in front of each endpoint that misses by more than
# the margin, placed at the net's driver so that the endpoint keeps the slew
# of the long wire and its hold time. Endpoints with less setup slack than
# the buffer costs at the slow corner are reported and left alone.
set hold_buffer BUFx2_ASAP7_75t_R
set setup_guard 40.0
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend ends [list [get_full_name [$path pin]] [$path slack]]
}
set endpoints {}
foreach item $ends {
  lassign $item name slack
  set setup [[lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
  if {$setup < 1e-12 * $setup_guard} {
    utl::warn FLW 932 [format "ECO: hold at %s (%.2f ps) left open, setup slack %.1f ps" $name [expr {1e12 * $slack}] [expr {1e12 * $setup}]]
  } else {
    lappend endpoints [list $name $slack]
  }
}
utl::info FLW 921 "ECO: [llength $endpoints] endpoints below the hold margin of $eco_hold_margin ps get a buffer"

set channel [open $hold_list [expr {$step eq "hold" ? "a" : "w"}]]
if {[llength $endpoints]} {
  # Cells present now keep their places; only the new buffers move. The
  # placement status is set before the incremental global router starts,
  # so that it sees no change on those cells.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set buffers {}
  foreach item $endpoints {
    lassign $item name slack
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    set box [expr {$driver eq "NULL" ? [$iterm getBBox] : [$driver getBBox]}]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name eco_hold_ -net_name eco_hold_net_
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend buffers $buffer
    puts $channel [list $name [$buffer getName] [format %.2f [expr {1e12 * $slack}]]]
    utl::info FLW 922 [format "ECO: %s before %s (hold %.2f ps)" [$buffer getName] $name [expr {1e12 * $slack}]]
  }
  detailed_placement

  # The nets of the new buffers lose their wires and get new guides.
  set eco_nets [dict create]
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set eco_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  source $::env(LULO_FLOW_DIR)/eco_route.tcl
}
close $channel

# Fill
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
