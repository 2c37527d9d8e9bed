# Project's own checks

CHECK_THREADS ?= 4
CHECK_WORK ?= build/checks
PYTHON_EXE ?= python3

# Inputs, each from the flow's build folder unless given
SCAN_DB ?= build/flow/5_place.odb
CLOCK_DB ?= build/flow/6_cts.odb
CLOCK_SPEF ?=
TM2_GDS ?= build/flow/6_final.gds
MACRO_DRC_GDS ?= $(TM2_GDS)
UTIL_FLOORPLAN_DB ?= build/flow/2_floorplan.odb
UTIL_PLACED_DB ?= build/flow/5_place.odb

OWN_CHECKS := scan-sim four-state clock-report reset-ports tm2 macro-drc utilization

.PHONY: own-checks $(OWN_CHECKS)

scan-sim:
	scripts/scan_shift_sim $(SCAN_DB) --work $(CHECK_WORK)/scan_sim

four-state:
	scripts/four_state_sim --work $(CHECK_WORK)/four_state

# One session for each corner, so that latencies of the two never mix. With CLOCK_SPEF_DIR, each corner reads
# the sign-off run's extracted parasitics for that corner.
CLOCK_SPEF_DIR ?=
clock-report:
	@status=0; \
	for corner in slow fast; do \
	  spef="$(CLOCK_SPEF)"; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	    [ -n "$$spef" ] || { echo "clock-report: no $$corner SPEF in $(CLOCK_SPEF_DIR)"; exit 1; }; \
	  fi; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$$spef CLOCK_CORNER=$$corner \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# The fall of rst_n at the stream handshake, one session for each corner, on the sign-off run's parasitics if given
RESET_DB ?= $(CLOCK_DB)
RESET_SDC ?= constraints/havre_esp_func.sdc
RESET_IDEAL_CLOCKS ?= 0
reset-ports:
	@status=0; \
	for corner in slow fast; do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | head -1); \
	    [ -n "$$spef" ] || { echo "reset-ports: no $$corner SPEF in $(CLOCK_SPEF_DIR)"; exit 1; }; \
	  fi; \
	  RESET_DB=$(RESET_DB) RESET_SDC=$(RESET_SDC) RESET_SPEF=$$spef RESET_CORNER=$$corner \
	    RESET_IDEAL_CLOCKS=$(RESET_IDEAL_CLOCKS) \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/reset_ports.tcl || status=1; \
	done; \
	exit $$status

tm2:
	$(PYTHON_EXE) scripts/check_tm2.py $(TM2_GDS)

# The kit's main and extra DRC rules on bands 15 um either side of every macro edge, which sign-off's drc does not
# see between two of the kit's macros
macro-drc:
	$(PYTHON_EXE) scripts/check_macro_drc.py $(MACRO_DRC_GDS) --work $(CHECK_WORK)/macro_drc --threads $(CHECK_THREADS)

utilization:
	UTIL_FLOORPLAN_DB=$(UTIL_FLOORPLAN_DB) UTIL_PLACED_DB=$(UTIL_PLACED_DB) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/utilization.tcl

# Run every check, then fail if any did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: running $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks: PASSED"
