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
