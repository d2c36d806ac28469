# Lulo-SCE scan shift mode (ps, fF)

# Test inputs held for shift
# Every flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses both reset synchronizers during scan test
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset inactive while the chains shift
set_case_analysis 1 [get_ports presetn]

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# Ports on clk
# The tester drives and samples every port at 100 MHz with half the period each
# way.
set core_inputs [get_ports {luma_tvalid luma_tdata* luma_tlast tile_tvalid tile_tdata* tile_tlast res_tready desc_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {luma_tready tile_tready res_tvalid res_tdata* res_tlast res_tuser* desc_valid desc_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on pclk
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* scan_in[6] scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr irq scan_out[6] scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings from pclk to clk
# The functional crossings stay bounded as in functional mode, because clk and
# pclk still come from separate pins with no phase relation. The bound is the
# functional clk period.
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
