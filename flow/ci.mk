# Continuous integration and the full sign-off run

CI_WORK ?= $(CURDIR)/build/ci
SIGNOFF_JOBS ?= 4
GLOBAL_PLACE_ODB = $(RESULTS)/3_3_place_gp.odb

# The sign-off groups that need only the sources, beside the flow through
# global placement. The early sign-off run and the floorplan check read the
# globally placed database, whose scan chains are already stitched.
.PHONY: ci ci-signoff ci-place
ci:
	scripts/message_numbers flow/*.tcl flow/diag/*.tcl
	$(MAKE) -j2 ci-signoff ci-place

ci-signoff:
	signoff run signoff/lulo_sce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_WORK)/signoff

ci-place: ci-flow
	signoff run signoff/lulo_sce.toml --early $(GLOBAL_PLACE_ODB) -j $(SIGNOFF_JOBS) --out $(CI_WORK)/early
	scripts/check_floorplan $(GLOBAL_PLACE_ODB) flow/config.mk

# Everything from a clean checkout to GDS, then the sign-off command and the
# project's own checks. Both always run, so that one pass lists every miss.
.PHONY: signoff
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run signoff/lulo_sce.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
