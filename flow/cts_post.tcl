# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which is
# known only now. The constraints are read again with the tree marked as built,
# so that at_mean_arrival gives each port delay its reference pin.
set ::clock_tree_built 1
read_sdc $::env(LULO_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
