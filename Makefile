# Havre-ESP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
DESIGN_CONFIG ?= flow/config.mk
include $(DESIGN_CONFIG)

FLOW_BUILD ?= build/flow
# Threads for every stage; results repeat exactly only at the same count
THREADS ?= 12
export THREADS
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
STAGE_COMMON := $(DESIGN_CONFIG) flow/config.mk flow/scripts/open.tcl flow/settings/rc.tcl $(SDC_FILES)
synth_INPUTS := $(DESIGN_CONFIG) flow/config.mk flow/scripts/synth_arrays.tcl design.json $(VERILOG_FILES)
floorplan_INPUTS := $(STAGE_COMMON) flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/check_macros.tcl flow/settings/floorplan.tcl $(FLOW_BUILD)/1_synth.odb
pdn_INPUTS := $(STAGE_COMMON) flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl flow/settings/pdn.tcl $(FLOW_BUILD)/2_floorplan.odb
scan_INPUTS := $(STAGE_COMMON) flow/scripts/scan.tcl flow/settings/scan.tcl $(FLOW_BUILD)/3_pdn.odb
place_INPUTS := $(STAGE_COMMON) flow/scripts/place.tcl flow/scripts/macros.tcl flow/scripts/fences.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/scan.tcl $(FLOW_BUILD)/4_scan.odb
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
	QT_QPA_PLATFORM=offscreen STAGE_INPUT=$(2) STAGE_OUTPUT=$(3).new openroad -no_init $(4) -threads $(THREADS) -exit flow/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(notdir $(basename $(3))).log
	@if cmp -s $(3).new $(3); then rm $(3).new; echo "make: $(3) unchanged"; else mv $(3).new $(3); fi
	@touch $(3)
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
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)/[0-9]_* $(FLOW_BUILD)/orfs $(SUMS) $(LOGS) $(FLOW_REPORTS)

# Continuous integration: model tests, function checks, the flow through
# placement, the floorplan check and the early sign-off run on the placed
# database
CI_BUILD ?= build/ci
.PHONY: check model-tests function-checks early-checks
check: model-tests function-checks check-floorplan early-checks reset-ports-placed

model-tests:
	python3 -m pytest -q tests

function-checks:
	signoff run signoff/havre_esp.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/function

early-checks: $(FLOW_BUILD)/5_place.odb
	signoff run signoff/havre_esp.toml --early $(FLOW_BUILD)/5_place.odb --out $(CI_BUILD)/early

# The fall of rst_n at the stream handshake on the placed database, with ideal clocks
.PHONY: reset-ports-placed
reset-ports-placed: $(FLOW_BUILD)/5_place.odb
	$(MAKE) reset-ports RESET_DB=$(FLOW_BUILD)/5_place.odb RESET_IDEAL_CLOCKS=1 CLOCK_SPEF_DIR=

# Review cases that the RTL still fails, outside CI and the sign-off bench; none is open
REVIEW_RUNS ?=
REVIEW_WORK ?= build/review
REVIEW_JOBS ?= 2
REVIEW_BENCH := $(REVIEW_WORK)/obj/havre_esp_tb
REVIEW_MODELS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/verilog/$(name).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
REVIEW_SOURCES := tb/havre_esp_tb.sv $(VERILOG_FILES) tests/review/clock_gate_model.sv $(REVIEW_MODELS)

.PHONY: review-cases
review-cases: $(if $(strip $(REVIEW_RUNS)),$(REVIEW_BENCH))
	scripts/review_cases --bench $(REVIEW_BENCH) --work $(REVIEW_WORK) $(REVIEW_RUNS)

$(REVIEW_BENCH): $(REVIEW_SOURCES)
	@mkdir -p $(REVIEW_WORK)
	@echo "review-cases: building the bench with Verilator (log $(REVIEW_WORK)/build.log)"
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --top-module havre_esp_tb \
	  --build-jobs $(REVIEW_JOBS) --Mdir $(REVIEW_WORK)/obj -o havre_esp_tb $(REVIEW_SOURCES) > $(REVIEW_WORK)/build.log 2>&1 \
	  || { tail -20 $(REVIEW_WORK)/build.log; exit 1; }

