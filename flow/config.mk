# Lulo-SCE settings for OpenROAD-flow-scripts, asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = lulo_sce
export DESIGN_NICKNAME = lulo_sce

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lulo_sce_flow.sdc

# POST_CTS_TCL sources the constraints again, and ORFS has unset SDC_FILE by then.
export LULO_FLOW_SDC = $(SDC_FILE)
export LULO_FUNC_SDC = $(PROJECT_DIR)/constraints/lulo_sce_func.sdc

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_64x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The macros ship no layout, so the GDS merge leaves their cells empty.
export GDS_ALLOW_EMPTY = fakeram.*

# Corners
# Synthesis maps at the slow corner. Every later stage loads slow and fast, so
# that hold is repaired at the fast corner.
export CORNER = WC
export CORNERS = slow fast
# Two-corner sessions read the slow RVT SIMPLE library from a run-time copy
# (flow/slow_liberty.py) that carries the fast library's unconditional XOR2
# and XNOR2 arcs, which OpenSTA otherwise cannot map to the fast corner. The
# hand-off's slow model is written from the kit's own file.
SLOW_SIMPLE_RVT = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
export SLOW_SIMPLE_RVT_COPY = $(WORK_HOME)/lib/asap7sc7p5t_SIMPLE_RVT_SS_flow.lib
ifeq ($(LULO_KIT_SLOW_LIBRARY),1)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
else
export SLOW_LIB_FILES = $(filter-out $(SLOW_SIMPLE_RVT),$(WC_NLDM_LIB_FILES)) $(SLOW_SIMPLE_RVT_COPY) $(ADDITIONAL_LIBS)
endif
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# RVT comes first, so flops, tie cells and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The outline is derived from the first synthesis at 54% utilization and stays
# fixed from then on. The core sits on whole sites and rows.
export DIE_AREA = 0 0 199.746 143.91
export CORE_AREA = 2.16 2.16 197.586 141.75
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Clock tree
export LULO_FLOW_DIR = $(PROJECT_DIR)/flow
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
# Hold is repaired to 8 ps after the tree and after global routing. On the
# routed run of 2970765, 99% of the 2,564 endpoints under 20 ps at FF lost
# 7.8 ps or less between the global-route estimate and extraction (median
# 0.9, largest 19.2; runs/closure_hold.rst). The few that lose more are
# buffered after extraction by the ECO stage, which routes only their nets.
# The 20 ps that covered the largest loss doubled the hold buffers
# (runs/hold_buffers.rst).
export HOLD_SLACK_MARGIN = 8

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The first routing run was down to 3 violations (M3 against supply via
# stacks) after its sixth iteration and then spent about 15 minutes on each
# further one without change. Detailed routing stops after eight; what is
# left goes to the ECO stage's routing and, failing that, to the DRC list.
export DETAILED_ROUTE_END_ITERATION = 8
# The repair after global routing fixes slew to 15% under the limit: on the
# routed run of c5a7624, 59 pins came out over the 320 ps limit at SS once
# extracted, by up to 12% (a fan-out net in the sequencer) and by 1 to 2%
# for the register file's write-data fan-out.
export SLEW_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
