# Hand-off views for chip integration

VIEWS := $(HANDOFF)/views
HANDOFF_WORK := $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_UNROUTED ?= 0
HANDOFF_INPUTS := $(HANDOFF)/final.odb flow/scripts/handoff.tcl flow/config.mk $(SDC_FILES)
SLOW_VIEWS := $(addprefix $(VIEWS)/havre_esp,.lef _slow.lib _slow.spef .sdc _pins.txt)
FAST_VIEWS := $(addprefix $(VIEWS)/havre_esp,_fast.lib _fast.spef)
COPIED_VIEWS := $(VIEWS)/havre_esp.v $(VIEWS)/havre_esp.gds

.PHONY: handoff
handoff: $(SLOW_VIEWS) $(FAST_VIEWS) $(COPIED_VIEWS)
	@missing=""; \
	for view in $^; do [ -s $$view ] || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing or empty:$$missing"; exit 1; fi
	@echo "handoff: views in $(VIEWS)"
	@ls -l $^

# Run one corner's session, and remove its views if it fails or leaves one out
define run_handoff
	@mkdir -p $(VIEWS) $(HANDOFF_WORK)/$(1) $(LOGS)
	@rm -f $(2)
	@echo "make: hand-off views at the $(1) corner"
	QT_QPA_PLATFORM=offscreen HANDOFF_CORNER=$(1) HANDOFF_DB=$(HANDOFF)/final.odb HANDOFF_VIEWS=$(VIEWS) \
	  HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_UNROUTED=$(HANDOFF_UNROUTED) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff.tcl 2>&1 | tee $(LOGS)/9_handoff_$(1).log \
	  || { rm -f $(2); exit 1; }
	@for view in $(2); do \
	  [ -s $$view ] || { echo "handoff: $(1) session wrote no $$view"; rm -f $(2); exit 1; }; \
	done
endef

$(SLOW_VIEWS) &: $(HANDOFF_INPUTS)
	$(call run_handoff,slow,$(SLOW_VIEWS))

$(FAST_VIEWS) &: $(HANDOFF_INPUTS)
	$(call run_handoff,fast,$(FAST_VIEWS))

$(VIEWS)/havre_esp.v: $(HANDOFF)/final.odb
	@mkdir -p $(VIEWS)
	cp $(HANDOFF)/final.v $@

$(VIEWS)/havre_esp.gds: $(HANDOFF)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
