# Scan chain stitching by location, run after global placement

set db [ord::get_db]
set block [ord::get_db_block]

# Chains 0 to 5 shift on clk and chains 6 and 7 on pclk
set chains_per_clock {clk {0 1 2 3 4 5} pclk {6 7}}

# No chain may end on a synchronizer first stage, because its output would then
# also reach scan_out and the stage would no longer feed only the second stage.
set first_stage_patterns {*_sync/stage\\[0\\]*}

proc matches_any {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Driver of a net as {iterm ITERM} or {bterm BTERM}, or empty
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Port that drives a pin through buffers and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind eq ""} {
            return ""
        }
        if {$kind eq "bterm"} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name already exists"
    }
    return $net
}

proc place_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock group of a scan flop, as the tree will see it: the clock gate that its
# clock pin reaches first when traced back through buffers (gate:NAME), the
# stream port registers, which get branches of their own after the tree
# (port, flow/clock_branches.tcl), or the ungated tree of its clock (free).
# Scan hops inside one group see the skew between neighbouring leaves of one
# subtree; hops between groups see the offset between subtrees, which the
# release 1.1 diagnosis measured at 16.9 ps median and up to 83.5 ps at FF
# (runs/hold_buffers.rst).
proc clock_group {inst port_registers} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        lassign [driver_of $net] kind driver
        if {$kind ne "iterm"} {
            break
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return "gate:[$driver_inst getName]"
        }
        if {![string match BUF* $master_name] && ![string match HB* $master_name]} {
            break
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    if {[dict exists $port_registers $inst]} {
        return port
    }
    return free
}

# Stream port registers: the same selection as clock_branches::detach makes
# before the tree, ungated registers on the clock port's net that a stream
# port reaches through logic alone
uplevel #0 [list source [file join $::env(LULO_FLOW_DIR) clock_branches.tcl]]
set port_registers [dict create]
set clk_net [[$block findBTerm $clock_branches::clock_port] getNet]
foreach bterm [$block getBTerms] {
    set stream 0
    foreach pattern $clock_branches::stream_patterns {
        if {[string match $pattern [$bterm getName]]} {
            set stream 1
        }
    }
    if {!$stream || [$bterm getNet] eq "NULL"} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [clock_branches::cone_registers [$bterm getNet] $direction] {
        set iterm [clock_branches::clock_iterm $inst]
        if {$iterm ne "" && [$iterm getNet] eq $clk_net} {
            dict set port_registers $inst 1
        }
    }
}

# Scan flops by clock and group
set flops [dict create clk {} pclk {}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed: stitch after global placement"
    }
    set clock [source_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', which is neither clk nor pclk"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group [clock_group $inst $port_registers]
    dict lappend flops $clock [list $inst $x $y]
    dict lappend groups [list $clock $group] [list $inst $x $y]
}

