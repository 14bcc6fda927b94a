# Hand-off views for chip integration

VIEWS = $(BUILD)/views

# The final database that the views come from
VIEW_RESULTS = $(RESULTS)
VIEW_FILES = $(addprefix $(VIEWS)/crop,.gds .lef _slow.lib _fast.lib .v .spef .sdc _shift.sdc)
VIEW_INPUTS = $(VIEW_RESULTS)/6_final.gds flow/views.tcl constraints/crop_func.sdc
VIEW_DATABASE = CROP_VIEWS_ODB=$(CURDIR)/$(VIEW_RESULTS)/6_final.odb \
  CROP_VIEWS_SPEF=$(CURDIR)/$(VIEW_RESULTS)/6_final.spef \
  CROP_VIEWS_DIR=$(CURDIR)/$(VIEWS)
VIEW_SESSION = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl $(VIEW_DATABASE)
VIEW_SDC_SESSION = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl $(VIEW_DATABASE)

.PHONY: views check-views

views: $(VIEW_FILES)
	python3 scripts/check_views.py $(VIEWS)

check-views:
	python3 scripts/check_views.py $(VIEWS)

# Layout, netlist and parasitics as the final stage wrote them
$(VIEWS)/crop.gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/crop.v: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.v $@

$(VIEWS)/crop.spef: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.spef $@

# Functional and scan shift constraints, each read in a session on the final
# database and written back with every port delay resolved, so that they need
# nothing outside the hand-off
$(VIEWS)/crop.sdc: $(VIEW_RESULTS)/6_final.gds flow/views_sdc.tcl constraints/crop_func.sdc
	rm -f $@
	$(VIEW_SDC_SESSION) CROP_VIEWS_MODE=func RUN_LOG_NAME_STEM=views_sdc_func run

$(VIEWS)/crop_shift.sdc: $(VIEW_RESULTS)/6_final.gds flow/views_sdc.tcl constraints/crop_shift.sdc
	rm -f $@
	$(VIEW_SDC_SESSION) CROP_VIEWS_MODE=shift RUN_LOG_NAME_STEM=views_sdc_shift run

# Timing models, each corner in a session of its own. The slow session also
# writes the abstract.
$(VIEWS)/crop_slow.lib $(VIEWS)/crop.lef &: $(VIEW_INPUTS)
	rm -f $(VIEWS)/crop_slow.lib $(VIEWS)/crop.lef
	$(VIEW_SESSION) CROP_VIEWS_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(VIEWS)/crop_fast.lib: $(VIEW_INPUTS)
	rm -f $@
	$(VIEW_SESSION) CROP_VIEWS_CORNER=fast RUN_LOG_NAME_STEM=views_fast run

# Show that the check stops on an abstract without quad_data[0], on a copy of
# the views.
VIEWS_FAULT = build/faults/views

.PHONY: check-views-fault

check-views-fault: $(VIEW_FILES)
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	cp $(VIEW_FILES) $(VIEWS_FAULT)
	sed -i '/^  PIN quad_data\[0\]$$/,/^  END quad_data\[0\]$$/d' $(VIEWS_FAULT)/crop.lef
	if python3 scripts/check_views.py $(VIEWS_FAULT) > $(VIEWS_FAULT)/check.log; then \
	  echo "check-views-fault: FAIL, the check accepted a LEF without quad_data[0]"; exit 1; fi
	grep "lacks pin quad_data\[0\]" $(VIEWS_FAULT)/check.log
	@echo "check-views-fault: PASS, the check stopped on the missing pin (log in $(VIEWS_FAULT)/check.log)"

# Show that the check stops on constraint views copied from the committed
# constraints, which source the sign-off installation and count their port
# delays through its procedure, on a copy of the views.
.PHONY: check-sdc-fault

