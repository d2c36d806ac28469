# Lulo-SCE implementation

NUM_CORES ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow
STAMPS := $(FLOW_WORK)/stamps
RESULTS := $(FLOW_WORK)/results/asap7/lulo_sce/base
REPORTS := $(FLOW_WORK)/reports/asap7/lulo_sce/base
LOGS := $(FLOW_WORK)/logs/asap7/lulo_sce/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# DFFHQx4. Without it every flop maps to DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's do- targets of one stage depend on each other only by their order on
# the command line, so they run one at a time even under make -j (CI).
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	YOSYS_EXE=$(shell command -v yosys) \
	'DONT_USE_CELLS=$(DONT_USE)' \
	$(FLOW_OVERRIDES)

# Inputs by stage
SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) constraints/lulo_sce_flow.sdc
FLOORPLAN_INPUTS = flow/slow_liberty.py flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/clock_branches.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/clock_branches.tcl flow/vt_recover.tcl
ROUTE_INPUTS =
ECO_INPUTS = flow/eco.tcl flow/clock_retune.tcl flow/eco_route.tcl flow/vt_recover.tcl flow/check_wires.tcl
FINAL_INPUTS = flow/final_pre.tcl

# A stage reruns when the hash of its inputs, its section of flow/config.mk or
# the stage before it changes, or when its result is gone. File dates are not
# used, because the checkout is laid anew each time while build/ is kept. The
# settings above the first stage heading count as part of synthesis.
COMMA := ,
SECTIONS := Synthesis|Floorplan|Placement|Clock tree|Routing|Final report
config_section = awk -v want=',$(1),' '/^\# ($(SECTIONS))$$/ { section = substr($$0, 3) } index(want, "," section ",")' flow/config.mk

define stage_hash
	@mkdir -p $(STAMPS)
	@{ echo '$(DONT_USE) $(FLOW_OVERRIDES)$(if $(5), $(5))'; $(call config_section,$(4)); cat $(1) $(2) /dev/null; } | sha256sum > $@.new
	@if [ ! -f $(3) ] || ! cmp -s $@.new $@; then mv $@.new $@; else rm $@.new; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.hash: FORCE
	$(call stage_hash,,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,$(COMMA)Synthesis)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$<,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,Floorplan)

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$<,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,Placement)

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$<,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,Clock tree)

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$<,$(ROUTE_INPUTS),$(RESULTS)/5_2_route.odb,Routing)

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stage_hash,$<,$(ECO_INPUTS),$(RESULTS)/5_route.odb,Routing,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_DRC_ROUNDS=$(ECO_DRC_ROUNDS) ECO_LEAKAGE_PASSES=$(ECO_LEAKAGE_PASSES))

$(STAMPS)/final.hash: $(STAMPS)/eco.hash FORCE
	$(call stage_hash,$<,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,Final report)

