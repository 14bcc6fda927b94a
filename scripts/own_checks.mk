# Project checks beside signoff

OWN_CHECKS = build/own_checks

# The latest database, or DATABASE=path (a netlist too, for scan-sim)
DATABASE ?=
latest_database = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
tree_database = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))

.PHONY: own-checks scan-sim clock-report vt-share

scan-sim:
	@mkdir -p $(OWN_CHECKS)
	scripts/scan_shift_sim.sh $(or $(DATABASE),$(latest_database)) $(OWN_CHECKS)/scan_sim

# The clock report needs a built tree.
clock-report:
	@mkdir -p $(OWN_CHECKS)
	@test -n "$(or $(DATABASE),$(tree_database))" || { echo "clock-report: FAIL, no database after the clock tree"; exit 1; }
	$(ORFS) LOG_DIR=$(CURDIR)/$(OWN_CHECKS) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report CROP_CHECK_ODB=$(abspath $(or $(DATABASE),$(tree_database))) run

vt-share:
	@mkdir -p $(OWN_CHECKS)
	$(ORFS) LOG_DIR=$(CURDIR)/$(OWN_CHECKS) RUN_SCRIPT=$(CURDIR)/scripts/vt_share.tcl \
	  RUN_LOG_NAME_STEM=vt_share CROP_CHECK_ODB=$(abspath $(or $(DATABASE),$(latest_database))) run

# Run every check, and fail at the end if any failed.
own-checks:
	@failed=""; \
	for check in scan-sim clock-report vt-share; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	scripts/xprop_check.sh || failed="$$failed xprop"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
