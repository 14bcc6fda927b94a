# Angelfish-CROP

# Thread counts are pinned, because placement and routing results depend on
# them. Synthesis to placement run on 4, as in CI, the clock tree, global
# routing, ECO and final stages on 8, and detailed routing, which takes most
# of the run, on 12.
NUM_CORES = 4
BACKEND_CORES = 8
ROUTE_CORES = 12
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

BUILD = build/crop
RESULTS = $(BUILD)/results/asap7/crop/base

# ORFS runs in its own folder, with this design's settings and its database
# under build/.
ORFS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_RUN) DESIGN_CONFIG=$(CURDIR)/flow/config.mk

# The clock tree, routing and final stages each add their settings in a file
# of their own on top of config.mk, so that a change there reruns only the
# stages from that one on.
ORFS_BACKEND = $(ORFS_RUN) NUM_CORES=$(BACKEND_CORES)
ORFS_CTS = $(ORFS_BACKEND) DESIGN_CONFIG=$(CURDIR)/flow/cts.mk
ORFS_ROUTE = $(ORFS_BACKEND) DESIGN_CONFIG=$(CURDIR)/flow/route.mk
ORFS_FINAL = $(ORFS_BACKEND) DESIGN_CONFIG=$(CURDIR)/flow/final.mk

# Cells barred from every stage. The platform overwrites DONT_USE_CELLS, so it
# is passed on make's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Keep RVT for hold buffers after the clock tree, so that logic and port
# buffers stay LVT, or SLVT where repair needs it.
PLACE_DONT_USE = $(DONT_USE) *_ASAP7_75t_R

# Synthesis also leaves out scan flops, which are swapped in by odb, and
# SLVT, which enters only by repair.
SYNTH_DONT_USE = $(PLACE_DONT_USE) SDF* *_ASAP7_75t_SL

# From the clock tree on, RVT may also serve the hold buffers, and the hook
# bars it from setup repair. RVT logic stays out.
BACKEND_DONT_USE = $(DONT_USE) A*_ASAP7_75t_R C*_ASAP7_75t_R D*_ASAP7_75t_R \
  F*_ASAP7_75t_R H*_ASAP7_75t_R I*_ASAP7_75t_R M*_ASAP7_75t_R N*_ASAP7_75t_R \
  O*_ASAP7_75t_R S*_ASAP7_75t_R T*_ASAP7_75t_R X*_ASAP7_75t_R

