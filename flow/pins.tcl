# Pin placement by edge, following the data flow from west to east

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "Port pattern $pattern matches no port."
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins go on every fourth track of their layer, starting at the first track at
# or above the given position along the edge.
proc place_edge {names edge start} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "west" || $edge eq "east"} {
    set layer M4
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    set layer M5
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
  }
  set step [ord::dbu_to_microns $step]
  set origin [ord::dbu_to_microns $origin]
  set position [expr {$origin + ceil(($start - $origin) / $step) * $step}]
  foreach name $names {
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size {0.2 0.024} }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size {0.2 0.024} }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size {0.024 0.2} }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]]; set size {0.024 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + 4 * $step}]
  }
  return $position
}

# West edge
# The luma stream enters low, beside the change detector. The tile stream
# enters just below the input buffers that it fills.
place_edge [port_names {luma_tvalid luma_tready luma_tlast luma_tdata*}] west [expr {$die_bottom + 8.0}]
place_edge [port_names {tile_tvalid tile_tready tile_tlast tile_tdata*}] west [expr {$die_top - 60.0}]

# East edge
place_edge [port_names {res_tvalid res_tready res_tlast res_tuser* res_tdata*}] east [expr {$die_top - 80.0}]
place_edge [port_names {desc_valid desc_ready desc_data*}] east [expr {$die_bottom + 20.0}]

# South edge
set apb_ports [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}]
set apb_span [expr {[llength $apb_ports] * 4 * 0.048}]
place_edge $apb_ports south [expr {($die_left + $die_right - $apb_span) / 2.0}]

# North edge
# These pins share the gap between the input and layer buffer rows, with the
# clock in the middle so that the tree's root starts on the block's axis.
set centre [expr {($die_left + $die_right) / 2.0}]
place_edge [port_names {scan_in* test_mode rst_n}] north [expr {$centre - 2.4 - 10 * 4 * 0.048}]
place_edge [port_names clk] north $centre
place_edge [port_names {scan_en scan_out*}] north [expr {$centre + 2.4}]
