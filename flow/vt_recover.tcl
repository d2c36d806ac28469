# Leakage recovery by Vt swap and downsizing, after the clock tree or routing

proc env_number {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
# The stage loads its own database unless a design is already open.
set loaded_here 0
if {[[ord::get_db] getChip] eq "NULL"} {
  set loaded_here 1
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  set input_db [env_number VT_RECOVERY_INPUT $::env(RESULTS_DIR)/4_cts.odb]
  read_db $input_db
  if {[env_number VT_RECOVERY_CLOCKS propagated] eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(LULO_FLOW_SDC)
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics
# A swapped cell drops the parasitics of its nets, and timing with them gone
# is far too optimistic. Every batch of swaps is therefore followed by a fresh
# estimate or a new read of the SPEF before any slack or delay is read.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file ""
if {[info exists ::env(VT_RECOVERY_SPEF)] && $::env(VT_RECOVERY_SPEF) ne ""} {
  set spef_file $::env(VT_RECOVERY_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_file $::env(RESULTS_DIR)/vt_recovery.spef
  write_spef $spef_file
} elseif {$loaded_here} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# In the flow the stage has set the wire RC already (clock wires on M5).

proc refresh_parasitics {} {
  if {$::spef_file ne ""} {
    read_spef $::spef_file
  } else {
    estimate_parasitics -placement
  }
}

refresh_parasitics

# Settings
set setup_margin [env_number VT_RECOVERY_SETUP_MARGIN 5.0]
set hold_margin [env_number VT_RECOVERY_HOLD_MARGIN 2.0]
set round_limit [env_number VT_RECOVERY_ROUNDS 8]
set slvt_limit 32.0
set rvt_floor 30.0

# Routed wires end on the pins of the present master, and a smaller size has
# other pin shapes and width. After routing only the Vt is swapped.
set downsize [env_number VT_RECOVERY_DOWNSIZE [expr {!$routed}]]

set dont_use {}
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use $::env(DONT_USE_CELLS)
}

proc usable_master {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[$::db findMaster $name] ne "NULL"}]
}

proc physical_only {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

proc sequential {name} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]
}

# TT leakage by master
# The flow loads SS and FF only, so the typical figures come from the TT
# Liberty text. The cells carry no cell_leakage_power, so we take the one
# leakage_power group without a when condition, summed over both rails.
array set leakage {}
foreach vt {R L SL} {
  foreach file [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}VT_TT_nldm_2*.lib*]] {
    if {[string match *.gz $file]} {
      set channel [open "|gzip -dc $file"]
    } else {
      set channel [open $file]
    }
    set text [read $channel]
    close $channel
    set cell ""
    set pattern {cell \(([A-Za-z0-9_]+)\)|leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin}
    foreach {match name value} [regexp -all -inline $pattern $text] {
      if {$name ne ""} {
        set cell $name
        set leakage($cell) 0.0
      } elseif {$cell ne ""} {
        set leakage($cell) [expr {$leakage($cell) + $value}]
      }
    }
  }
}

# Census and timing
proc vt_census {} {
  set census [dict create R 0 L 0 SL 0 leakage 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [physical_only $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr census $vt
    }
    if {[info exists ::leakage($name)]} {
      dict set census leakage [expr {[dict get $census leakage] + $::leakage($name)}]
    }
  }
  return $census
}

proc timing_summary {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
}

proc share {census vt} {
  set cells [expr {[dict get $census R] + [dict get $census L] + [dict get $census SL]}]
  return [expr {100.0 * [dict get $census $vt] / $cells}]
}

proc report_state {label census timing} {
  lassign $timing setup_wns setup_tns hold_wns
  puts [format "%s: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%), setup WNS %.1f ps TNS %.1f ps (SS), hold WNS %.1f ps (FF), leakage %.2f uW (TT)" \
    $label \
    [dict get $census R] [share $census R] \
    [dict get $census L] [share $census L] \
    [dict get $census SL] [share $census SL] \
    $setup_wns $setup_tns $hold_wns [expr {1e-6 * [dict get $census leakage]}]]
}

# Slack and delay probes
# Arc delays are read per timing arc, so that a move's penalty is the largest
# change of any one arc at the present input slew and load.
proc output_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

proc arc_delays {inst} {
  set delays {}
  foreach edge [concat {*}[get_timing_edges -of_objects [sta::find_instance [$inst getName]]]] {
    foreach arc [$edge timing_arcs] {
      lappend delays [expr {1e12 * [tcl::mathfunc::max {*}[$edge arc_delays $arc]]}]
    }
  }
  return $delays
}

