# Lulo-SCE functional constraints for the implementation flow (ps, fF)

# Reset synchronizers in use
# test_mode is static and low outside scan test, and stays held in the flow too.
# Left free, the bypass would join each reset pin through the reset logic to the
# stream and APB outputs, a path that no sign-off mode times, since shift holds
# both reset pins high.
set_case_analysis 0 [get_ports test_mode]

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs get 10% either way
# in place of the 5% that the cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Stream ports on clk
set stream_inputs [get_ports {luma_tvalid luma_tdata* luma_tlast tile_tvalid tile_tdata* tile_tlast res_tready desc_ready}]
set stream_outputs [get_ports {luma_tready tile_tready res_tvalid res_tdata* res_tlast res_tuser* desc_valid desc_data*}]
set_input_delay {*}$core_outside -max 380 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 420 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# APB and interrupt on pclk
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan enable in the flow
# scan_en is static in both sign-off modes, which hold it by case analysis. The
# flow leaves it free so that placement and hold repair also see the shift
# paths, and times it from clk so that its nets are buffered within a period.
if {![info exists ::scan_enable_held]} {
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
    # Into the pclk domain scan_en is bounded to 4 ns, inside the 5 ns that the
    # shift mode leaves it. One clk period cost repair minutes on 1,200 SE pins.
    set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
    # A static input has no hold check against the other clock
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks pclk]
}

# Scan ports outside shift
# Chains 0 to 5 run on clk and take the stream budgets, chains 6 and 7 run on
# pclk and take the APB budgets.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set apb_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 380 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0 $apb_scan_outputs

# Crossings from pclk to clk
# clk and pclk have no phase relation, so every path between them is held to
# one clk period of data delay, clock latency left out, and has no hold check.
set core_sync_stages [get_cells {config_sync/*_request_sync/stage[0]*}]
set core_held_copies [get_cells {config_sync/cfg_* config_sync/weight_addr* config_sync/weight_data*}]

# START and weight requests into their synchronizers, bounded to one clk period
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_stages
# Asynchronous capture, so no hold check
set_false_path -hold -from [get_clocks pclk] -to $core_sync_stages
# Configuration and weight word, held until acknowledged and copied when the synchronized request is taken
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $core_held_copies
# Held data, so no hold check
set_false_path -hold -from [get_clocks pclk] -to $core_held_copies

# Crossings from clk to pclk
set apb_sync_stages [get_cells {apb_regs/*_sync/stage[0]*}]

# Acknowledges, busy, in-reset, done toggle and error levels into their synchronizers, bounded to one clk period
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_stages
# Asynchronous capture, so no hold check
set_false_path -hold -from [get_clocks clk] -to $apb_sync_stages

# Reset inputs
# rst_n and presetn arrive at any time and, with test_mode low, each enters only
# the first stage of its own reset synchronizer, so each gets the same bound as
# a crossing. The input delays only give these paths a start for the bound.
set_input_delay {*}$core_outside -max 380 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 380 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
set core_reset_stage [get_cells {core_reset_sync/first_stage*}]
set apb_reset_stage [get_cells {apb_reset_sync/first_stage*}]

# Core reset into its synchronizer, bounded to one clk period
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
# Asynchronous input, so no hold check
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage
# APB reset into its synchronizer, bounded to one clk period
set_max_delay 943 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stage
# Asynchronous input, so no hold check
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stage
