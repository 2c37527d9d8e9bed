# Hand-off views for chip integration

VIEWS := $(HANDOFF)/views
HANDOFF_WORK := $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_UNROUTED ?= 0
HANDOFF_SPEF_DIR ?=
HANDOFF_INPUTS := $(HANDOFF)/final.odb flow/scripts/handoff.tcl flow/config.mk $(SDC_FILES)
SLOW_VIEWS := $(addprefix $(VIEWS)/havre_esp,.lef .v _slow.lib _slow.spef _pins.txt)
FAST_VIEWS := $(addprefix $(VIEWS)/havre_esp,_fast.lib _fast.spef)
SDC_VIEWS := $(VIEWS)/havre_esp_func.sdc $(VIEWS)/havre_esp_shift.sdc
COPIED_VIEWS := $(VIEWS)/havre_esp.gds

.PHONY: handoff handoff-check
handoff: $(SLOW_VIEWS) $(FAST_VIEWS) $(SDC_VIEWS) $(COPIED_VIEWS)
	@missing=""; \
	for view in $^; do [ -s $$view ] || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing or empty:$$missing"; exit 1; fi
	@echo "handoff: views in $(VIEWS)"
	@ls -l $^

# Run one step's session, and remove its views if it fails or leaves one out
define run_handoff
	@mkdir -p $(VIEWS) $(HANDOFF_WORK)/$(1) $(LOGS)
	@rm -f $(2)
	@echo "make: hand-off step $(1)"
	QT_QPA_PLATFORM=offscreen HANDOFF_STEP=$(1) HANDOFF_DB=$(HANDOFF)/final.odb HANDOFF_VIEWS=$(VIEWS) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_UNROUTED=$(HANDOFF_UNROUTED) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff.tcl 2>&1 | tee $(LOGS)/9_handoff_$(1).log \
	  || { rm -f $(2); exit 1; }
	@for view in $(2); do \
	  [ -s $$view ] || { echo "handoff: step $(1) wrote no $$view"; rm -f $(2); exit 1; }; \
	done
endef

# Each corner's SPEF and model come from the sign-off run's extraction of that corner (HANDOFF_SPEF_DIR), and
# the step stops if it is missing. Only an unrouted database with HANDOFF_UNROUTED=1 takes placement estimates.
$(SLOW_VIEWS) &: $(HANDOFF_INPUTS) $(wildcard $(HANDOFF_SPEF_DIR)/slow_1p08V_125C.spef)
	$(call run_handoff,slow,$(SLOW_VIEWS))

$(FAST_VIEWS) &: $(HANDOFF_INPUTS) $(wildcard $(HANDOFF_SPEF_DIR)/fast_1p32V_m40C.spef)
	$(call run_handoff,fast,$(FAST_VIEWS))

# Each mode's SDC is written on the slow corner's parasitics, so that it names the same reference register as sign-off
$(VIEWS)/havre_esp_func.sdc: $(HANDOFF_INPUTS) $(VIEWS)/havre_esp_slow.spef
	$(call run_handoff,func,$@)

$(VIEWS)/havre_esp_shift.sdc: $(HANDOFF_INPUTS) $(VIEWS)/havre_esp_slow.spef
	$(call run_handoff,shift,$@)

$(VIEWS)/havre_esp.gds: $(HANDOFF)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Read every view in fresh sessions as the chip would
HANDOFF_CHECK_WORK := $(FLOW_BUILD)/handoff_check
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_WORK) $(LOGS)
	$(PYTHON_EXE) scripts/handoff_check.py --views $(VIEWS) --work $(HANDOFF_CHECK_WORK) \
	  --threads $(HANDOFF_THREADS) --report $(HANDOFF_CHECK_WORK)/handoff_check.rpt 2>&1 | tee $(LOGS)/9_handoff_check.log