proc delay_penalty {before after} {
  if {[llength $before] != [llength $after] || [llength $before] == 0} {
    return [expr {[tcl::mathfunc::max 0 {*}$after] - [tcl::mathfunc::max 0 {*}$before]}]
  }
  set penalty -1e9
  foreach old $before new $after {
    set penalty [expr {max($penalty, $new - $old)}]
  }
  return $penalty
}

proc fanout_instances {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

proc fanin_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# Size families
# A family holds one function at one Vt, with its drive strengths in order.
# Cells with an f suffix (BUFx12f) are built differently and form their own.
# Some weaker cells are wider than the next stronger one, and a downsize keeps
# the cell origin, so only a target no wider than the cell is taken.
array set family {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive fast vt]} {
      continue
    }
    if {![usable_master $name]} {
      continue
    }
    set strength [string map {p .} $drive]
    if {[string index $strength 0] eq "."} {
      set strength 0$strength
    }
    lappend family($base|$fast|$vt) [list $strength $name]
  }
}

# Instances in name order. Arrays keyed by instance handles list them in an
# order that follows the handles' addresses, which change from run to run,
# so every list whose order can decide a tie is put in name order first.
proc by_name {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc mterm_names {name} {
  set names {}
  foreach mterm [[$::db findMaster $name] getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

array set smaller_size {}
foreach key [array names family] {
  set members [lsort -real -index 0 $family($key)]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set name [lindex $members $i 1]
    set target [lindex $members [expr {$i - 1}] 1]
    set width [[$db findMaster $name] getWidth]
    set target_width [[$db findMaster $target] getWidth]
    if {[mterm_names $name] eq [mterm_names $target] && $target_width <= $width} {
      set smaller_size($name) $target
    }
  }
}

array set slower_vt {}
foreach name [array names leakage] {
  if {[regsub {_SL$} $name _L target] || [regsub {_L$} $name _R target]} {
    if {[usable_master $target] && [mterm_names $name] eq [mterm_names $target]} {
      set slower_vt($name) $target
    }
  }
}

# Cells open to recovery
# Flops, clock gates and latches stay as synthesized, and so do the clock
# tree, port buffers, macros, physical cells and anything marked dont_touch.
array unset rejected
set eligible {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [physical_only $name] || [sequential $name]} {
    continue
  }
  set combinational_cell($inst) 1
  if {[string match TIE* $name]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      set open 0
    }
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || [llength [get_property $pin clocks]] > 0} {
        set open 0
      }
    }
  }
  if {$open && [$inst isDoNotTouch]} {
    set open 0
  }
  if {$open} {
    lappend eligible $inst
  }
}
puts "Cells open to recovery: [llength $eligible]"

set start_census [vt_census]
set start_timing [timing_summary]
report_state "Start" $start_census $start_timing

