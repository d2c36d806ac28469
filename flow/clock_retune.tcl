# SRAM clock branches on the extracted block
#
# The branches are tuned after the tree on placement parasitics. Routing then
# moves each branch by its own amount: on the run of 2970765 the SRAM pins
# came 26 to 76 ps earlier once extracted than at global route, and in0_lo,
# whose four delay stages span about 100 um on M4, ended 0.4 ps ahead of the
# register mean instead of about 40. Here the branches that left the window
# are moved back by Vt swaps of their own buffers, which keep every pin shape
# and so the routing. Arrivals are nominal, at the slow corner, as in the own
# clock report.

namespace eval clock_retune {
    variable early_low 25.0
    variable early_high 55.0
    variable rounds 12
}

proc clock_retune::macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc clock_retune::register_mean {macros} {
    set skip [dict create]
    foreach inst $macros {
        dict set skip [$inst getName]/clk 1
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[dict exists $skip [get_full_name $pin]]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Buffers of the branch, from the macro back to its tap
proc clock_retune::branch {macro} {
    set cells {}
    set net [[$macro findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbranch_* [$driver getName]]} {
            break
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

proc clock_retune::swap_master {inst direction} {
    set name [[$inst getMaster] getName]
    set steps [expr {$direction eq "faster" ? "_R _L _L _SL" : "_SL _L _L _R"}]
    foreach {from to} $steps {
        if {[string match *_ASAP7_75t$from $name]} {
            set target [string range $name 0 end-[string length $from]]$to
            set master [[ord::get_db] findMaster $target]
            if {$master ne "NULL"} {
                return $master
            }
        }
    }
    return ""
}

proc clock_retune::run {reread} {
    variable early_low
    variable early_high
    variable rounds
    set macros [macros]
    unset_timing_derate
    set swaps 0
    set stuck [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set mean [register_mean $macros]
        set moves {}
        foreach macro $macros {
            set early [expr {$mean - [get_property [get_pins [$macro getName]/clk] arrival_max_rise]}]
            if {$round == 1} {
                utl::info FLW 940 [format "SRAM %s clock %.1f ps before the register mean" [$macro getName] $early]
            }
            if {[dict exists $stuck $macro]} {
                continue
            }
            if {$early < $early_low} {
                lappend moves $macro faster $early
            } elseif {$early > $early_high} {
                lappend moves $macro slower $early
            }
        }
        if {![llength $moves]} {
            break
        }
        # One swap a branch and round, the stage nearest the tap first,
        # since its wire moves the least with the drive.
        foreach {macro direction early} $moves {
            set done 0
            foreach inst [lreverse [branch $macro]] {
                set master [swap_master $inst $direction]
                if {$master ne ""} {
                    $inst swapMaster $master
                    incr swaps
                    set done 1
                    utl::info FLW 941 [format "SRAM %s at %.1f ps: %s to %s" [$macro getName] $early \
                        [$inst getName] [$master getName]]
                    break
                }
            }
            if {!$done} {
                dict set stuck $macro 1
                utl::warn FLW 942 [format "SRAM %s at %.1f ps: no Vt swap left on its branch" [$macro getName] $early]
            }
        }
        $reread
    }
    set mean [register_mean $macros]
    foreach macro $macros {
        set early [expr {$mean - [get_property [get_pins [$macro getName]/clk] arrival_max_rise]}]
        utl::info FLW 943 [format "SRAM %s clock %.1f ps before the register mean after %d swaps" \
            [$macro getName] $early $swaps]
    }
    read_sdc $::env(LULO_FLOW_SDC)
    set_propagated_clock [all_clocks]
    $reread
    return $swaps
}

# Stream port register branches on the extracted block
#
# The plan puts the registers on stream port paths within 30 ps of the
# register mean. Each cluster of them hangs on a branch buffer
# (clock_branches.tcl) that is tuned on placement parasitics, and routing
# moves branches apart: on the run of 9938c45 clkbranch_port_23 stood 0.4 ps
# from the mean at global route and 34.4 ps before it once extracted, with
# the slowest Vt on every buffer of its branch. A branch that is late beyond
# port_band_ps takes faster Vt on its own buffers, which keeps the routing;
# one that is early beyond it takes one more delay stage, in front of its
# branch buffer, where that stage's delay (port_stage_ps) brings it nearer
# the mean. The stages are routed by the ECO's
# router; the block is extracted again before the other repairs.
namespace eval clock_retune {
    variable port_band_ps 20.0
    # A delay stage next to the branch buffer drives only that buffer's
    # input. On the run of 9938c45 one such stage moved clkbranch_port_23
    # by 34 ps at SS with derates (-35.5 to -1.5 ps), about 32 ps nominal.
    # The branch's own stages drive the wires between them and measure 54 to
    # 58 ps input to input, so they give no estimate.
    variable port_stage_ps 32.0
    variable port_rounds 6
}

proc clock_retune::port_branches {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clkbranch_port_[0-9]+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc clock_retune::sink_arrival {final} {
    set total 0.0
    set count 0
    # Sink names hold brackets, so the pins are found from the net
    foreach pin [get_pins -of_objects [get_nets [[[$final findITerm Y] getNet] getName]] -filter "direction==input"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# A pin of a branch buffer (their names hold no brackets or slashes)
proc clock_retune::iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers of a port branch, from the branch buffer back to its tap
proc clock_retune::port_chain {final} {
    set cells [list $final]
    set net [[$final findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbranch_* [[$driver getInst] getName]]} {
            break
        }
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

# Returns the branch buffers that take a new delay stage, each with its
# offset and the expected stage delay. Late branches are moved here by Vt.
proc clock_retune::port_retune {reread} {
    variable port_band_ps
    variable port_stage_ps
    variable port_rounds
    set macros [macros]
    unset_timing_derate
    set stages {}
    set stuck [dict create]
    for {set round 1} {$round <= $port_rounds} {incr round} {
        set mean [register_mean $macros]
        set moved 0
        foreach final [port_branches] {
            set name [$final getName]
            set offset [expr {[sink_arrival $final] - $mean}]
            if {$round == 1} {
                utl::info FLW 944 [format "Port branch %s: %.1f ps from the register mean" $name $offset]
            }
            if {abs($offset) <= $port_band_ps || [dict exists $stuck $name]} {
                continue
            }
            set chain [port_chain $final]
            if {$offset > 0} {
                # Late: a faster Vt, the branch buffer first (the finest step)
                set done 0
                foreach inst $chain {
                    set master [swap_master $inst faster]
                    if {$master ne ""} {
                        utl::info FLW 945 [format "Port branch %s at %.1f ps: %s to %s" $name $offset \
                            [$inst getName] [$master getName]]
                        $inst swapMaster $master
                        set done 1
                        incr moved
                        break
                    }
                }
                if {!$done} {
                    dict set stuck $name 1
                    utl::warn FLW 946 [format "Port branch %s at %.1f ps: no faster Vt left" $name $offset]
                }
            } else {
                # Early: one more stage, where its delay brings the branch
                # nearer.
                set step $port_stage_ps
                dict set stuck $name 1
                if {$step > 0 && abs($offset + $step) < abs($offset)} {
                    lappend stages [list $final $offset $step]
                    utl::info FLW 947 [format "Port branch %s at %.1f ps: one delay stage of %.1f ps" $name $offset $step]
                } else {
                    utl::warn FLW 953 [format "Port branch %s at %.1f ps: a stage of %.1f ps would not bring it nearer" \
                        $name $offset $step]
                }
            }
        }
        if {!$moved} {
            break
        }
        $reread
    }
    read_sdc $::env(LULO_FLOW_SDC)
    set_propagated_clock [all_clocks]
    $reread
    return $stages
}