RTL = $(wildcard rtl/*.sv)
SYNTH_INPUTS = $(RTL) flow/config.mk flow/macro_list.py constraints/crop_flow.sdc constraints/crop_func.sdc
FLOORPLAN_INPUTS = flow/floorplan_size.tcl flow/pin_placement.tcl flow/scan_swap.tcl \
  flow/macro_placement.tcl flow/pdn.tcl flow/parasitics.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/timing_report.tcl flow/global_place_post.tcl \
  flow/detail_place_post.tcl
CTS_INPUTS = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/corner_report.tcl flow/macro_hold_margin.tcl \
  constraints/crop_flow.sdc constraints/crop_func.sdc
ROUTE_INPUTS = flow/route.mk flow/global_route_pre.tcl flow/global_route_post.tcl flow/macro_hold_margin.tcl
FINAL_INPUTS = flow/final.mk flow/final_report_pre.tcl flow/final_report_post.tcl

# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over a kept build/ folder restarts only what differs.
define content_stamp
$(BUILD)/$(1).sha256: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))

FORCE:

.PHONY: all synth floorplan global-place place cts global-route route final bumps ci-flow \
  check-flow check-floorplan check-withdrawn-macro images clean

all: place

# Macro list
$(BUILD)/macros.mk: $(BUILD)/synth.sha256
	python3 flow/macro_list.py --platform $(PLATFORM_DIR) --output $@

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(BUILD)/synth.sha256 $(BUILD)/macros.mk
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

# Floorplan: size, pins, scan swap, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(BUILD)/floorplan.sha256
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

# Placement: global placement and stitching, then repair and legalization
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(BUILD)/place.sha256
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree: macros on the register tree, aclk matched to clk, then repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(BUILD)/cts.sha256
	$(ORFS_CTS) DONT_USE_CELLS="$(BACKEND_DONT_USE)" do-cts

# Routing: global routing and its repair, then detailed routing and fillers
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(BUILD)/route.sha256
	$(ORFS_ROUTE) DONT_USE_CELLS="$(BACKEND_DONT_USE)" do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final: extraction and reports at each corner, GDS and a picture, from the
# ECO's database. ASAP7 has no metal-fill rules, so the ECO's database takes
# the place of the density fill.
final: $(RESULTS)/6_final.gds $(BUILD)/crop_route.png

$(RESULTS)/6_final.gds: $(RESULTS)/5_eco.odb $(BUILD)/final.sha256
	$(FINISH_FROM_ECO)

$(BUILD)/crop_route.png: $(RESULTS)/6_final.gds flow/save_image.tcl
	$(ORFS_FINAL) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image_route \
	  CROP_IMAGE_ODB=$(CURDIR)/$(RESULTS)/6_final.odb CROP_IMAGE=$(CURDIR)/$@ CROP_IMAGE_ROUTED=1 \
	  CROP_IMAGE_RESOLUTION=0.2 run

# Bump feed points for sign-off, from the final grid
bumps: $(RESULTS)/6_final.gds
	CROP_ODB=$(RESULTS)/6_final.odb CROP_SOURCES=signoff/crop_bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# CI: the flow through global placement and its checks
ci-flow: check-flow check-floorplan

check-flow: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CROP_CHECK_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb run

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CROP_CHECK_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb run

# Show that a withdrawn macro stops synthesis, on a patched copy of the RTL.
FAULT = build/faults/withdrawn_macro

check-withdrawn-macro: $(BUILD)/macros.mk
	rm -rf $(FAULT) && mkdir -p $(FAULT)
	cp -r rtl $(FAULT)/rtl
	patch -d $(FAULT) -p1 < tests/faults/withdrawn_macro.patch
	cp $(BUILD)/macros.mk $(FAULT)/macros.mk
	if $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(FAULT) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	  CROP_RTL_DIR=$(CURDIR)/$(FAULT)/rtl YOSYS_FLAGS= \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize > $(FAULT)/synth.log 2>&1; then \
	  echo "check-withdrawn-macro: FAIL, synthesis accepted fakeram_256x128"; exit 1; fi
	grep -A2 "error: unknown module .fakeram_256x128" $(FAULT)/synth.log
	@echo "check-withdrawn-macro: PASS, synthesis stopped on fakeram_256x128 (log in $(FAULT)/synth.log)"

# Layout picture of the placed design
images: $(RESULTS)/3_place.odb
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image \
	  CROP_IMAGE_ODB=$(CURDIR)/$(RESULTS)/3_place.odb CROP_IMAGE=$(CURDIR)/$(BUILD)/crop_place.png run

clean:
	rm -rf $(BUILD)

# Protocol models, outside CI
include model/murphi/model.mk

# Sign-off groups that need only the sources
SIGNOFF = signoff run signoff/crop.toml

.PHONY: ci bench mutants model-check xprop early

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only coverage,mutants --out build/signoff/mutants

model-check:
	python3 model/check_model.py

xprop:
	scripts/xprop_check.sh

# Constraints and taps on the globally placed database
early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb

# The README's test command
# The function checks and the flow run side by side. Of release 1.0's frozen
# sources, CI checks that they are unchanged and that the check stops on a
# changed constraint, runs their bench, and builds
# the flow through global placement; coverage and mutants run on the patched
# copy of release 1.1, which holds every 1.0 module.
CI_LOG = build/ci

.PHONY: ci-function ci-layout

ci:
	@mkdir -p $(CI_LOG) && rm -f $(CI_LOG)/function.status
	@echo "ci: function checks in the background, log in $(CI_LOG)/function.log"
	@( $(MAKE) --no-print-directory ci-function > $(CI_LOG)/function.log 2>&1; echo $$? > $(CI_LOG)/function.status ) &
	@layout=0; $(MAKE) --no-print-directory ci-layout || layout=1; \
	while [ ! -f $(CI_LOG)/function.status ]; do sleep 5; done; \
	function=$$(cat $(CI_LOG)/function.status); rm -f $(CI_LOG)/function.status; \
	cat $(CI_LOG)/function.log; \
	if [ "$$layout" != 0 ] || [ "$$function" != 0 ]; then \
	  echo "ci: FAIL (flow $$layout, function checks $$function)"; exit 1; fi; \
	echo "ci: PASS"

ci-function: check-frozen check-frozen-fault model-check xprop bench eco1-function

ci-layout: ci-flow early

# Project checks beside the sign-off command
include scripts/own_checks.mk
include scripts/views.mk
include scripts/eco.mk
include scripts/correlate.mk
include scripts/eco1.mk

# Every stage to GDS, the sign-off command on it, with its figures written to
# runs/signoff.csv, and the project's own checks, then the same for release
# 1.1's ECO on that database
.PHONY: signoff
signoff: final
	$(SIGNOFF) --record
	$(MAKE) own-checks DATABASE=$(RESULTS)/6_final.odb
	$(MAKE) eco1-signoff
