# Macro placement, keep-outs and the reserved M7 bands

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Frozen outline
# 54% utilization at 1.4:1 gives a core of 195.426 x 139.59 um (27,279.5 um2)
# on whole sites (0.054 um) and rows (0.27 um), and the die adds 2.16 um on
# each side: 199.746 x 143.91 um (28,745.4 um2). flow/config.mk hands the
# same outline to the flow as DIE_AREA and CORE_AREA; the floorplan stops
# here if the two differ.
set frozen_core {195.426 139.59}
set frozen_die {199.746 143.91}
set die [$block getDieArea]
set actual_core [list [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
set actual_die [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
foreach what {core die} {
  set frozen [set frozen_$what]
  set actual [set actual_$what]
  foreach f $frozen a $actual {
    if {abs($f - $a) > 0.0005} {
      utl::error FLW 912 [format "The %s is %.3f x %.3f um, not the frozen %.3f x %.3f um." $what {*}$actual {*}$frozen]
    }
  }
}
utl::info FLW 913 [format "Outline: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2)" \
  {*}$actual_core [expr {[lindex $actual_core 0] * [lindex $actual_core 1]}] \
  {*}$actual_die [expr {[lindex $actual_die 0] * [lindex $actual_die 1]}]]

proc macro_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 914 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# place_macro aligns the pins of a mirrored copy with the routing tracks.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# North row
# Each buffer pair faces a pin channel. The low half is mirrored (MY) so that
# its pins sit on its east edge, the high half keeps them on its west edge.
# Pairs stand back to back, the input buffers from the west core edge and the
# layer buffers from the east core edge.
set channel 9.0

# The clock pins of these macros sit at their north ends. A strip of 12 rows
# is left between the row and the core's top edge, so that the tree builder's
# buffers for them, and the clock from the north pin, find legal sites there.
# Flush with the edge, those buffers could not be legalized (DPL-0036).
set clock_strip [expr {12 * 0.27}]

# The row is moved down to the M4 grid, because place_macro would otherwise
# round it up to bring the pins on track.
lassign [macro_size [macro_instance *in0_lo*]] buffer_width buffer_height
set m4_pitch [ord::dbu_to_microns [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]]
set row_y [expr {floor(($core_top - $clock_strip - $buffer_height) / $m4_pitch) * $m4_pitch}]
set pair_width [expr {2 * $buffer_width + $channel}]

set x $core_left
foreach pair {in0 in1} {
  put_macro [macro_instance *${pair}_lo*] $x $row_y MY
  put_macro [macro_instance *${pair}_hi*] [expr {$x + $buffer_width + $channel}] $row_y R0
  set x [expr {$x + $pair_width}]
}

set x [expr {$core_right - 2 * $pair_width}]
foreach pair {l1 l2} {
  put_macro [macro_instance *${pair}_lo*] $x $row_y MY
  put_macro [macro_instance *${pair}_hi*] [expr {$x + $buffer_width + $channel}] $row_y R0
  set x [expr {$x + $pair_width}]
}

# Weight memory and mask memory
# The weight memory stands 16.2 um in from the west edge so that the rows
# beside it stay long enough for a tap at each end. Its pins face east into
# the MAC array. The mask memory sits on the south edge with its pins facing
# the change detector and scheduler to its west.
set weight [macro_instance *weight_mem*]
set mask [macro_instance *mask_mem*]
lassign [macro_size $weight] weight_width weight_height
lassign [macro_size $mask] mask_width mask_height

set mask_x [expr {$core_left + 24.0}]
put_macro $mask $mask_x $core_bottom R0

set free_bottom [expr {$core_bottom + $mask_height}]
set weight_y [expr {$free_bottom + ($row_y - $free_bottom - $weight_height) / 2.0}]
put_macro $weight [expr {$core_left + 16.2}] $weight_y MY

# Channel keep-outs
# The channels between buffer halves are too narrow for tapped rows, so a hard
# blockage clears them. A soft blockage in front of each channel mouth keeps
# the global placer from packing logic where the pin wires leave the channel.
set mouth_depth 10.0
set mouth_flare 4.0
foreach pair {in0 in1 l1 l2} {
  set low [macro_instance *${pair}_lo*]
  set channel_left [ord::dbu_to_microns [[$low getBBox] xMax]]
  set channel_right [expr {$channel_left + $channel}]
  create_blockage -region [list $channel_left $row_y $channel_right [expr {$row_y + $buffer_height}]]
  create_blockage -soft -region [list \
    [expr {$channel_left - $mouth_flare}] [expr {$row_y - $mouth_depth}] \
    [expr {$channel_right + $mouth_flare}] $row_y]
}

# Reserved M7 bands
# The chip routes over the block in vertical bands of 100 M7 tracks every 300
# tracks, counted from the first track at the die's west edge. Each band gets
# an obstruction over the full die height, so no wire of the block enters it.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set die [$block getDieArea]
set band_count 0
for {set first 0} {$first < [llength $m7_tracks]} {incr first 300} {
  set last [expr {min($first + 99, [llength $m7_tracks] - 1)}]
  set band_left [expr {max([$die xMin], [lindex $m7_tracks $first] - $m7_pitch / 2)}]
  set band_right [expr {min([$die xMax], [lindex $m7_tracks $last] + $m7_pitch / 2)}]
  odb::dbObstruction_create $block $m7 $band_left [$die yMin] $band_right [$die yMax]
  incr band_count
}
utl::info FLW 915 "Reserved $band_count M7 bands of 100 tracks every 300 tracks."
