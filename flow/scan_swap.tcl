# Scan flop swap, run after floorplan initialization

set db [ord::get_db]
set block [ord::get_db_block]

# The reset synchronizer stages stay plain flops, because test_mode bypasses them
# and a scan path through them would reach the reset of a whole domain.
set reset_sync_patterns {core_reset_sync/* apb_reset_sync/*}

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_en has no net to drive the scan enables"
}

# Flops to swap
set targets {}
set kept_names {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $reset_sync_patterns {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {$kept} {
        lappend kept_names $name
        continue
    }
    lappend targets [list $inst $vt]
}

# Swap in place
# The masters differ in their pins, so swapMaster refuses them. The instance is
# destroyed and made again under its own name with the same D, CLK and QN nets.
# SE goes to scan_en now, and SI stays open until the chains are stitched.
set swapped 0
foreach target $targets {
    lassign $target inst vt
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "SDFHx1_ASAP7_75t_$vt is not loaded, so [$inst getName] cannot be swapped"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

# Report
if {![llength $kept_names]} {
    error "no reset synchronizer stage matched $reset_sync_patterns"
}
puts "scan_swap: $swapped flops swapped to SDFHx1, [llength $kept_names] reset synchronizer stages kept"
foreach name [lsort $kept_names] {
    puts "scan_swap: kept $name"
}
