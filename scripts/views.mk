# Hand-off views for chip integration

VIEWS = $(BUILD)/views
VIEW_FILES = $(addprefix $(VIEWS)/crop,.gds .lef _slow.lib _fast.lib .v .spef .sdc)
VIEW_INPUTS = $(RESULTS)/6_final.gds flow/views.tcl constraints/crop_func.sdc
VIEW_SESSION = $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
  CROP_VIEWS_ODB=$(CURDIR)/$(RESULTS)/6_final.odb \
  CROP_VIEWS_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef \
  CROP_VIEWS_DIR=$(CURDIR)/$(VIEWS)

.PHONY: views check-views

views: $(VIEW_FILES)
	python3 scripts/check_views.py $(VIEWS)

check-views:
	python3 scripts/check_views.py $(VIEWS)

# Layout, netlist and parasitics as the final stage wrote them
$(VIEWS)/crop.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/crop.v: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/crop.spef: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.spef $@

# Functional constraints as committed
$(VIEWS)/crop.sdc: constraints/crop_func.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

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