# Rounds
for {set round 1} {$round <= $round_limit} {incr round} {

  # Slack of every placed cell and macro
  array unset setup_slack
  array unset hold_slack
  foreach inst [$block getInsts] {
    if {[physical_only [[$inst getMaster] getName]]} {
      continue
    }
    lassign [output_slacks $inst] setup_slack($inst) hold_slack($inst)
  }

  # Moves open to each cell
  array unset move
  foreach inst $eligible {
    set name [[$inst getMaster] getName]
    if {[info exists slower_vt($name)] && ![info exists rejected(vt,$inst,$name)]} {
      set move(vt,$inst) $slower_vt($name)
    }
    if {$downsize && [info exists smaller_size($name)] && ![info exists rejected(size,$inst,$name)]} {
      set move(size,$inst) $smaller_size($name)
    }
  }

  # Penalties by trial swap
  # Each kind of move is tried on every cell at once and undone. A cell then
  # also sees the slower slew of a moved driver, which overstates its penalty
  # slightly and never understates it.
  array unset delay_now
  foreach key [array names move] {
    set inst [lindex [split $key ,] 1]
    if {![info exists delay_now($inst)]} {
      set delay_now($inst) [arc_delays $inst]
    }
  }
  array unset penalty
  foreach kind {vt size} {
    array unset original
    foreach key [array names move $kind,*] {
      set inst [lindex [split $key ,] 1]
      set original($inst) [$inst getMaster]
      $inst swapMaster [$db findMaster $move($key)]
    }
    refresh_parasitics
    foreach inst [array names original] {
      set penalty($kind,$inst) [delay_penalty $delay_now($inst) [arc_delays $inst]]
    }
    foreach inst [array names original] {
      $inst swapMaster $original($inst)
    }
    refresh_parasitics
  }

  # Weights
  # Each cell takes the move with more leakage saved per ps spent, among the
  # moves its own slack can pay for. Penalties below 0.5 ps count as 0.5 ps.
  array unset weight
  array unset chosen
  array unset penalty_of
  set largest_penalty 0.0
  foreach inst $eligible {
    set name [[$inst getMaster] getName]
    foreach kind {vt size} {
      if {![info exists move($kind,$inst)]} {
        continue
      }
      set target $move($kind,$inst)
      set cost [expr {max($penalty($kind,$inst), 0.5)}]
      if {$setup_slack($inst) < $cost + $setup_margin} {
        continue
      }
      if {![info exists leakage($name)] || ![info exists leakage($target)]} {
        continue
      }
      set saved [expr {$leakage($name) - $leakage($target)}]
      if {$saved <= 0} {
        continue
      }
      set gain [expr {$saved / $cost}]
      if {![info exists weight($inst)] || $gain > $weight($inst)} {
        set weight($inst) $gain
        set chosen($inst) [list $kind $target]
        set penalty_of($inst) $cost
      }
    }
  }
  foreach inst [array names penalty_of] {
    set largest_penalty [expr {max($largest_penalty, $penalty_of($inst))}]
  }
  set candidates [by_name [array names weight]]
  if {[llength $candidates] == 0} {
    puts "Round $round: no candidates left"
    break
  }

  # Conflict graph
  # Two candidates conflict when one reaches the other through cells whose
  # slack is below the sum of their penalties plus the margin, so that a path
  # through both could not pay for both moves. The search from a candidate
  # only enters cells below its own penalty plus the largest one, and stops
  # at registers and macros.
  array unset neighbours
  foreach inst $candidates {
    set neighbours($inst) {}
  }
  set edge_count 0
  foreach source $candidates {
    set reach [expr {$penalty_of($source) + $largest_penalty + $setup_margin}]
    if {$setup_slack($source) >= $reach} {
      continue
    }
    array unset visited
    set visited($source) 1
    set frontier [list $source]
    while {[llength $frontier] > 0} {
      set next {}
      foreach inst $frontier {
        foreach load [fanout_instances $inst] {
          if {[info exists visited($load)] || ![info exists combinational_cell($load)]} {
            continue
          }
          set visited($load) 1
          if {![info exists setup_slack($load)] || $setup_slack($load) >= $reach} {
            continue
          }
          lappend next $load
          if {[info exists weight($load)]} {
            set bound [expr {$penalty_of($source) + $penalty_of($load) + $setup_margin}]
            if {max($setup_slack($source), $setup_slack($load)) < $bound} {
              lappend neighbours($source) $load
              lappend neighbours($load) $source
              incr edge_count
            }
          }
        }
      }
      set frontier $next
    }
  }

  # Independent set
  # Greedy after the maximum-weighted independent set heuristic: take the
  # node of largest weight / (degree + 1), delete it and its neighbours. The
  # degrees are refreshed between passes over the sorted list.
  array unset removed
  set selection {}
  set remaining $candidates
  while {[llength $remaining] > 0} {
    set ranked {}
    foreach inst $remaining {
      set degree 0
      foreach other $neighbours($inst) {
        if {![info exists removed($other)]} {
          incr degree
        }
      }
      lappend ranked [list [expr {$weight($inst) / ($degree + 1)}] $degree $inst]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set deferred {}
    foreach entry $ranked {
      lassign $entry ratio degree inst
      if {[info exists removed($inst)]} {
        continue
      }
      set current 0
      foreach other $neighbours($inst) {
        if {![info exists removed($other)]} {
          incr current
        }
      }
      if {$current != $degree} {
        lappend deferred $inst
        continue
      }
      lappend selection $inst
      set removed($inst) 1
      foreach other $neighbours($inst) {
        set removed($other) 1
      }
    }
    set remaining {}
    foreach inst $deferred {
      if {![info exists removed($inst)]} {
        lappend remaining $inst
      }
    }
  }

  # Apply
  array unset previous
  set vt_count 0
  set size_count 0
  foreach inst $selection {
    lassign $chosen($inst) kind target
    set previous($inst) [$inst getMaster]
    $inst swapMaster [$db findMaster $target]
    incr ${kind}_count
  }
  refresh_parasitics

  # Undo what broke timing
  # A cell fails when its slack ends below the margin and below where it
  # started, so a violation that was there before the round blocks nothing.
  # Drivers are checked too, because a swap can raise an input capacitance.
  # The moved cells next to a failure are undone lightest first, half of them
  # per pass, and all of them in the last passes. An undone move is not tried
  # again on that cell.
  set watched [array names previous]
  foreach inst [array names previous] {
    lappend watched {*}[fanin_drivers $inst]
  }
  set watched [by_name [lsort -unique $watched]]
  set undone 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set failed {}
    foreach inst $watched {
      if {![info exists setup_slack($inst)]} {
        continue
      }
      lassign [output_slacks $inst] setup hold
      if {($setup < $setup_margin && $setup < $setup_slack($inst) - 0.01) ||
          ($hold < $hold_margin && $hold < $hold_slack($inst) - 0.01)} {
        lappend failed $inst
      }
    }
    if {[llength $failed] == 0} {
      break
    }
    array unset suspect
    foreach inst $failed {
      set near [concat [list $inst] [fanout_instances $inst] [fanin_drivers $inst]]
      set found 0
      foreach moved $near {
        if {[info exists previous($moved)]} {
          set suspect($moved) $weight($moved)
          set found 1
        }
      }
      if {$found} {
        continue
      }
      # An undone downsize loads its driver again, and the driver can then
      # fail with no moved cell next to it. The search goes one level further.
      foreach cell $near {
        foreach moved [concat [fanout_instances $cell] [fanin_drivers $cell]] {
          if {[info exists previous($moved)]} {
            set suspect($moved) $weight($moved)
          }
        }
      }
    }
    if {[array size suspect] == 0} {
      break
    }
    set suspects {}
    foreach moved [by_name [array names suspect]] {
      lappend suspects [list $suspect($moved) $moved]
    }
    set suspects [lsort -real -index 0 $suspects]
    if {$pass <= 6 && [llength $suspects] > 1} {
      set suspects [lrange $suspects 0 [expr {[llength $suspects] / 2 - 1}]]
    }
    foreach entry $suspects {
      set moved [lindex $entry 1]
      if {![info exists previous($moved)]} {
        continue
      }
      lassign $chosen($moved) kind target
      set rejected($kind,$moved,[$previous($moved) getName]) 1
      $moved swapMaster $previous($moved)
      unset previous($moved)
      incr undone
    }
    refresh_parasitics
  }

  set census [vt_census]
  set timing [timing_summary]
  puts [format "Round %d: %d candidates, %d conflict edges, %d selected (%d Vt, %d size), %d undone" \
    $round [llength $candidates] $edge_count [llength $selection] $vt_count $size_count $undone]
  report_state "Round $round" $census $timing
  if {[array size previous] == 0} {
    puts "Round $round: every move was undone"
    break
  }
}

