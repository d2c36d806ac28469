# Power grid of the block

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 band geometry
# A band covers tracks 300k to 300k + 99, so the free stretch between two bands
# starts at track 300k + 100. The M7 and M9 strap pairs are centred on it.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set first_free [ord::dbu_to_microns [lindex $m7_tracks 100]]
set free_centre [expr {$first_free - $m7_pitch / 2 + 100 * $m7_pitch}]
set band_period [expr {300 * $m7_pitch}]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
while {$free_centre - $core_left < 4.0} {
  set free_centre [expr {$free_centre + $band_period}]
}

set pair_spacing 2.0
set m7_width 0.544
set m9_width 1.6
set m7_offset [expr {$free_centre - $core_left - $pair_spacing / 2 - $m7_width}]
set m9_offset [expr {$free_centre - $core_left - $pair_spacing / 2 - $m9_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand at three quarters of the stock pitch. At 5.4 um the placed
# design dropped 3.4% on VDD around the requantizer at the slow corner, and
# 2.7 um took that to 1.83%. Each strap crossing an M2 rail carries a via
# stack through M3 and M4, and at 2.7 um these stacks stood in every
# 1.35 um of each row while detailed routing spent 39 to 52 minutes an
# iteration on M2 and M3 spacing. 4.05 um keeps two thirds of the stacks,
# for an expected drop of about 2.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.05 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $pair_spacing \
  -pitch $band_period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_spacing \
  -pitch $band_period -offset $m9_offset

# Vias
# pdngen packs V6 cuts 34 nm apart and the DRC deck wants 45, and its default
# V8 arrays fail the GDS check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Each SRAM has VDD and VSS on M4 across its full width. Dense M5 straps over
# the macro pick them up and join the core grid's M6.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
