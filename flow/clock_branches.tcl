# Own clock branches for the SRAMs and the stream port registers of clk
#
# The plan puts the ten SRAM clock pins about 40 ps ahead of the mean register
# arrival, and the registers on stream port paths within 30 ps of it, on short
# ungated branches. The tree builder balances neither: it gives the SRAMs and
# its register clusters one tree, and puts port registers on whatever cluster
# is near. So both groups are taken off the clock net before the tree is
# built (clock_branches_detach, from cts_pre.tcl) and hung on the built tree
# afterwards (clock_branches_attach, from cts_post.tcl): each SRAM and each
# cluster of port registers gets a buffer of its own, whose input taps the
# ungated tree where the arrival is right. The taps are chosen from measured
# arrivals at the slow corner and corrected over a few rounds.
#
# Hook scripts are sourced inside a procedure, so shared state lives in
# ::clock_branches.

namespace eval clock_branches {
    variable clock_port clk
    variable macro_early_ps 40.0
    variable stream_patterns {luma_* tile_* res_* desc_*}
    variable macro_buffer BUFx12f_ASAP7_75t_R
    variable cluster_buffer BUFx12f_ASAP7_75t_R
    variable cluster_size 16
    variable cluster_bin_um 14.0
    variable tap_reach_um 100.0
    variable tap_loads_max 3
    variable tolerance_ps 5.0
    variable rounds 16
    variable delay_buffer BUFx2_ASAP7_75t_R
    variable stage_ps 25.0
    variable wire_ps_per_um 0.3
    variable chains [dict create]
    # Filled by detach: branch name -> list of instance/pin names
    variable branches [dict create]
    variable targets [dict create]
}

proc clock_branches::sequential {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# Registers reached from a port through combinational logic only
proc clock_branches::cone_registers {net direction} {
    set found {}
    set seen [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[sequential $master]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    dict set found $inst 1
                }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    set next [$other getNet]
                    if {$next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] ni {POWER GROUND CLOCK}} {
                        dict set seen $next 1
                        lappend queue $next
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc clock_branches::clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
                return $iterm
            }
        }
    }
    return ""
}

proc clock_branches::full_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Called before clock_tree_synthesis
proc clock_branches::detach {} {
    variable clock_port
    variable stream_patterns
    variable branches
    variable cluster_bin_um
    variable cluster_size
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]

    # SRAM clock pins on the port net
    set macro_pins {}
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        }
    }

    # Ungated registers on stream port paths
    set port_registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set stream 0
        foreach pattern $stream_patterns {
            if {[string match $pattern $name]} {
                set stream 1
            }
        }
        if {!$stream || [$bterm getNet] eq "NULL"} {
            continue
        }
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        foreach inst [cone_registers [$bterm getNet] $direction] {
            set iterm [clock_iterm $inst]
            if {$iterm ne "" && [$iterm getNet] eq $clock_net} {
                dict set port_registers $iterm 1
            }
        }
    }

    set branches [dict create]
    foreach iterm $macro_pins {
        dict set branches "sram_[llength [dict keys $branches]]" [list macro [full_name $iterm]]
        $iterm disconnect
    }

    # Clusters: bins of cluster_bin_um, split into groups of cluster_size
    set bins [dict create]
    foreach iterm [dict keys $port_registers] {
        lassign [[$iterm getInst] getLocation] x y
        set key [list [expr {int([ord::dbu_to_microns $x] / $cluster_bin_um)}] \
                     [expr {int([ord::dbu_to_microns $y] / $cluster_bin_um)}]]
        dict lappend bins $key $iterm
    }
    set index 0
    foreach key [lsort [dict keys $bins]] {
        set members [dict get $bins $key]
        # Sort by position so that split groups stay compact
        set keyed {}
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            lappend keyed [list [expr {$x + $y}] $iterm]
        }
        set members {}
        foreach pair [lsort -integer -index 0 $keyed] {
            lappend members [lindex $pair 1]
        }
        set groups [expr {([llength $members] + $cluster_size - 1) / $cluster_size}]
        set per [expr {([llength $members] + $groups - 1) / $groups}]
        for {set start 0} {$start < [llength $members]} {incr start $per} {
            set names {}
            foreach iterm [lrange $members $start [expr {$start + $per - 1}]] {
                lappend names [full_name $iterm]
                $iterm disconnect
            }
            dict set branches "port_$index" [list registers {*}$names]
            incr index
        }
    }
    utl::info FLW 901 "Clock branches: [llength $macro_pins] SRAM clock pins and [dict size $port_registers] port registers in $index clusters taken off $clock_port before the tree"
}

