# Grid checks after pdngen

set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]

# No supply shape may enter a reserved M7 band.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  utl::error FLW 916 "No reserved M7 band found."
}
set m7_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m7} {
        continue
      }
      incr m7_shapes
      foreach band $bands {
        lassign $band band_left band_right
        if {[$wire xMax] > $band_left && [$wire xMin] < $band_right} {
          utl::error FLW 917 "$net_name M7 shape at x [ord::dbu_to_microns [$wire xMin]] enters a reserved band."
        }
      }
    }
  }
}
utl::info FLW 918 "$m7_shapes M7 supply shapes, none in the [llength $bands] reserved bands."

check_power_grid -net VDD
check_power_grid -net VSS