# Clock tree, routing and the final views
.PHONY: cts groute route eco eco2 eco3 final gds signoff
HANDOFF ?= build/havre_esp
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_1_groute.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/7_2_eco.odb
eco2: $(FLOW_BUILD)/7_3_eco2.odb
eco3: $(FLOW_BUILD)/7_4_eco3.odb
final: $(HANDOFF)/final.odb $(HANDOFF)/final.gds $(HANDOFF)/synth.v
gds: $(HANDOFF)/final.gds

cts_INPUTS := $(STAGE_COMMON) flow/scripts/cts.tcl flow/scripts/fences.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl $(FLOW_BUILD)/5_place.odb
groute_INPUTS := $(STAGE_COMMON) flow/scripts/groute.tcl flow/scripts/routing.tcl flow/scripts/congestion.tcl flow/scripts/fences.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_BUILD)/6_cts.odb
route_INPUTS := $(STAGE_COMMON) flow/scripts/droute.tcl flow/settings/place.tcl flow/settings/route.tcl $(FLOW_BUILD)/7_1_groute.odb
eco_INPUTS := $(STAGE_COMMON) flow/scripts/eco.tcl flow/scripts/eco_procs.tcl flow/scripts/eco_session.tcl flow/scripts/eco_extract.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl $(FLOW_BUILD)/7_route.odb
eco2_INPUTS := $(subst 7_route.odb,7_2_eco.odb,$(eco_INPUTS))
eco3_INPUTS := $(subst 7_route.odb,7_3_eco2.odb,$(eco_INPUTS)) flow/scripts/eco_skew.tcl
final_INPUTS := $(STAGE_COMMON) flow/scripts/final.tcl $(FLOW_BUILD)/7_4_eco3.odb

$(SUMS)/cts.md5: $(FLOW_BUILD)/5_place.odb
$(SUMS)/groute.md5: $(FLOW_BUILD)/6_cts.odb
$(SUMS)/route.md5: $(FLOW_BUILD)/7_1_groute.odb
$(SUMS)/eco.md5: $(FLOW_BUILD)/7_route.odb
$(SUMS)/eco2.md5: $(FLOW_BUILD)/7_2_eco.odb
$(SUMS)/eco3.md5: $(FLOW_BUILD)/7_3_eco2.odb
$(SUMS)/final.md5: $(FLOW_BUILD)/7_4_eco3.odb

$(FLOW_BUILD)/6_cts.odb: $(SUMS)/cts.md5
	$(call run_stage,cts,$(FLOW_BUILD)/5_place.odb,$@)

$(FLOW_BUILD)/7_1_groute.odb: $(SUMS)/groute.md5
	$(call run_stage,groute,$(FLOW_BUILD)/6_cts.odb,$@,-gui)

$(FLOW_BUILD)/7_route.odb: $(SUMS)/route.md5
	$(call run_stage,droute,$(FLOW_BUILD)/7_1_groute.odb,$@)

$(FLOW_BUILD)/8_final.odb: export FINAL_DEF = $(FLOW_BUILD)/8_final.def
$(FLOW_BUILD)/8_final.odb: export FINAL_VERILOG = $(FLOW_BUILD)/8_final.v
# The repair round on the routed database, on its own extraction; it keeps its changes only where they make no figure
# worse and route clean, and else passes its input on unchanged
$(FLOW_BUILD)/7_2_eco.odb: $(SUMS)/eco.md5
	$(call run_stage,eco,$(FLOW_BUILD)/7_route.odb,$@)

# A second round on the first round's database and extraction. The first round's rerouting moves paths that it
# did not repair: an endpoint's worst path went through another of its branches in run r23. The round's name is
# private, since a target's variables otherwise reach its prerequisites, and the first round then wrote its
# reports under the second round's name (run r23).
$(FLOW_BUILD)/7_3_eco2.odb: private export ECO_NAME = eco2
$(FLOW_BUILD)/7_3_eco2.odb: $(SUMS)/eco2.md5
	$(call run_stage,eco,$(FLOW_BUILD)/7_2_eco.odb,$@)

# A third round that only delays the capture clock of registers still short of the setup margin
# (flow/scripts/eco_skew.tcl): the second round's setup repair stopped at -0.028 ns in run r27 (RSZ-0062)
$(FLOW_BUILD)/7_4_eco3.odb: private export ECO_NAME = eco3
$(FLOW_BUILD)/7_4_eco3.odb: private export ECO_SKEW = 1
$(FLOW_BUILD)/7_4_eco3.odb: $(SUMS)/eco3.md5
	$(call run_stage,eco,$(FLOW_BUILD)/7_3_eco2.odb,$@)

