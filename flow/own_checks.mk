# The project's own sign-off checks on the final database and netlist

OWN_CHECK_LOGS ?= $(CURDIR)/build/own_checks
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF = $(wildcard $(RESULTS)/6_final.spef)
SCAN_CHAINS = $(RESULTS)/scan_chains.txt

# Every check runs even after one has failed, so that one run gives every
# result. Each writes its log to $(OWN_CHECK_LOGS)/NAME.log.
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECK_LOGS)
	@failed=""; \
	check() { \
		name=$$1; shift; \
		if "$$@" > $(OWN_CHECK_LOGS)/$$name.log 2>&1; then \
			echo "PASS $$name"; \
		else \
			echo "FAIL $$name, see $(OWN_CHECK_LOGS)/$$name.log"; \
			failed="$$failed $$name"; \
		fi; \
	}; \
	check scan_shift_sim scripts/scan_shift_sim $(FINAL_NETLIST) $(SCAN_CHAINS) $(OWN_CHECK_LOGS)/scan_shift_sim; \
	check four_state_rtl scripts/four_state_sim -work $(OWN_CHECK_LOGS)/four_state_rtl; \
	check four_state_netlist scripts/four_state_sim -work $(OWN_CHECK_LOGS)/four_state_netlist $(FINAL_NETLIST); \
	check check_floorplan scripts/check_floorplan $(FINAL_ODB) flow/config.mk; \
	check vt_mix scripts/vt_mix $(FINAL_ODB); \
	check m7_bands scripts/m7_bands $(FINAL_ODB); \
	check clock_report scripts/clock_report $(FINAL_ODB) $(FINAL_SPEF); \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
