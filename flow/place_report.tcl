# Report on the placed design in the functional mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc [file join [file dirname $::env(LULO_FLOW_SDC)] lulo_sce_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Setup at the slow corner, hold at the fast corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1

# Violations by endpoint group
foreach group {clk pclk} {
  set paths [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0 \
    -corner slow -to [get_clocks $group]]
  puts "$group setup endpoints failing: [llength $paths]"
}

# Utilization
# Standard cells are counted without taps, and with the clock tree and repair
# buffers left out this stays the floorplan's own figure.
set cell_area 0.0
set macro_area 0.0
array set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    incr vt_count($vt)
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "Cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set cells [expr {$vt_count(R) + $vt_count(L) + $vt_count(SL)}]
puts [format "Vt: RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  $vt_count(R) [expr {100.0 * $vt_count(R) / $cells}] \
  $vt_count(L) [expr {100.0 * $vt_count(L) / $cells}] \
  $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cells}]]

# Static IR drop
# Each SRAM is charged 3 mW, the specification's figure. The slow corner's
# leakage is several times the typical one, so this overstates the drop.
source [file join [file dirname [info script]] final_pre.tcl]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
  }
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner slow \
    -voltage_file $::env(REPORTS_DIR)/place_ir_$net_name.csv
}
