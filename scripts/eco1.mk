# Release 1.1: reserved pointer bits, as a functional ECO on 1.0's database

ECO1 = build/eco1
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_RESULTS = $(BUILD)/results/asap7/crop/eco1
ECO1_SOURCES = $(RTL) $(wildcard tb/*.sv tb/models/*.v model/*.py) tests/gen_cases.py

$(eval $(call content_stamp,eco1_sources,$(ECO1_SOURCES) $(ECO1_PATCHES)))

.PHONY: eco1-sources eco1-synth eco1-model-check

# Patched copy of the sources, with its cases
# Only the generator is copied from tests/, so that the patched testbench can
# never read one of 1.0's cases.
eco1-sources: $(ECO1)/sources.done

$(ECO1)/sources.done: $(BUILD)/eco1_sources.sha256
	rm -rf $(ECO1) && mkdir -p $(ECO1)/tests/cases
	cp -r rtl tb model $(ECO1)/
	cp tests/gen_cases.py $(ECO1)/tests/
	for file in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$file"; \
	  patch --no-backup-if-mismatch -d $(ECO1) -p1 < $$file || exit 1; \
	done
	python3 $(ECO1)/tests/gen_cases.py --out $(ECO1)/tests/cases
	touch $@

eco1-model-check: $(ECO1)/sources.done
	python3 $(ECO1)/model/check_model.py

# Synthesis of the patched RTL, with 1.0's settings
ORFS_ECO1 = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_VARIANT=eco1

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# It reruns only when the patched RTL's content changes.
$(BUILD)/eco1_rtl.sha256: $(ECO1)/sources.done
	@sha256sum $(ECO1)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1_rtl: inputs changed"; fi

$(ECO1_RESULTS)/1_2_yosys.v: $(BUILD)/eco1_rtl.sha256 $(BUILD)/synth.sha256 $(BUILD)/macros.mk
	$(ORFS_ECO1) NUM_CORES=$(NUM_CORES) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  CROP_RTL_DIR=$(CURDIR)/$(ECO1)/rtl DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys

# Points of the patch in 1.0's netlist, checked against the patched synthesis
ECO1_BASE = $(RESULTS)
ECO1_SESSION = $(ORFS_ECO1) DESIGN_CONFIG=$(CURDIR)/flow/final.mk DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
  RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl CROP_ECO1_BASE=$(CURDIR)/$(ECO1_BASE)

$(eval $(call content_stamp,eco1_layout,flow/eco1_points.py flow/eco1.tcl flow/eco1_report.tcl))

.PHONY: eco1 eco1-report

$(ECO1_RESULTS)/eco1_points.tcl: $(ECO1_BASE)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v $(BUILD)/eco1_layout.sha256
	python3 flow/eco1_points.py --netlist $(ECO1_BASE)/6_final.v --synth $(ECO1_RESULTS)/1_2_yosys.v \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --out $@

# The new cells and their wires. 1.0's files are only read.
$(ECO1_RESULTS)/eco1_edit.def: $(ECO1_RESULTS)/eco1_points.tcl
	$(ECO1_SESSION) NUM_CORES=$(BACKEND_CORES) CROP_ECO1_STEP=edit CROP_ECO1_POINTS=$(CURDIR)/$< \
	  RUN_LOG_NAME_STEM=6_0_eco1_edit run

# Route the changed nets, check the result in a session of its own, and route
# again around what the check found, up to ECO1_ROUTES times. The router's
# check takes most of the machine's memory, so nothing else runs beside it.
ECO1_ROUTES = 6

$(ECO1_RESULTS)/eco1_route.odb: $(ECO1_RESULTS)/eco1_edit.def
	rm -f $(ECO1_RESULTS)/eco1_route_*.* $(ECO1_RESULTS)/eco1_reroute_*.txt $(ECO1_RESULTS)/eco1_check_*.count \
	  $(ECO1_RESULTS)/eco1_obstructions.txt
	@for attempt in $$(seq 1 $(ECO1_ROUTES)); do \
	  $(ECO1_SESSION) NUM_CORES=$(BACKEND_CORES) CROP_ECO1_STEP=route CROP_ECO1_ATTEMPT=$$attempt \
	    RUN_LOG_NAME_STEM=6_0_eco1_route_$$attempt run || exit 1; \
	  $(ECO1_SESSION) NUM_CORES=$(BACKEND_CORES) CROP_ECO1_STEP=check CROP_ECO1_ATTEMPT=$$attempt \
	    RUN_LOG_NAME_STEM=6_0_eco1_check_$$attempt run || exit 1; \
	  count=$$(cat $(ECO1_RESULTS)/eco1_check_$$attempt.count); \
	  echo "eco1: route $$attempt, $$count markers between a changed net and another net"; \
	  if [ "$$count" = 0 ]; then cp $(ECO1_RESULTS)/eco1_route_$$attempt.odb $@; exit 0; fi; \
	done; \
	echo "eco1: FAIL, markers left after $(ECO1_ROUTES) routes"; exit 1

# Final: extraction, reports and GDS in the ECO's own variant, and a picture
eco1: $(ECO1_RESULTS)/6_final.gds $(BUILD)/crop_eco1_route.png

$(BUILD)/crop_eco1_route.png: $(ECO1_RESULTS)/6_final.gds flow/save_image.tcl
	$(ORFS_ECO1) NUM_CORES=$(BACKEND_CORES) DESIGN_CONFIG=$(CURDIR)/flow/final.mk \
	  RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_route \
	  CROP_IMAGE_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb CROP_IMAGE=$(CURDIR)/$@ CROP_IMAGE_ROUTED=1 \
	  CROP_IMAGE_RESOLUTION=0.2 run

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/eco1_route.odb
	cp $< $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) NUM_CORES=$(BACKEND_CORES) DESIGN_CONFIG=$(CURDIR)/flow/final.mk \
	  DONT_USE_CELLS="$(BACKEND_DONT_USE)" do-6_report do-gds

# Checks of the ECO's layout: the wires of every other net, the router's own
# check against 1.0's, and the timing of the changed paths before and after
ECO1_CHECKS = $(BUILD)/eco1_checks
ECO1_REPORT = $(ORFS_ECO1) NUM_CORES=$(BACKEND_CORES) DESIGN_CONFIG=$(CURDIR)/flow/final.mk \
  RUN_SCRIPT=$(CURDIR)/flow/eco1_report.tcl LOG_DIR=$(CURDIR)/$(ECO1_CHECKS) \
  CROP_ECO1_NETS=$(CURDIR)/$(ECO1_RESULTS)/eco1_nets.txt

eco1-report: $(ECO1_CHECKS)/report.done

$(ECO1_CHECKS)/report.done: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_CHECKS)
	CROP_WIRES_BEFORE=$(ECO1_BASE)/6_final.odb CROP_WIRES_AFTER=$(ECO1_RESULTS)/6_final.odb \
	  CROP_WIRES_EXCEPT=$(ECO1_RESULTS)/eco1_nets.txt \
	  openroad -no_init -no_splash -exit scripts/compare_wires.tcl > $(ECO1_CHECKS)/compare_wires.log 2>&1 \
	  || { tail -5 $(ECO1_CHECKS)/compare_wires.log; exit 1; }
	tail -3 $(ECO1_CHECKS)/compare_wires.log
	$(ECO1_REPORT) CROP_ECO1_LABEL=1.0 CROP_ECO1_ODB=$(CURDIR)/$(ECO1_BASE)/6_final.odb \
	  CROP_ECO1_SDC=$(CURDIR)/$(ECO1_BASE)/6_final.sdc CROP_ECO1_SPEF=$(CURDIR)/$(ECO1_BASE)/6_final.spef \
	  CROP_ECO1_OUT=$(CURDIR)/$(ECO1_CHECKS)/timing_1.0.txt RUN_LOG_NAME_STEM=timing_1.0 run
	$(ECO1_REPORT) CROP_ECO1_LABEL=1.1 CROP_ECO1_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb \
	  CROP_ECO1_SDC=$(CURDIR)/$(ECO1_RESULTS)/6_final.sdc CROP_ECO1_SPEF=$(CURDIR)/$(ECO1_RESULTS)/6_final.spef \
	  CROP_ECO1_OUT=$(CURDIR)/$(ECO1_CHECKS)/timing_1.1.txt RUN_LOG_NAME_STEM=timing_1.1 run
	touch $@

# The router's check must find no more markers than on 1.0's database
ECO1_MARKERS = $(ECO1_SESSION) CROP_ECO1_STEP=markers LOG_DIR=$(CURDIR)/$(ECO1_CHECKS)

eco1-markers: $(ECO1_CHECKS)/markers_1.0.rpt.count $(ECO1_CHECKS)/markers_1.1.rpt.count
	@before=$$(cat $(ECO1_CHECKS)/markers_1.0.rpt.count); after=$$(cat $(ECO1_CHECKS)/markers_1.1.rpt.count); \
	between=$$(cat $(ECO1_CHECKS)/markers_1.1.rpt.between); \
	if [ "$$between" -gt 0 ]; then echo "eco1-markers: FAIL, $$between markers between an ECO net and another net"; exit 1; fi; \
	echo "eco1-markers: PASS, none between an ECO net and another net; $$after markers in all, $$before on 1.0"

$(ECO1_CHECKS)/markers_1.0.rpt.count: $(ECO1_BASE)/6_final.gds
	@mkdir -p $(ECO1_CHECKS)
	$(ECO1_MARKERS) NUM_CORES=$(BACKEND_CORES) CROP_ECO1_ODB=$(CURDIR)/$(ECO1_BASE)/6_final.odb \
	  CROP_ECO1_OUT=$(CURDIR)/$(ECO1_CHECKS)/markers_1.0.rpt RUN_LOG_NAME_STEM=markers_1.0 run

$(ECO1_CHECKS)/markers_1.1.rpt.count: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_CHECKS)
	$(ECO1_MARKERS) NUM_CORES=$(BACKEND_CORES) CROP_ECO1_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb \
	  CROP_ECO1_OUT=$(CURDIR)/$(ECO1_CHECKS)/markers_1.1.rpt RUN_LOG_NAME_STEM=markers_1.1 run

# Sign-off of the ECO, with its figures written to runs/signoff.csv, and the
# project's own checks on its database and patched RTL
SIGNOFF_ECO1 = signoff run signoff/crop_eco1.toml

.PHONY: eco1-signoff eco1-own-checks eco1-function

eco1-signoff: eco1 eco1-report
	$(SIGNOFF_ECO1) --record
	$(MAKE) eco1-own-checks
	$(MAKE) eco1-markers

eco1-own-checks: $(ECO1_RESULTS)/6_final.gds
	@failed=""; \
	for check in scan-sim clock-report vt-share; do \
	  $(MAKE) --no-print-directory $$check DATABASE=$(ECO1_RESULTS)/6_final.odb \
	    OWN_CHECKS=build/own_checks/eco1 || failed="$$failed $$check"; \
	done; \
	scripts/xprop_check.sh $(CURDIR)/$(ECO1)/rtl || failed="$$failed xprop"; \
	if [ -n "$$failed" ]; then echo "eco1-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco1-own-checks: PASS"

# CI: the patched sources' model, bench, coverage and mutants
eco1-function: eco1-model-check
	$(SIGNOFF_ECO1) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_function

# Hand-off views of 1.1 from the ECO's database, beside 1.0's. Every pin of
# the abstract must equal 1.0's.
ECO1_VIEWS = $(BUILD)/views_1.1

.PHONY: eco1-views

ifndef CROP_VIEWS_ONLY
views: eco1-views
endif

eco1-views: $(ECO1_RESULTS)/6_final.gds $(VIEWS)/crop.lef
	$(MAKE) --no-print-directory views CROP_VIEWS_ONLY=1 VIEW_RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) \
	  LOG_DIR=$(CURDIR)/$(ECO1_VIEWS)/logs
	python3 scripts/compare_lef_pins.py $(VIEWS)/crop.lef $(ECO1_VIEWS)/crop.lef

# 1.0's sources stay as released, so that make rebuilds its database and its
# sign-off reads what it read. The manifest holds every file of 1.0 that its
# stages, own checks and sign-off read, except those that both releases share
# and 1.1 changed: the Makefile, and the view writer and its check, which
# build and check the views of both releases.
RELEASE_1_0 = da95498
FROZEN_MANIFEST = eco/frozen_1.0.sha256
FROZEN_PATHS = rtl tb model tests flow constraints scripts design.json \
  signoff/crop.toml signoff/crop.limits.toml signoff/crop_bumps.toml signoff/pending
FROZEN_SHARED = Makefile scripts/views.mk scripts/check_views.py
FROZEN_ROOT = .

.PHONY: check-frozen frozen-manifest check-frozen-fault

check-frozen:
	@grep -v '^#' $(abspath $(FROZEN_MANIFEST)) | (cd $(FROZEN_ROOT) && sha256sum --check --quiet --strict) \
	  || { echo "check-frozen: FAIL, a source of release 1.0 changed"; exit 1; }
	@echo "check-frozen: PASS, $$(grep -vc '^#' $(FROZEN_MANIFEST)) sources of release 1.0 unchanged"

frozen-manifest:
	{ echo "# Release 1.0's sources, byte for byte, at $(RELEASE_1_0): $(FROZEN_PATHS)"; \
	  echo "# Left out, because both releases share them and 1.1 changed them: $(FROZEN_SHARED)"; \
	  echo "# Written by: make frozen-manifest"; \
	  git ls-tree -r --name-only $(RELEASE_1_0) $(FROZEN_PATHS) | grep -vxF $(addprefix -e ,$(FROZEN_SHARED)) | \
	  while read -r file; do \
	    git show $(RELEASE_1_0):"$$file" | sha256sum | sed "s|-$$|$$file|"; \
	  done; } > $(FROZEN_MANIFEST)

# Show that the check stops on a copy of the sources with the clk period of
# the functional constraints changed from 1111 to 1250 ps.
FROZEN_FAULT = build/faults/frozen

check-frozen-fault:
	rm -rf $(FROZEN_FAULT) && mkdir -p $(FROZEN_FAULT)
	grep -v '^#' $(FROZEN_MANIFEST) | sed 's/^[0-9a-f]*  //' | xargs cp --parents -t $(FROZEN_FAULT)
	sed -i 's/^create_clock -name clk -period 1111 /create_clock -name clk -period 1250 /' \
	  $(FROZEN_FAULT)/constraints/crop_func.sdc
	grep -q 'period 1250 ' $(FROZEN_FAULT)/constraints/crop_func.sdc
	if $(MAKE) --no-print-directory check-frozen FROZEN_ROOT=$(FROZEN_FAULT) > $(FROZEN_FAULT)/check.log 2>&1; then \
	  cat $(FROZEN_FAULT)/check.log; \
	  echo "check-frozen-fault: FAIL, the check accepted a changed clk period"; exit 1; fi
	grep "^constraints/crop_func.sdc: FAILED" $(FROZEN_FAULT)/check.log
	@echo "check-frozen-fault: PASS, the check stopped on the changed constraint (log in $(FROZEN_FAULT)/check.log)"