# Run-time copy of the slow RVT SIMPLE library for two-corner sessions
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBRARY := $(FLOW_WORK)/lib/asap7sc7p5t_SIMPLE_RVT_SS_flow.lib
$(SLOW_LIBRARY): flow/slow_liberty.py
	mkdir -p $(dir $@)
	python3 flow/slow_liberty.py $(KIT_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
		$(KIT_NLDM)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz $@

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.hash | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The scan swap destroys each flop and makes it again under its name, so the
# constraints held in that session lose every exception that names a swapped
# flop. What write_sdc then saves has lost the -to of those exceptions, which
# turns the crossing bounds into a 943 ps bound and a hold false path on every
# path from clk and pclk. The committed constraints replace that copy before
# any later stage reads it.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-2_1_floorplan
	cp constraints/lulo_sce_flow.sdc $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-cts
	touch $@

# Detailed routing ends at 5_2_route.odb. The ECO stage first brings stream
# port register branches back near the register mean (5_2_eco.odb, extracted
# again), then repairs what setup
# the extracted block still misses, recovers leakage by Vt swaps, buffers
# hold misses and routes their nets alone, fills, and writes 5_route.odb,
# which the final stage reads. An extracted result with setup below zero is
# repaired by Vt swaps in the same rounds as hold. After each step that routes, the rules are
# checked around every net that the ECO routed (eco_rule_check), and each
# net that a violation names, a held neighbour included, is routed again,
# in up to ECO_DRC_ROUNDS rounds; those nets are listed in
# 5_eco_rerouted.txt, so that the wire check accepts their new wires.
# Endpoints with less hold slack than
# ECO_HOLD_MARGIN (ps) get a buffer. Its 1 ps keeps the extracted block a
# little above sign-off's zero: the ECO's hold figure and sign-off's agreed
# within 0.01 ps on release 1.1 (runs/route_run5.rst). What the extracted
# result still misses is buffered again, in up to ECO_HOLD_ROUNDS rounds in
# all. The leakage recovery runs in up to ECO_LEAKAGE_PASSES passes
# (flow/eco.tcl says why).
ECO_HOLD_MARGIN ?= 1
ECO_HOLD_ROUNDS ?= 3
ECO_DRC_ROUNDS ?= 4
ECO_LEAKAGE_PASSES ?= 2
export ECO_HOLD_MARGIN ECO_LEAKAGE_PASSES

# Rule check around the nets that the ECO routed in database $(1), and
# routing again of the nets that a violation names, until the check is clean
eco_rule_check = for drc_round in $$(seq 1 $(ECO_DRC_ROUNDS)) done; do \
	ECO_STEP=drc ECO_DRC_DB=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_3_eco_drc_$(2)_$$drc_round || exit 1; \
	[ -s $(REPORTS)/5_eco_reroute.txt ] || break; \
	[ $$drc_round != done ] || { echo "ECO rule check: violations left after $(ECO_DRC_ROUNDS) rounds"; exit 1; }; \
	ECO_STEP=reroute ECO_DRC_DB=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_3_eco_reroute_$(2)_$$drc_round || exit 1; \
	done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-5_1_grt do-5_2_route
	touch $@

$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done | $(SLOW_LIBRARY)
	rm -f $@ $(LOGS)/5_3_eco_check_*.log $(LOGS)/5_3_eco_hold_*.log $(LOGS)/5_3_eco_drc_*.log $(LOGS)/5_3_eco_reroute_*.log
	: > $(REPORTS)/5_eco_routed.txt
	: > $(REPORTS)/5_eco_rerouted.txt
	ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_extract
	ECO_STEP=branches $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_branches
	$(call eco_rule_check,5_2_eco.odb,branches)
	ECO_STEP=extract ECO_EXTRACT_DB=5_2_eco.odb $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_extract_branches
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco
	$(call eco_rule_check,5_route.odb,repair)
	CHECK_WIRES_BEFORE=$(RESULTS)/5_2_route.odb CHECK_WIRES_AFTER=$(RESULTS)/5_route.odb \
		CHECK_WIRES_REROUTED=$(REPORTS)/5_eco_rerouted.txt \
		openroad -no_init -no_splash -exit flow/check_wires.tcl 2>&1 | tee $(LOGS)/5_3_eco_wires.log
	grep -q '^PASS' $(LOGS)/5_3_eco_wires.log
	ECO_STEP=check $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_check
	for round in $(wordlist 2,$(ECO_HOLD_ROUNDS),1 2 3 4 5); do \
		grep -q 'FLW-093[78]' $(LOGS)/5_3_eco_check.log || break; \
		mv $(LOGS)/5_3_eco_check.log $(LOGS)/5_3_eco_check_$$((round - 1)).log; \
		ECO_STEP=hold $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_hold_$$round || exit 1; \
		$(call eco_rule_check,5_route.odb,hold_$$round) || exit 1; \
		CHECK_WIRES_BEFORE=$(RESULTS)/5_2_route.odb CHECK_WIRES_AFTER=$(RESULTS)/5_route.odb \
			CHECK_WIRES_REROUTED=$(REPORTS)/5_eco_rerouted.txt \
			openroad -no_init -no_splash -exit flow/check_wires.tcl 2>&1 | tee $(LOGS)/5_3_eco_wires.log; \
		grep -q '^PASS' $(LOGS)/5_3_eco_wires.log || exit 1; \
		ECO_STEP=check $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco_check || exit 1; \
	done
	$(ORFS) do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done | $(SLOW_LIBRARY)
	rm -f $@
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

.PHONY: synth floorplan place cts route eco final
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# Hand-off views for chip integration, in build/handoff: GDS, abstract LEF,
# netlists, SPEF, SDC of both modes, a late and an early Liberty model per
# corner (read with -max and -min), the block's own port timing per corner and
# the Vt report. Each view is written in a session of its own, and the models
# of a corner in a session that loads only that corner. The views are then
# checked: the LEF against the M7 bands and the block's shapes, each pair of
# models against the block's port timing at its corner.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_STEM ?= 6_final
HANDOFF_RUN ?= the flow of this checkout in $(FLOW_WORK)
HANDOFF_OPENROAD = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEM=$(HANDOFF_STEM) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl
HANDOFF_FILES = lulo_sce.gds lulo_sce.lef lulo_sce.v lulo_sce_pg.v lulo_sce.spef \
	lulo_sce_func.sdc lulo_sce_shift.sdc lulo_sce_slow_max.lib lulo_sce_slow_min.lib \
	lulo_sce_fast_max.lib lulo_sce_fast_min.lib \
	lulo_sce_ports_slow.txt lulo_sce_ports_fast.txt lulo_sce_vt.txt

.PHONY: handoff
handoff: $(STAMPS)/final.done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS)/$(HANDOFF_STEM).gds $(HANDOFF_DIR)/lulo_sce.gds
	HANDOFF_VIEW=layout $(HANDOFF_OPENROAD) RUN_LOG_NAME_STEM=handoff_layout CORNERS=slow LULO_KIT_SLOW_LIBRARY=1
	HANDOFF_VIEW=sdc HANDOFF_MODE=func $(HANDOFF_OPENROAD) RUN_LOG_NAME_STEM=handoff_func
	HANDOFF_VIEW=sdc HANDOFF_MODE=shift $(HANDOFF_OPENROAD) RUN_LOG_NAME_STEM=handoff_shift
	HANDOFF_VIEW=timing $(HANDOFF_OPENROAD) RUN_LOG_NAME_STEM=handoff_slow CORNERS=slow LULO_KIT_SLOW_LIBRARY=1
	HANDOFF_VIEW=timing $(HANDOFF_OPENROAD) RUN_LOG_NAME_STEM=handoff_fast CORNERS=fast
	cp $(REPORTS)/handoff_ports_slow.txt $(HANDOFF_DIR)/lulo_sce_ports_slow.txt
	cp $(REPORTS)/handoff_ports_fast.txt $(HANDOFF_DIR)/lulo_sce_ports_fast.txt
	scripts/vt_mix $(RESULTS)/$(HANDOFF_STEM).odb > $(LOGS)/handoff_vt_mix.log 2>&1 || true
	tclsh flow/vt_record.tcl $(LOGS)/4_1_cts.log $(REPORTS)/vt_recovery_cts.txt
	tclsh flow/vt_record.tcl $(LOGS)/5_3_eco.log $(REPORTS)/vt_recovery_route.txt
	tclsh flow/vt_report.tcl '$(HANDOFF_RUN)' $(RESULTS)/$(HANDOFF_STEM).odb $(LOGS)/handoff_vt_mix.log \
		$(REPORTS)/vt_recovery_cts.txt $(REPORTS)/vt_recovery_route.txt \
		$(REPORTS)/handoff_timing_func.txt $(REPORTS)/handoff_timing_shift.txt > $(HANDOFF_DIR)/lulo_sce_vt.txt
	@failed=""; \
	for file in $(HANDOFF_FILES); do \
		[ -s $(HANDOFF_DIR)/$$file ] || { echo "FAIL views: $$file missing or empty"; failed="$$failed views"; }; \
	done; \
	check() { \
		name=$$1; shift; \
		if "$$@" > $(LOGS)/handoff_$$name.log 2>&1; then \
			echo "PASS $$name"; \
		else \
			echo "FAIL $$name, see $(LOGS)/handoff_$$name.log"; \
			failed="$$failed $$name"; \
		fi; \
	}; \
	check m7_bands scripts/m7_bands $(RESULTS)/$(HANDOFF_STEM).odb $(HANDOFF_DIR)/lulo_sce.lef; \
	check liberty_slow scripts/liberty_compare $(HANDOFF_DIR)/lulo_sce_slow_max.lib $(HANDOFF_DIR)/lulo_sce_slow_min.lib $(HANDOFF_DIR)/lulo_sce.v $(REPORTS)/handoff_ports_slow.txt; \
	check liberty_fast scripts/liberty_compare $(HANDOFF_DIR)/lulo_sce_fast_max.lib $(HANDOFF_DIR)/lulo_sce_fast_min.lib $(HANDOFF_DIR)/lulo_sce.v $(REPORTS)/handoff_ports_fast.txt; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECKS PASS"

# CI runs the flow through global placement and stops on any of: an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
.PHONY: ci-flow
ci-flow: $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

# Timing at the slow corner in the functional mode, utilization, static IR
# drop and a layout picture of the placed design
.PHONY: place-report
place-report: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	QT_QPA_PLATFORM=offscreen LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_IMAGE=$(REPORTS)/place.png \
		openroad -no_init -exit $(CURDIR)/flow/layout_image.tcl

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# CI, sign-off and the project's own checks
include flow/ci.mk flow/own_checks.mk
