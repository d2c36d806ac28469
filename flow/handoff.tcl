# Hand-off views of the routed block for chip integration
#
# HANDOFF_VIEW selects what one session writes into HANDOFF_DIR:
#   layout  abstract LEF, netlist with and without supplies, SPEF
#   timing  Liberty timing model of one corner (CORNERS holds that corner
#           only, since with both loaded the fast view gets the slow corner's
#           clock-to-output and hides hold misses at the top)
#   sdc     the functional constraints as resolved on the routed block
# The block's database is the final one of the flow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out
set name $::env(DESIGN_NAME)
set spef $::env(RESULTS_DIR)/6_final.spef

switch -- $view {
  layout {
    # The abstract keeps each layer's real shapes as obstructions instead of
    # covering whole layers, so the reserved M7 bands stay open to the top's
    # routing, and so do M8 and M9 away from the block's straps.
    write_abstract_lef $out/$name.lef
    write_verilog $out/$name.v
    write_verilog -include_pwr_gnd $out/${name}_pg.v
    file copy -force $spef $out/$name.spef
  }
  timing {
    if {[llength $::env(CORNERS)] != 1} {
      error "one corner per timing view session, CORNERS is '$::env(CORNERS)'"
    }
    set corner [lindex $::env(CORNERS) 0]
    set ::clock_tree_built 1
    read_sdc $::env(LULO_FUNC_SDC)
    read_spef $spef
    set_propagated_clock [all_clocks]
    # write_timing_model counts the driving cell of each input into its arcs
    # and the source latency into the model, so both are taken off.
    set_drive 0 [all_inputs]
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -scene $corner $out/${name}_$corner.lib
  }
  sdc {
    set ::clock_tree_built 1
    read_sdc $::env(LULO_FUNC_SDC)
    read_spef $spef
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/$name.sdc
  }
  default {
    error "unknown HANDOFF_VIEW '$view'"
  }
}
