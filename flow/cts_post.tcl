# Clock branches, timing repair and leakage recovery after the clock tree

# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The constraints are read with the tree marked as built, so
# that at_mean_arrival gives each port delay its reference pin.
set ::clock_tree_built 1
read_sdc $::env(LULO_FLOW_SDC)

# Leaf buffers whose registers see a slow clock edge move to their sinks
# before the branches are measured against the register mean.
clock_branches::repair_slew 50.0

# SRAM clock pins about 40 ps ahead of the register mean, stream port
# registers at it, each group on a buffer of its own
clock_branches::attach
detailed_placement
clock_branches::report

# The branches move the mean a little, so the port delays are read again.
read_sdc $::env(LULO_FLOW_SDC)
estimate_parasitics -placement

# Long nets
# Two 90 um nets from x1 gates in the sequencer read 266 and 271 ps of slew at
# global route and 369 and 344 ps once extracted (run of 2970765), more than
# the slew margin allows for. Wires are cut at 70 um before routing.
repair_design -max_wire_length 70
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Leakage recovery: Vt swaps and downsizing to cells no wider than the
# present one, keeping a setup margin for what routing costs. The script
# shares global variables, and hooks are sourced inside a procedure.
set ::env(VT_RECOVERY_SETUP_MARGIN) 25.0
set ::env(VT_RECOVERY_ROUNDS) 4
set ::env(VT_RECOVERY_OUTPUT) none
set ::env(VT_RECOVERY_STRICT) 0
uplevel #0 [list source $::env(LULO_FLOW_DIR)/vt_recover.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
