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

# Cells by class
# Every cell of the final layout by the step of the flow that made it, with its area, the stage
# at which each class first appears and the paths that the hold buffers delay. The stage DEFs
# must all be there, since a class is placed by the first stage that holds it. With HOLD_TABLE
# from make hold-buffers the hold buffers are also counted by what their paths could spare.
.PHONY: cell-classes hold-buffers repair-causes repair-removal
CELL_STAGES ?= 6_place 8_cts 9_route 10_eco
FINAL_NETLIST ?= $(PD)/final.v
HOLD_TABLE ?=

cell-classes:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/cell_classes.py --synth $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST) --final $(FINAL_DEF) \
	  $(foreach stage,$(CELL_STAGES),--stage $(stage)=$(PD)/$(stage).def) --lef $(CELL_LEFS) \
	  $(if $(HOLD_TABLE),--hold-slack $(HOLD_TABLE)) --report $(CHECKS_DIR)/cell_classes.rpt

# Hold buffers that their paths could spare
# The slack and delay of each hold buffer on the repaired routed block, with extracted
# parasitics in both modes at both corners, and the buffers that could go at no margin and at
# the repair's 12 ps, checked by timing the block again without their delay.
HOLD_DB ?= $(PD)/10_eco.odb
HOLD_MARGIN_PS ?= 12

hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	HOLD_DB=$(HOLD_DB) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_TABLE=$(CHECKS_DIR)/hold_buffers.tsv \
	  HOLD_REPORT=$(CHECKS_DIR)/hold_buffers.rpt LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(call LAYOUT_RUN,scripts/hold_buffers.tcl,$(CHECKS_DIR)/hold_buffers.log) > /dev/null
	cat $(CHECKS_DIR)/hold_buffers.rpt

# Repair buffers by cause
# The repair and slew buffers of a layout by the command that made them, the stage that added
# them, and the load and slew that each net that they split would have without them, against the
# constraints' limits. The buffers of each group are listed for make repair-removal. The
# placement stage's own netlist and DEF go in as REPAIR_NETLIST and REPAIR_DEF, with CELL_STAGES
# cut to match.
REPAIR_NETLIST ?= $(FINAL_NETLIST)
REPAIR_DEF ?= $(FINAL_DEF)
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(KIT_LIB_DIR)/$(macro).lib)

repair-causes:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/repair_causes.py --synth $(SYNTH_NETLIST) --netlist $(REPAIR_NETLIST) --def $(REPAIR_DEF) \
	  $(foreach stage,$(CELL_STAGES),--stage $(stage)=$(PD)/$(stage).def) --lef $(CELL_LEFS) --liberty $(SLOW_LIBERTY) \
	  --constraints constraints/func.sdc constraints/grade.tcl --wire-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --wire-layers M3 M4 --lists $(CHECKS_DIR)/repair_lists --report $(CHECKS_DIR)/repair_causes.rpt

# Timing without a group of buffers
# A copy of the repaired routed block in memory loses the buffers of REMOVAL_LIST, one of the lists
# of make repair-causes, and is timed before and after on placement estimates in both modes at
# both corners. With REMOVAL_SLACK_ONLY=1 the list may hold inverters too, and only the setup
# slack through its cells is read.
REMOVAL_DB ?= $(PD)/10_eco.odb
REMOVAL_LIST ?=
REMOVAL_SLACK_ONLY ?=
REMOVAL_NAME = removal_$(basename $(notdir $(REMOVAL_LIST)))

repair-removal:
	@test -n "$(REMOVAL_LIST)" || { echo "REMOVAL_LIST names no list of buffers"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	REMOVAL_DB=$(REMOVAL_DB) REMOVAL_LIST=$(REMOVAL_LIST) REMOVAL_REPORT=$(CHECKS_DIR)/$(REMOVAL_NAME).rpt \
	  REMOVAL_SLACK_ONLY=$(REMOVAL_SLACK_ONLY) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(call LAYOUT_RUN,scripts/repair_removal.tcl,$(CHECKS_DIR)/$(REMOVAL_NAME).log) > /dev/null
	cat $(CHECKS_DIR)/$(REMOVAL_NAME).rpt
# Hold correlation
# The hold slack of every endpoint of one routed netlist by the parasitics that each repair
# stage times with (placement estimate, global route estimate, the flow's extraction) against
# the sign-off command's extraction at each corner, and how many endpoints each hold margin
# would leave failing at sign-off. The inputs are read as they stand and never built.
.PHONY: hold-correlation
TOP ?= buxton_iqe
CORRELATION_DB ?= $(PD)/11_final.odb
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
CORRELATION_WINDOW_PS ?= 40

hold-correlation:
	@mkdir -p $(CHECKS_DIR)
	CORRELATION_DB=$(CORRELATION_DB) SIGNOFF_SPEF_SLOW=$(SIGNOFF_PARASITICS)/SS.spef \
	  SIGNOFF_SPEF_FAST=$(SIGNOFF_PARASITICS)/FF.spef CORRELATION_WINDOW_PS=$(CORRELATION_WINDOW_PS) \
	  CORRELATION_TABLE=$(CHECKS_DIR)/hold_correlation.tsv CORRELATION_REPORT=$(CHECKS_DIR)/hold_correlation.rpt \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) \
	  $(call LAYOUT_RUN,scripts/hold_correlation.tcl,$(CHECKS_DIR)/hold_correlation.log) > /dev/null
	cat $(CHECKS_DIR)/hold_correlation.rpt