$(FLOW_BUILD)/8_final.odb: $(SUMS)/final.md5
	$(call run_stage,final,$(FLOW_BUILD)/7_4_eco3.odb,$@)

# Hand-off files that sign-off reads
$(HANDOFF)/synth.v: $(FLOW_BUILD)/1_synth.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/final.odb: $(FLOW_BUILD)/8_final.odb
	@mkdir -p $(HANDOFF)
	cp $< $@
	cp $(FLOW_BUILD)/8_final.v $(HANDOFF)/final.v
	cp $(FLOW_BUILD)/8_final.def $(HANDOFF)/final.def

# Stream the GDS with KLayout from the DEF's own folder, since the layer file finds its LEFs relative to the DEF
PYTHON_EXE ?= python3
GDS_WORK := $(FLOW_BUILD)/gds
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
KLAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(HANDOFF)/final.gds: $(FLOW_BUILD)/8_final.odb
	@mkdir -p $(GDS_WORK) $(HANDOFF)
	cp $(FLOW_BUILD)/8_final.def $(GDS_WORK)/havre_esp.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(abspath $(GDS_WORK))/havre_esp.lyt --lef-files $(KLAYOUT_LEFS) \
	  --reference-dir $(abspath $(GDS_WORK)) --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(GDS_WORK) && QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=havre_esp -rd in_def=havre_esp.def \
	  -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" -rd out_file=havre_esp.gds -rd tech_file=havre_esp.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(abspath $(LOGS))/8_gds.log
	@if grep -qi "not found\|cannot open\|no such file\|\[ERROR\]" $(LOGS)/8_gds.log; then echo "gds: KLayout missed a file or a cell"; exit 1; fi
	$(PYTHON_EXE) scripts/check_tm2.py $(GDS_WORK)/havre_esp.gds
	cp $(GDS_WORK)/havre_esp.gds $@

# Views for chip integration (make handoff)
include scripts/handoff.mk

# Own checks on the final layout
SCAN_DB ?= $(FLOW_BUILD)/8_final.odb
CLOCK_DB ?= $(FLOW_BUILD)/8_final.odb
TM2_GDS ?= $(HANDOFF)/final.gds
include scripts/checks.mk

# Full sign-off from a clean checkout
SIGNOFF_OUT ?= build/signoff/full
# signoff refuses --release together with --record ("CI and releases compare figures with the record; write it
# in a run of your own"), so the release bars need a second run: make signoff-checks SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) clean-flow
	$(MAKE) final
	$(MAKE) signoff-checks

# The steps of make signoff after the final database: the sign-off run, the own checks, the views and their check
.PHONY: signoff-checks
signoff-checks:
	@status=0; \
	signoff run signoff/havre_esp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) handoff HANDOFF_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) handoff-check || status=1; \
	exit $$status

# Refit the flow's wire estimate to a routed run and its sign-off extraction: make calibrate-rc CALIBRATE_RUN=NAME
CALIBRATE_RUN ?= $(error name the run with CALIBRATE_RUN)
CALIBRATE_SPEF = $(SIGNOFF_OUT)/parasitics
.PHONY: calibrate-rc
calibrate-rc:
	python3 scripts/calibrate_rc.py $(FLOW_BUILD)/8_final.def $(CALIBRATE_SPEF)/typ_1p20V_25C.spef \
	  $(CALIBRATE_SPEF)/slow_1p08V_125C.spef $(CALIBRATE_SPEF)/fast_1p32V_m40C.spef $(CALIBRATE_RUN) flow/settings/rc.tcl

# Placed cells by unit, and the congestion map of the last global route, for the README
.PHONY: unit-picture congestion-picture
unit-picture: $(HANDOFF)/final.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/unit_picture.py $(HANDOFF)/final.def doc/images/havre_esp_units.png --width 1000

congestion-picture: $(FLOW_BUILD)/7_1_groute.odb
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/congestion_picture.py $(FLOW_REPORTS)/route_congestion.csv doc/images/havre_esp_congestion.png --width 1000

# Picture of the routed layout for the README, drawn by KLayout from the GDS
.PHONY: picture
picture: $(HANDOFF)/final.gds
	@mkdir -p doc/images
	$(PYTHON_EXE) scripts/picture.py $(HANDOFF)/final.gds doc/images/havre_esp_routed.png --width 800
