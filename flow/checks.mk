# Checks of the routed and final block, included by the Makefile

ifndef LAYOUT_RUN
include tools/tools.mk
endif
BUILD ?= build
PD ?= $(BUILD)/pd
PYTHON ?= python3
CHECKS_DIR ?= $(PD)

.PHONY: clock-corners check-layout

# The checks take their inputs as they stand and build none of them, so a missing input fails
# the check instead of starting the flow.

# Clock figures at each corner
# Insertion delay and skew at the register clock pins against the specification's targets, on
# extracted parasitics, in one session a corner. CLOCK_DB names the database; the clock report
# of the flow takes the same name for the tree stage's database, so the default is set here only
# when it comes from neither the command line nor the environment.
CLOCK_CORNERS ?= slow fast
CLOCK_CORNERS_DB := $(if $(filter command line environment,$(origin CLOCK_DB)),$(CLOCK_DB),$(PD)/10_eco.odb)

clock-corners:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CHECKS_DIR)/clock_$$corner.rpt; \
	  CLOCK_DB=$(CLOCK_CORNERS_DB) PARASITICS=extracted CORNER=$$corner CLOCK_REPORT=$(CHECKS_DIR)/clock_$$corner.rpt \
	    $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_$$corner.log) > /dev/null 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/clock_$$corner.rpt 2>/dev/null \
	    || { echo "FAIL $$corner corner: no figures, see $(CHECKS_DIR)/clock_$$corner.log"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "clock figures missed or not measured, see $(CHECKS_DIR)/clock_*.rpt"; exit 1; }

# Final layout
# Utilization, Vt mix, scan chains, signal layers, the reserved M7 stripes, and macros and pins
# against the placed block.
FINAL_DEF ?= $(PD)/final.def
PLACED_DEF ?= $(PD)/6_place.def
SCAN_CHAINS ?= $(PD)/scan_chains.txt

check-layout:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_layout.py $(FINAL_DEF) $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  --placed $(PLACED_DEF) --chains $(SCAN_CHAINS) --report $(CHECKS_DIR)/check_layout.rpt