# Chain order
# Each clock's flops are laid out group by group, and the sequence is cut
# into chains of equal length, so that a chain leaves a group only at the end
# of one of the group's segments. The core is cut into ten columns, and a
# segment holds the flops of one group within one column. The columns follow
# one another west to east, each run along in the other direction from the
# last, and within a column the segments follow their centroids. Within a
# segment the flops snake across bands of four rows, entered from the end
# nearer the previous segment's last flop.
proc serpentine {members band heading} {
    set rows [dict create]
    foreach member $members {
        dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set order {}
    set eastward 1
    set keys [lsort -integer [dict keys $rows]]
    if {$heading eq "south"} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach member $row {
            lappend order $member
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
# Ten columns of about 19.5 um. On the global placement of release 1.1 (dry
# runs, runs/hold_buffers.rst) 6, 10, 16 and 24 columns gave 238, 335, 450
# and 616 hops between groups for 25.5, 21.5, 19.7 and 18.3 mm of scan hops,
# against 2,454 hops between groups and 12.7 mm for the order by location.
set columns 10
set column_width [expr {([$core xMax] - [$core xMin]) / $columns + 1}]
set chains [dict create]
set wirelength_dbu 0
dict for {clock chain_numbers} $chains_per_clock {
    # Segments: the flops of one group within one column, with their
    # centroids, in a serpentine of columns
    set segments [dict create]
    dict for {key members} $groups {
        lassign $key group_clock group
        if {$group_clock ne $clock} {
            continue
        }
        foreach member $members {
            set column [expr {([lindex $member 1] - [$core xMin]) / $column_width}]
            dict lappend segments [list $column $group] $member
        }
    }
    set keyed {}
    dict for {key members} $segments {
        lassign $key column group
        set sy 0
        foreach member $members {
            incr sy [lindex $member 2]
        }
        set cy [expr {$sy / [llength $members]}]
        set along [expr {$column % 2 ? -$cy : $cy}]
        lappend keyed [list $group $column $along [lsort -integer -index 1 $members]]
    }
    # lsort is stable: columns first, then along each column
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set sequence {}
    set group_of [dict create]
    foreach entry $keyed {
        lassign $entry group column along members
        set forward [serpentine $members $band south]
        if {[llength $sequence]} {
            set last [lindex $sequence end]
            if {[distance $last [lindex $forward end]] < [distance $last [lindex $forward 0]]} {
                set forward [lreverse $forward]
            }
        }
        foreach member $forward {
            dict set group_of [lindex $member 0] $group
        }
        lappend sequence {*}$forward
    }

    set total [llength $sequence]
    set count [llength $chain_numbers]
    if {$total < 2 * $count} {
        error "$total scan flops on $clock are too few for $count chains"
    }
    set start 0
    foreach chain $chain_numbers {
        set end [expr {$start + ($total - $start) / $count - 1}]
        incr count -1
        set members [lrange $sequence $start $end]
        set start [expr {$end + 1}]

        set order {}
        foreach member $members {
            lappend order [lindex $member 0]
        }
        for {set j [expr {[llength $order] - 1}]} {$j > 0} {incr j -1} {
            if {![matches_any [[lindex $order $j] getName] $first_stage_patterns]} {
                break
            }
        }
        set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]

        set across 0
        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                if {[dict get $group_of $inst] ne [dict get $group_of $previous]} {
                    incr across
                }
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                incr wirelength_dbu [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
        dict set chains $chain [list $clock $order $across]
    }
}
utl::info FLW 919 [format "Scan stitch: %d clock groups, %d hops between groups, %.0f um of hops between flops" \
    [dict size $groups] [tcl::mathop::+ 0 {*}[lmap {chain entry} $chains {lindex $entry 2}]] \
    [ord::dbu_to_microns $wirelength_dbu]]

# A dry run (SCAN_STITCH_DRY=1, on a database that is already stitched) only
# compares the order above with the chains that the database holds.
if {[info exists ::env(SCAN_STITCH_DRY)] && $::env(SCAN_STITCH_DRY)} {
    set group_of_inst [dict create]
    dict for {key members} $groups {
        foreach member $members {
            dict set group_of_inst [lindex $member 0] [lindex $key 1]
        }
    }
    set hops 0
    set across 0
    set wirelength_dbu 0
    dict for {inst group} $group_of_inst {
        lassign [driver_of [[$inst findITerm SI] getNet]] kind driver
        if {$kind ne "iterm" || ![dict exists $group_of_inst [$driver getInst]]} {
            continue
        }
        incr hops
        if {[dict get $group_of_inst [$driver getInst]] ne $group} {
            incr across
        }
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr wirelength_dbu [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    utl::info FLW 919 [format "Scan stitch in the database: %d hops, %d between groups, %.0f um of hops between flops" \
        $hops $across [ord::dbu_to_microns $wirelength_dbu]]
    return
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set description {}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $entry clock order across

    # Scan input through a port buffer
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
        set input_net [new_net $block "scan_in\[$chain\]"]
        $input_port connect $input_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_input_buffer_$chain"]
    set previous_net [new_net $block "scan_input_$chain"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $previous_net
    set pin_box [$input_port getBBox]
    place_near $buffer [$pin_box xMin] [$pin_box yMin]

    # Flops in order
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous_net
        if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            error "[$inst getName] has SE off scan_en"
        }
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net $block "[$inst getName]_scan_output"]
            $output connect $previous_net
        }
    }

    # Scan output through a port buffer
    # The RTL ties scan_out low until stitching, so its tie cells and buffers
    # are removed first.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output_port getNet]
    set net $output_net
    while {1} {
        lassign [driver_of $net] kind driver
        if {$kind ne "iterm"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
            error "scan_out\[$chain\] is driven by [$inst getName] ($master_name), not by a tie"
        }
        set upstream NULL
        if {[string match BUF* $master_name]} {
            set upstream [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        if {$net ne $output_net && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        if {$upstream eq "NULL"} {
            break
        }
        set loads 0
        foreach iterm [$upstream getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$upstream getBTerms]]} {
            break
        }
        set net $upstream
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_output_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $output_net
    set pin_box [$output_port getBBox]
    place_near $buffer [$pin_box xMin] [$pin_box yMin]

    set length [llength $order]
    lappend description [list $chain $clock $length [expr {$length % 2}]]
    puts "scan_stitch: chain $chain on $clock, $length flops, $across hops between clock groups, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Chain description for the scan shift simulation
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set path $::env(SCAN_CHAIN_FILE)
} else {
    set path [file join $::env(RESULTS_DIR) scan_chains.txt]
}
set file [open $path w]
puts $file "# Scan chains written by flow/scan_stitch.tcl"
puts $file "# Every stage inverts through QN, so scan_out shows scan_in inverted when the length is odd."
puts $file "# chain clock length inverted"
foreach line $description {
    puts $file [join $line " "]
}
close $file
