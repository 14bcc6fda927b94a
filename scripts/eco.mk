# Routed-database ECO

ECO_INPUTS = flow/eco.tcl scripts/compare_wires.tcl
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

.PHONY: eco

# ECO: extraction in a session of its own, then Vt swaps (faster for setup at
# SS, slower for hold), and buffers with an incremental route where swaps
# fall short. The margins can be set with CROP_ECO_SETUP_MARGIN and
# CROP_ECO_HOLD_MARGIN (ps), CROP_ECO_SLEW_MARGIN and CROP_ECO_CAP_MARGIN
# (percent of the limit).
eco: $(RESULTS)/5_eco.odb

$(RESULTS)/5_eco.odb: $(RESULTS)/5_route.odb $(BUILD)/eco.sha256
	$(ORFS_FINAL) DONT_USE_CELLS="$(BACKEND_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  CROP_ECO_STEP=extract RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS_FINAL) DONT_USE_CELLS="$(BACKEND_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  CROP_ECO_STEP=repair RUN_LOG_NAME_STEM=5_4_eco run

# Final from the ECO's database. It takes the place of the density-fill
# step's copy of the routed database, and the rest of ORFS's finish follows:
#   $(RESULTS)/6_final.gds: $(RESULTS)/5_eco.odb $(BUILD)/final.sha256
#   	$(FINISH_FROM_ECO)
define FINISH_FROM_ECO
cp $(RESULTS)/5_eco.odb $(RESULTS)/6_1_fill.odb
cp $(RESULTS)/5_eco.sdc $(RESULTS)/6_1_fill.sdc
$(ORFS_FINAL) DONT_USE_CELLS="$(BACKEND_DONT_USE)" do-6_final.sdc do-6_report do-gds
endef
