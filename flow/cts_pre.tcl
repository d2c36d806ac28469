# Clock tree set-up

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at about 19.
set_wire_rc -clock -layer M5

# The SRAM clock pins and the stream port registers get branches of their own
# after the tree is built (flow/clock_branches.tcl), so the tree builder does
# not see them.
source $::env(LULO_FLOW_DIR)/clock_branches.tcl
clock_branches::detach
