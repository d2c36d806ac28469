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

# Scan flops by clock
set flops [dict create clk {} pclk {}]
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
    dict lappend flops $clock [list $inst $x $y]
}

# Chain order
# Each clock's flops are cut into vertical stripes of equal count, one a chain.
# A chain runs south through the west half of its stripe and back north through
# the east half, so that both its ends lie near the scan pins on the north edge.
# Within a half it snakes across bands of four rows.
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
            lappend order [lindex $member 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains [dict create]
dict for {clock chain_numbers} $chains_per_clock {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $members]
    set count [llength $chain_numbers]
    if {$total < 2 * $count} {
        error "$total scan flops on $clock are too few for $count chains"
    }
    set start 0
    foreach chain $chain_numbers {
        set end [expr {$start + ($total - $start) / $count - 1}]
        incr count -1
        set stripe [lrange $members $start $end]
        set start [expr {$end + 1}]

        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band south] \
            [serpentine [lrange $stripe $half end] $band north]]

        for {set j [expr {[llength $order] - 1}]} {$j > 0} {incr j -1} {
            if {![matches_any [[lindex $order $j] getName] $first_stage_patterns]} {
                break
            }
        }
        set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
        dict set chains $chain [list $clock $order]
    }
}

# Stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set description {}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
    lassign $entry clock order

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
    puts "scan_stitch: chain $chain on $clock, $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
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
