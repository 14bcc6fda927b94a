# Murphi models of the fragment store access rules

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= $(abspath $(MURPHI_DIR)/../../build/murphi)
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

.PHONY: model model-messages model-pipeline model-variants

model: model-messages model-pipeline model-variants

# translate and compile $(MURPHI_BUILD)/$(1).m
define murphi_build
	@echo "murphi: translating $(1)"
	$(RUMUR) --quiet --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	@echo "murphi: compiling $(1)"
	$(MURPHI_CC) -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

# run model $(1) and require a clean finish within the time limit
define murphi_pass
	@mkdir -p $(MURPHI_BUILD)
	cp $(MURPHI_DIR)/$(1).m $(MURPHI_BUILD)/$(1).m
	$(call murphi_build,$(1))
	@echo "murphi: running $(1), limit $(MURPHI_TIMEOUT) s"
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MURPHI_BUILD)/$(1).log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "murphi: $(1) FAILED, no result within $(MURPHI_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$(1).log; then \
	  grep -A2 -E "error trace for|liveness property|deadlock" $(MURPHI_BUILD)/$(1).log | head -20; \
	  echo "murphi: $(1) FAILED, see $(MURPHI_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "murphi: $(1) passed"
endef

# derive variant $(1) of model $(2) with sed expression $(3) and require the
# error text $(4)
define murphi_fail
	@mkdir -p $(MURPHI_BUILD)
	sed -e '$(3)' $(MURPHI_DIR)/$(2).m > $(MURPHI_BUILD)/$(1).m
	@if cmp -s $(MURPHI_DIR)/$(2).m $(MURPHI_BUILD)/$(1).m; then \
	  echo "murphi: $(1) FAILED, the edit did not apply"; exit 1; \
	fi
	$(call murphi_build,$(1))
	@echo 'murphi: running $(1), expecting: $(4)'
	@status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(MURPHI_BUILD)/$(1).log; then \
	  echo "murphi: $(1) FAILED, expected error not reported (exit $$status)"; exit 1; \
	fi; \
	echo "murphi: $(1) reports the expected error"
endef

model-messages:
	$(call murphi_pass,crop_messages)

model-pipeline:
	$(call murphi_pass,crop_pipeline)

# Each variant breaks one rule and must be caught, so that a passing run
# above means the checks can fire.
model-variants:
	$(call murphi_fail,messages_ready_lag,crop_messages,s/READY_FROM_NEXT_PHASE : true/READY_FROM_NEXT_PHASE : false/,quad port takes a quad outside BLEND)
	$(call murphi_fail,messages_ready_lag_flush,crop_messages,s/READY_FROM_NEXT_PHASE : true/READY_FROM_NEXT_PHASE : false/;s/STRICT_QUAD_PORT : true/STRICT_QUAD_PORT : false/,flush reads only a drained pipeline)
	$(call murphi_fail,messages_no_hazard,crop_messages,s/ & !hazard(input_register.address)//,quad reads a word that misses an earlier quad)
	$(call murphi_fail,messages_no_drain_issue,crop_messages,s/(phase = BLEND | phase = FLUSH)/phase = BLEND/,the unit returns to IDLE" violated)
	$(call murphi_fail,pipeline_no_heavy_hold,crop_pipeline,s/HEAVY_HOLD : true/HEAVY_HOLD : false/,lane pass double-booked)
	$(call murphi_fail,pipeline_no_hazard,crop_pipeline,s/HAZARD_STALL : true/HAZARD_STALL : false/,read of an address whose previous write is pending)
	$(call murphi_fail,pipeline_small_scoreboard,crop_pipeline,s/SCOREBOARD_SIZE : 4;/SCOREBOARD_SIZE : 3;/,scoreboard overflow)
	$(call murphi_fail,pipeline_one_bank,crop_pipeline,s/next_bank := 1 - next_bank;//,assembly bank reused before its merge)