# Summary
set end_census [vt_census]
set end_timing [timing_summary]
puts ""
puts [format "%-24s %18s %18s" "" "before" "after"]
foreach vt {R L SL} label {RVT LVT SLVT} {
  puts [format "%-24s %10d (%5.1f%%) %10d (%5.1f%%)" "$label cells" \
    [dict get $start_census $vt] [share $start_census $vt] \
    [dict get $end_census $vt] [share $end_census $vt]]
}
puts [format "%-24s %18.2f %18.2f" "Leakage TT (uW)" \
  [expr {1e-6 * [dict get $start_census leakage]}] [expr {1e-6 * [dict get $end_census leakage]}]]
foreach label {"Setup WNS SS (ps)" "Setup TNS SS (ps)" "Hold WNS FF (ps)"} before $start_timing after $end_timing {
  puts [format "%-24s %18.1f %18.1f" $label $before $after]
}

# Result
# In the flow the stage writes the database itself (VT_RECOVERY_OUTPUT none).
set output_db [env_number VT_RECOVERY_OUTPUT [env_number VT_RECOVERY_INPUT $::env(RESULTS_DIR)/4_cts.odb]]
if {$output_db ne "none"} {
  write_db $output_db
}

set slvt_share [share $end_census SL]
set rvt_share [share $end_census R]
if {$slvt_share > $slvt_limit || $rvt_share < $rvt_floor} {
  set message [format "Vt mix misses the limits: SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)" \
    $slvt_share $slvt_limit $rvt_share $rvt_floor]
  # In the flow a miss is reported and judged by the own Vt mix check later
  if {[env_number VT_RECOVERY_STRICT 1]} {
    error $message
  }
  puts "WARNING: $message"
}