proc clock_branches::find_iterm {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Ungated part of the built tree: the port net and every net behind buffers
# and inverters only, with the arrival at each driver's output
proc clock_branches::tree_nets {} {
    variable clock_port
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc clock_branches::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_branches::pin_arrival {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

proc clock_branches::register_mean {} {
    variable clock_port
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock_port -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 902 "Clock branches: no register arrival on $clock_port"
    }
    return [expr {$total / $count}]
}

proc clock_branches::centroid {names} {
    set sx 0
    set sy 0
    foreach name $names {
        set inst [[find_iterm $name] getInst]
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $names]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Where a branch buffer goes: at the centroid of a register cluster, or just
# outside an SRAM's edge next to its clock pin
proc clock_branches::branch_site {kind names} {
    if {$kind ne "macro"} {
        return [centroid $names]
    }
    set iterm [find_iterm [lindex $names 0]]
    lassign [$iterm getAvgXY] ok x y
    set box [[$iterm getInst] getBBox]
    set gap [ord::microns_to_dbu 1.0]
    if {$y - [$box yMin] > [$box yMax] - $y} {
        set y [expr {[$box yMax] + $gap}]
    } else {
        set y [expr {[$box yMin] - $gap}]
    }
    return [list $x $y]
}

# Candidate taps: ungated tree nets with their driver's arrival and location
proc clock_branches::candidates {} {
    set result {}
    foreach net [tree_nets] {
        if {[string match clkbranch_* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            # The port net: its arrival is zero at the pin
            set bterm [lindex [$net getBTerms] 0]
            set box [$bterm getBBox]
            lappend result [list $net 0.0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            continue
        }
        set arrival [pin_arrival [full_name $driver]]
        if {$arrival eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend result [list $net $arrival $x $y]
    }
    return $result
}

# Pick the tap for a branch whose first stage should see want_ps: the
# latest candidate whose predicted arrival at (x, y) is not later than that,
# so that the branch only ever adds delay. Wire delay from a tap driver to a
# new pin is taken as wire_ps_per_um times the Manhattan distance.
proc clock_branches::pick_tap {candidates want_ps x y used} {
    variable tap_reach_um
    variable tap_loads_max
    variable wire_ps_per_um
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival cx cy
        set name [$net getName]
        if {[dict exists $used $name] && [dict get $used $name] >= $tap_loads_max} {
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
        if {$distance > $tap_reach_um} {
            continue
        }
        set predicted [expr {$arrival + $wire_ps_per_um * $distance}]
        if {$predicted > $want_ps} {
            continue
        }
        set cost [expr {$want_ps - $predicted + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

proc clock_branches::branch_arrival {names} {
    set total 0.0
    set count 0
    foreach name $names {
        set arrival [pin_arrival $name]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# A branch is: tap net -> stages delay buffers -> final buffer -> sinks.
# The delay buffers sit next to the final buffer. The final buffer's Vt is
# the fine step (a few ps), a delay buffer the coarse one.
proc clock_branches::final_master {kind vt} {
    variable macro_buffer
    variable cluster_buffer
    set base [expr {$kind eq "macro" ? $macro_buffer : $cluster_buffer}]
    return [regsub {_ASAP7_75t_R$} $base "_ASAP7_75t_$vt"]
}

proc clock_branches::set_stages {branch count {new_tap ""}} {
    variable chains
    variable delay_buffer
    set block [ord::get_db_block]
    set final [$block findInst clkbranch_$branch]
    set input [$final findITerm A]
    # Tap: the net ahead of the first stage
    set chain [dict get $chains $branch]
    if {[llength $chain]} {
        set tap [[[lindex $chain 0] findITerm A] getNet]
    } else {
        set tap [$input getNet]
    }
    if {$new_tap ne ""} {
        set tap $new_tap
    }
    # At least one stage, so that the tap net carries only a short stub
    if {$count < 1} {
        set count 1
    }
    # Take the chain apart
    $input disconnect
    foreach stage $chain {
        set net [[$stage findITerm Y] getNet]
        odb::dbInst_destroy $stage
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    # Build it again: the first stage next to the tap's driver, the others
    # spread evenly towards the branch buffer
    lassign [$final getLocation] x y
    set driver [net_driver $tap]
    if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] tx ty
    } else {
        set tx $x
        set ty $y
    }
    set master [[ord::get_db] findMaster $delay_buffer]
    set chain {}
    set previous $tap
    for {set index 0} {$index < $count} {incr index} {
        set stage [odb::dbInst_create $block $master clkbranch_${branch}_delay$index]
        set fraction [expr {double($index) / $count}]
        $stage setLocation [expr {int($tx + $fraction * ($x - $tx))}] [expr {int($ty + $fraction * ($y - $ty))}]
        $stage setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkbranch_${branch}_delay${index}_net]
        $net setSigType CLOCK
        [$stage findITerm A] connect $previous
        [$stage findITerm Y] connect $net
        lappend chain $stage
        set previous $net
    }
    $input connect $previous
    dict set chains $branch $chain
}

proc clock_branches::tap_of {branch} {
    variable chains
    set block [ord::get_db_block]
    set chain [dict get $chains $branch]
    set first [expr {[llength $chain] ? [lindex $chain 0] : [$block findInst clkbranch_$branch]}]
    return [[$first findITerm A] getNet]
}

proc clock_branches::first_input {branch} {
    variable chains
    set block [ord::get_db_block]
    set chain [dict get $chains $branch]
    set first [expr {[llength $chain] ? [lindex $chain 0] : [$block findInst clkbranch_$branch]}]
    return [$first getName]/A
}

# Called after clock_tree_synthesis, with parasitics from placement
proc clock_branches::attach {} {
    variable branches
    variable chains
    variable macro_early_ps
    variable tolerance_ps
    variable rounds
    variable stage_ps
    variable wire_ps_per_um
    set block [ord::get_db_block]
    set chains [dict create]

    estimate_parasitics -placement
    set mean [register_mean]
    set candidates [candidates]
    set used [dict create]
    set vts {SL L R}
    set vt_index [dict create]
    set history [dict create]
    set best [dict create]
    set stage_delay [dict create]

    # First taps: early enough for the guessed branch delay
    dict for {branch entry} $branches {
        set kind [lindex $entry 0]
        set names [lrange $entry 1 end]
        lassign [branch_site $kind $names] x y
        set target [expr {$kind eq "macro" ? $mean - $macro_early_ps : $mean}]
        set guess [expr {$kind eq "macro" ? 70.0 : 45.0}]
        set net [pick_tap $candidates [expr {$target - $guess}] $x $y $used]
        if {$net eq ""} {
            utl::error FLW 903 "Clock branches: no tap within reach for $branch"
        }
        dict incr used [$net getName]
        # The buffer is made in the database directly: insert_buffer after
        # estimate_parasitics stops with EST-0104.
        dict set vt_index $branch 1
        set master [[ord::get_db] findMaster [final_master $kind L]]
        set buffer [odb::dbInst_create $block $master clkbranch_$branch]
        if {$buffer eq "NULL"} {
            utl::error FLW 904 "Clock branches: cannot make clkbranch_$branch"
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block clkbranch_${branch}_net]
        $branch_net setSigType CLOCK
        foreach name $names {
            set iterm [find_iterm $name]
            $iterm disconnect
            $iterm connect $branch_net
        }
        [$buffer findITerm Y] connect $branch_net
        [$buffer findITerm A] connect $net
        dict set chains $branch {}
        set_stages $branch 1
    }
    global_connect

    # Correct each branch from measured arrivals: delay stages for the coarse
    # step, the final buffer's Vt for the fine one, and an earlier tap when the
    # branch is late with no stage left to take out.
    for {set round 1} {$round <= $rounds} {incr round} {
        # Arrivals are read on legal positions: stacked delay stages spread
        # out when legalized, and their wires then add delay.
        detailed_placement
        estimate_parasitics -placement
        set mean [register_mean]
        set candidates [candidates]
        set changed 0
        set worst 0.0
        dict for {branch entry} $branches {
            set kind [lindex $entry 0]
            set names [lrange $entry 1 end]
            set target [expr {$kind eq "macro" ? $mean - $macro_early_ps : $mean}]
            set arrival [branch_arrival $names]
            if {$arrival eq ""} {
                utl::error FLW 905 "Clock branches: $branch has no arrival"
            }
            set error [expr {$arrival - $target}]
            set stages [llength [dict get $chains $branch]]
            set vt [dict get $vt_index $branch]
            if {[info exists ::env(CLOCK_BRANCHES_DEBUG)]} {
                puts [format "DEBUG %s round %d tap %s first input %.1f branch %.1f target %.1f stages %d vt %s" \
                    $branch $round [[tap_of $branch] getName] [pin_arrival [first_input $branch]] \
                    $arrival $target $stages [lindex $vts $vt]]
            }
            if {abs($error) > abs($worst)} {
                set worst $error
            }
            # Best configuration seen so far, to fall back on at the end
            if {![dict exists $best $branch] || abs($error) < [lindex [dict get $best $branch] 0]} {
                dict set best $branch [list [expr {abs($error)}] [[tap_of $branch] getName] $stages $vt]
            }
            if {abs($error) <= $tolerance_ps || $round == $rounds} {
                continue
            }
            # The stage delay is learned per branch from its last change
            set step $stage_ps
            set first_arrival [pin_arrival [first_input $branch]]
            if {[dict exists $history $branch]} {
                lassign [dict get $history $branch] last_stages last_arrival last_first
                if {$stages != $last_stages} {
                    set learned [expr {(($arrival - $first_arrival) - ($last_arrival - $last_first)) / ($stages - $last_stages)}]
                    if {$learned >= 10.0 && $learned <= 45.0} {
                        dict set stage_delay $branch $learned
                    }
                }
            }
            if {[dict exists $stage_delay $branch]} {
                set step [dict get $stage_delay $branch]
            }
            dict set history $branch [list $stages $arrival $first_arrival]
            # After the first correction a branch moves by two stages at most
            set most [expr {$round == 1 ? 1000 : 2}]
            set final [$block findInst clkbranch_$branch]
            if {$error < -0.6 * $step} {
                # Early by a stage or more
                set add [expr {min($most, int(round(-$error / $step)))}]
                set_stages $branch [expr {$stages + $add}]
            } elseif {$error > 0.6 * $step && $stages > 1} {
                set remove [expr {min($stages - 1, $most, int(round($error / $step)))}]
                set_stages $branch [expr {$stages - $remove}]
            } elseif {$error > 0.6 * $step} {
                # Late with one stage left: an earlier tap
                set first_arrival [pin_arrival [first_input $branch]]
                lassign [branch_site $kind $names] x y
                set old [tap_of $branch]
                set net [pick_tap $candidates [expr {$first_arrival - $error - 2.0}] $x $y $used]
                if {$net eq "" || $net eq $old} {
                    continue
                }
                dict incr used [$old getName] -1
                dict incr used [$net getName]
                set_stages $branch $stages $net
            } elseif {$error > 0 && $vt > 0} {
                dict set vt_index $branch [expr {$vt - 1}]
                $final swapMaster [[ord::get_db] findMaster [final_master $kind [lindex $vts [expr {$vt - 1}]]]]
            } elseif {$error < 0 && $vt < 2} {
                dict set vt_index $branch [expr {$vt + 1}]
                $final swapMaster [[ord::get_db] findMaster [final_master $kind [lindex $vts [expr {$vt + 1}]]]]
            } elseif {$error < 0} {
                # Slowest Vt already: one more stage with the fastest Vt
                set_stages $branch [expr {$stages + 1}]
                dict set vt_index $branch 0
                $final swapMaster [[ord::get_db] findMaster [final_master $kind [lindex $vts 0]]]
            } elseif {$stages > 1} {
                # Fastest Vt already: one stage less with the slowest Vt
                set_stages $branch [expr {$stages - 1}]
                dict set vt_index $branch 2
                $final swapMaster [[ord::get_db] findMaster [final_master $kind [lindex $vts 2]]]
            } else {
                continue
            }
            incr changed
        }
        global_connect
        utl::info FLW 906 [format "Clock branches round %d: register mean %.1f ps, worst branch error %.1f ps, %d branches changed" \
            $round $mean $worst $changed]
        if {!$changed} {
            break
        }
    }

    # Each branch goes back to the best configuration it had, where it now
    # does worse by more than the tolerance.
    detailed_placement
    estimate_parasitics -placement
    set mean [register_mean]
    set restored 0
    dict for {branch entry} $branches {
        set kind [lindex $entry 0]
        set names [lrange $entry 1 end]
        set target [expr {$kind eq "macro" ? $mean - $macro_early_ps : $mean}]
        set error [expr {[branch_arrival $names] - $target}]
        lassign [dict get $best $branch] best_error tap_name stages vt
        if {abs($error) <= max($tolerance_ps, $best_error + 3.0)} {
            continue
        }
        set_stages $branch $stages [$block findNet $tap_name]
        dict set vt_index $branch $vt
        [$block findInst clkbranch_$branch] swapMaster [[ord::get_db] findMaster [final_master $kind [lindex $vts $vt]]]
        incr restored
    }
    global_connect
    utl::info FLW 908 "Clock branches: $restored branches set back to their best configuration"
}

proc clock_branches::report {} {
    variable branches
    variable macro_early_ps
    estimate_parasitics -placement
    set mean [register_mean]
    dict for {branch entry} $branches {
        set kind [lindex $entry 0]
        set names [lrange $entry 1 end]
        set target [expr {$kind eq "macro" ? $mean - $macro_early_ps : $mean}]
        set low 1e9
        set high -1e9
        foreach name $names {
            set arrival [pin_arrival $name]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
        utl::info FLW 907 [format "Clock branch %s (%s, %d pins): %.1f to %.1f ps against a target of %.1f ps" \
            $branch $kind [llength $names] $low $high $target]
    }
}

# Clock buffers whose sinks see a slow edge are moved to the middle of their
# sinks. The tree builder places some leaf buffers of gated branches far from
# their registers (one 47 um below a row of registers 50 um long), and the
# wire then sets a slew of 90 ps at SS against 60 at TT.
proc clock_branches::repair_slew {limit_ps} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set drivers [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew eq "" || $slew <= $limit_ps} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            if {![string match BUF* [get_property $cell ref_name]]} {
                continue
            }
            dict set drivers [get_full_name $cell] 1
        }
    }
    set moved 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {/ \\/} $name]]
        }
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} {
            continue
        }
        # Median of the sinks, which bounds the longest branch of the net
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
        set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    detailed_placement
    estimate_parasitics -placement
    set left 0
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew ne "" && $slew > $limit_ps} {
                incr left
            }
        }
    }
    utl::info FLW 909 "Clock slew: $moved clock buffers moved to their sinks, $left register clock pins still above $limit_ps ps at the slow corner"
}
