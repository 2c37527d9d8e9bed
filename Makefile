# Havre-ESP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
DESIGN_CONFIG ?= flow/config.mk
include $(DESIGN_CONFIG)

FLOW_BUILD ?= build/flow
THREADS ?= 8
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/havre_esp/base
SUMS := $(FLOW_BUILD)/sums
LOGS := $(FLOW_BUILD)/logs
export FLOW_SDC ?= constraints/havre_esp_func.sdc
export FLOW_REPORTS := $(FLOW_BUILD)/reports

.PHONY: synth floorplan pdn scan place place-report check-floorplan clean-flow
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
place: $(FLOW_BUILD)/5_place.odb
place-report: $(FLOW_REPORTS)/place_paths.rpt

# Record the content of each stage's inputs, the previous database included; a sum file changes only when its content does
SDC_FILES := $(wildcard constraints/*.sdc)
STAGE_COMMON := $(DESIGN_CONFIG) flow/config.mk flow/scripts/open.tcl $(SDC_FILES)
synth_INPUTS := $(DESIGN_CONFIG) flow/config.mk design.json $(VERILOG_FILES)
floorplan_INPUTS := $(STAGE_COMMON) flow/scripts/floorplan.tcl flow/scripts/check_macros.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/1_synth.odb
pdn_INPUTS := $(STAGE_COMMON) flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl flow/settings/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
scan_INPUTS := $(STAGE_COMMON) flow/scripts/scan.tcl flow/settings/scan.tcl $(FLOW_BUILD)/3_pdn.odb
place_INPUTS := $(STAGE_COMMON) flow/scripts/place.tcl flow/settings/place.tcl flow/settings/scan.tcl $(FLOW_BUILD)/4_scan.odb
report_INPUTS := $(STAGE_COMMON) flow/scripts/report_place.tcl flow/settings/place.tcl $(FLOW_BUILD)/5_place.odb

$(SUMS)/floorplan.md5: $(FLOW_BUILD)/1_synth.odb
$(SUMS)/pdn.md5: $(FLOW_BUILD)/2_floorplan.odb
$(SUMS)/scan.md5: $(FLOW_BUILD)/3_pdn.odb
$(SUMS)/place.md5: $(FLOW_BUILD)/4_scan.odb
$(SUMS)/report.md5: $(FLOW_BUILD)/5_place.odb
$(SUMS)/%.md5: FORCE
	@mkdir -p $(SUMS)
	@md5sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

# Run one OpenROAD stage; an unchanged database keeps its content, so the next stage's sum stays the same
define run_stage
	@mkdir -p $(LOGS) $(FLOW_REPORTS)
	@echo "make: running $(1)"
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(2) STAGE_OUTPUT=$(3).new openroad -no_init -threads $(THREADS) -exit flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(notdir $(basename $(3))).log
	@if cmp -s $(3).new $(3); then rm $(3).new; touch $(3); echo "make: $(3) unchanged"; else mv $(3).new $(3); fi
endef

# Synthesis in ORFS, from a clean start whenever its inputs change
$(FLOW_BUILD)/1_synth.odb: $(SUMS)/synth.md5
	@mkdir -p $(LOGS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) clean_synth
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(DESIGN_CONFIG)) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_BUILD)/2_floorplan.odb: $(SUMS)/floorplan.md5
	$(call run_stage,floorplan,$(FLOW_BUILD)/1_synth.odb,$@)

$(FLOW_BUILD)/3_pdn.odb: $(SUMS)/pdn.md5
	$(call run_stage,pdn,$(FLOW_BUILD)/2_floorplan.odb,$@)

$(FLOW_BUILD)/4_scan.odb: $(SUMS)/scan.md5
	$(call run_stage,scan,$(FLOW_BUILD)/3_pdn.odb,$@)

$(FLOW_BUILD)/5_place.odb: $(SUMS)/place.md5
	$(call run_stage,place,$(FLOW_BUILD)/4_scan.odb,$@)

# Placement reports: paths by class, cells by unit, picture, congestion and static drop
$(FLOW_REPORTS)/place_paths.rpt: $(SUMS)/report.md5
	@mkdir -p $(LOGS) $(FLOW_REPORTS)
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(FLOW_BUILD)/5_place.odb SCAN_DB=$(FLOW_BUILD)/4_scan.odb openroad -no_init -threads $(THREADS) -exit flow/scripts/report_place.tcl 2>&1 | tee $(LOGS)/5_place_report.log

# Floorplan check on the placed database, or on CHECK_DB
CHECK_DB ?= $(FLOW_BUILD)/5_place.odb
check-floorplan: $(if $(filter $(FLOW_BUILD)/5_place.odb,$(CHECK_DB)),$(FLOW_BUILD)/5_place.odb)
	CHECK_DB=$(CHECK_DB) openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/[0-9]_* $(FLOW_BUILD)/orfs $(SUMS) $(LOGS) $(FLOW_REPORTS)