check-sdc-fault: $(VIEW_FILES)
	rm -rf $(VIEWS_FAULT)/sdc && mkdir -p $(VIEWS_FAULT)/sdc
	cp $(VIEW_FILES) $(VIEWS_FAULT)/sdc
	cp constraints/crop_func.sdc $(VIEWS_FAULT)/sdc/crop.sdc
	cp constraints/crop_shift.sdc $(VIEWS_FAULT)/sdc/crop_shift.sdc
	if python3 scripts/check_views.py $(VIEWS_FAULT)/sdc > $(VIEWS_FAULT)/sdc/check.log; then \
	  echo "check-sdc-fault: FAIL, the check accepted the committed constraints as views"; exit 1; fi
	grep "crop.sdc line [0-9]* sources /opt/signoff/sdc.tcl, a file outside the hand-off" $(VIEWS_FAULT)/sdc/check.log
	grep "crop_shift.sdc line [0-9]* sources /opt/signoff/sdc.tcl, a file outside the hand-off" $(VIEWS_FAULT)/sdc/check.log
	grep -m1 'crop.sdc line [0-9]*: invalid command name "at_mean_arrival"' $(VIEWS_FAULT)/sdc/check.log
	@echo "check-sdc-fault: PASS, the check stopped on the source line and the unknown command (log in $(VIEWS_FAULT)/sdc/check.log)"

# Show that the check stops on an abstract with two south pins swapped and on a
# timing model with one setup arc too slow for its budget, each on a copy of
# the views.
.PHONY: check-pin-order-fault check-budget-fault

check-pin-order-fault: $(VIEW_FILES)
	rm -rf $(VIEWS_FAULT)/pin_order && mkdir -p $(VIEWS_FAULT)/pin_order
	cp $(VIEW_FILES) $(VIEWS_FAULT)/pin_order
	sed -i -e 's/^\(  PIN\|  END\) load_data\[0\]$$/\1 load_data_swapped/' \
	  -e 's/^\(  PIN\|  END\) load_data\[1\]$$/\1 load_data[0]/' \
	  -e 's/^\(  PIN\|  END\) load_data_swapped$$/\1 load_data[1]/' $(VIEWS_FAULT)/pin_order/crop.lef
	if python3 scripts/check_views.py $(VIEWS_FAULT)/pin_order > $(VIEWS_FAULT)/pin_order/check.log; then \
	  echo "check-pin-order-fault: FAIL, the check accepted load_data[0] and load_data[1] swapped"; exit 1; fi
	grep "south pin load_data\[1\] .* out of the crossbar's order" $(VIEWS_FAULT)/pin_order/check.log
	@echo "check-pin-order-fault: PASS, the check stopped on the swapped pins (log in $(VIEWS_FAULT)/pin_order/check.log)"

check-budget-fault: $(VIEW_FILES)
	rm -rf $(VIEWS_FAULT)/budget && mkdir -p $(VIEWS_FAULT)/budget
	cp $(VIEW_FILES) $(VIEWS_FAULT)/budget
	sed -i '/^    pin("quad_valid") {$$/,/^    }$$/{/setup_rising/,/fall_constraint/s/values("[-0-9.]*")/values("3000.0")/}' \
	  $(VIEWS_FAULT)/budget/crop_slow.lib
	if python3 scripts/check_views.py $(VIEWS_FAULT)/budget > $(VIEWS_FAULT)/budget/check.log; then \
	  echo "check-budget-fault: FAIL, the check accepted a 3000 ps setup arc at quad_valid"; exit 1; fi
	grep "crop_slow.lib setup over the port budget .*quad_valid setup 3000.0" $(VIEWS_FAULT)/budget/check.log
	@echo "check-budget-fault: PASS, the check stopped on the slow arc (log in $(VIEWS_FAULT)/budget/check.log)"

# Timing at the fragment-store macros, each corner in a session of its own, on
# the latest database or DATABASE=path, with SPEF=path for its parasitics
SPEF ?=
macro_database = $(or $(DATABASE),$(latest_database))
macro_spef = $(or $(SPEF),$(if $(filter %/6_final.odb,$(macro_database)),$(RESULTS)/6_final.spef))

.PHONY: macro-timing

macro-timing:
	@mkdir -p $(OWN_CHECKS)
	@test -n "$(macro_database)" || { echo "macro-timing: FAIL, no placed database"; exit 1; }
	$(ORFS) LOG_DIR=$(CURDIR)/$(OWN_CHECKS) RUN_SCRIPT=$(CURDIR)/scripts/macro_timing.tcl \
	  RUN_LOG_NAME_STEM=macro_timing CROP_CHECK_ODB=$(abspath $(macro_database)) \
	  $(if $(macro_spef),CROP_CHECK_SPEF=$(abspath $(macro_spef))) run
