# Hand-off views of the final block, called by the Makefile's handoff target or run alone with
# make -f flow/handoff.mk PD=FOLDER

ifndef LAYOUT_RUN
include tools/tools.mk
endif
TOP ?= buxton_iqe
BUILD ?= build
PD ?= $(BUILD)/pd
PYTHON ?= python3
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work

.PHONY: handoff port-table
.DELETE_ON_ERROR:
.NOTPARALLEL:

# Final views of the layout
# They are taken as they stand. This file has no rule for them, so a missing one stops the
# hand-off, and a layout folder is never rebuilt or written by it.
FINAL_DB ?= $(PD)/11_final.odb
FINAL_DEF ?= $(PD)/final.def
PLACED_DEF ?= $(PD)/6_place.def
FINAL_NETLIST ?= $(PD)/final.v
FINAL_GDS ?= $(PD)/final.gds
CLOCK_LAYERS ?= $(PD)/clock_layers.rpt
SCAN_CHAINS ?= $(PD)/scan_chains.txt

TIMER ?= sta
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS ?= $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
CORNERS := slow fast
MODES := func shift

LIBERTY_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_func_$(corner).lib)
SDC_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(LIBERTY_VIEWS) $(HANDOFF_DIR)/$(TOP).spef \
  $(HANDOFF_DIR)/$(TOP).v $(SDC_VIEWS) $(HANDOFF_DIR)/grade.tcl $(HANDOFF_DIR)/pin_order.txt \
  $(HANDOFF_DIR)/clock_layers.rpt $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan.def \
  $(HANDOFF_DIR)/spare_cells.txt
CHECKS := $(foreach name,$(notdir $(SDC_VIEWS:.sdc=)),$(HANDOFF_WORK)/$(name)_sdc.passed) \
  $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/liberty_$(corner).passed) $(HANDOFF_WORK)/scan_order.passed \
  $(HANDOFF_WORK)/spare_cells.passed

handoff: $(VIEWS) $(HANDOFF_DIR)/checks.txt $(HANDOFF_DIR)/manifest.txt

HANDOFF_ENV = PD_DIR=$(PD) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_INPUT=$(FINAL_DB)
# $(1) script, $(2) log, $(3) prefix of the script's summary lines
HANDOFF_RUN = $(call LAYOUT_RUN,$(1),$(2)) > /dev/null 2>&1 || { tail -n 20 $(2); exit 1; }; grep "^$(3):" $(2)
# The same in the open timer, which reads the hand-off's netlist and SPEF
TIMER_ENV = PD_DIR=$(PD) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef
# The open timer ends a script that stops on an error with exit 0, so its log is read for errors.
TIMER_RUN = $(TIMER) -no_splash -exit $(1) > $(2) 2>&1; \
  if [ $$? -ne 0 ] || grep -q "^Error" $(2); then tail -n 20 $(2); exit 1; fi; grep "^$(3):" $(2)
TIMER_INPUTS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef flow/handoff_timing.tcl flow/settings.tcl

# The constraints of the models and the figures inside the block stay for inspection.
.SECONDARY: $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/func_$(corner)_model.sdc $(HANDOFF_WORK)/inside_$(corner).txt)

# stem MODE_CORNER
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

# LEF abstract
# A view is removed before its session, so that a failed session leaves none behind.
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DB) flow/handoff_lef.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(HANDOFF_ENV) HANDOFF_LEF=$@ $(call HANDOFF_RUN,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,handoff_lef)

# Constraints
# Each mode at each corner as the timer holds it on the block, with the port budgets resolved
# and the corner's grade. This runs in the open timer, as sign-off does, because the router's
# timer counts the SRAMs among the registers whose mean clock arrival the budgets count from.
# The session also records the block's slack under the project's own constraints.
$(SDC_VIEWS): $(HANDOFF_DIR)/%.sdc: $(TIMER_INPUTS) constraints/func.sdc constraints/shift.sdc constraints/grade.tcl \
  flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(TIMER_ENV) HANDOFF_MODE=$(call stem_mode,$*) HANDOFF_CORNER=$(call stem_corner,$*) \
	  HANDOFF_MODE_SDC=constraints/$(call stem_mode,$*).sdc HANDOFF_SDC=$@ HANDOFF_SLACK=$(HANDOFF_WORK)/$*_block_slack.txt \
	  $(call TIMER_RUN,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,handoff_sdc)

$(HANDOFF_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Stand-alone check of the constraints
# A fresh session reads the hand-off files alone and must find the block's slack.
$(HANDOFF_WORK)/%_sdc.passed: $(HANDOFF_DIR)/%.sdc $(TIMER_INPUTS) flow/handoff_sdc_check.tcl
	@rm -f $@
	@$(TIMER_ENV) HANDOFF_MODE=$(call stem_mode,$*) HANDOFF_CORNER=$(call stem_corner,$*) HANDOFF_SDC=$< \
	  HANDOFF_SLACK=$(HANDOFF_WORK)/$*_block_slack.txt HANDOFF_REPORT=$(HANDOFF_WORK)/$*_sdc_check.txt \
	  $(call TIMER_RUN,flow/handoff_sdc_check.tcl,$(HANDOFF_WORK)/sdc_check_$*.log,handoff_sdc_check) > $@

# Liberty views
# Functional mode at each corner, each in a session of its own, from that corner's hand-off
# constraints without the ports' driving cell. The model writer's view gets the grade in its
# delay arcs from the ratios that its session measured.
$(HANDOFF_WORK)/func_%_model.sdc: $(HANDOFF_DIR)/func_%.sdc
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(HANDOFF_WORK)/$(TOP)_func_%_model.lib: $(FINAL_DB) $(HANDOFF_WORK)/func_%_model.sdc flow/handoff_liberty.tcl \
  flow/handoff_timing.tcl flow/settings.tcl
	@rm -f $@
	@$(HANDOFF_ENV) HANDOFF_SDC=$(HANDOFF_WORK)/func_$*_model.sdc HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
	  HANDOFF_GRADE_FACTORS=$(HANDOFF_WORK)/grade_factors_$*.txt \
	  $(call HANDOFF_RUN,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,handoff_liberty)

corner_library = $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(if $(filter slow,$(1)),SS,FF)_nldm_*.lib))

$(LIBERTY_VIEWS): $(HANDOFF_DIR)/$(TOP)_func_%.lib: $(HANDOFF_WORK)/$(TOP)_func_%_model.lib scripts/grade_liberty.py
	@rm -f $@
	$(PYTHON) scripts/grade_liberty.py $< $(HANDOFF_WORK)/grade_factors_$*.txt \
	  --corner-library $(call corner_library,$*) -o $@

# Check of the Liberty views
# The ports' timing inside the block, then a top that reads the view alone, which must agree.
$(HANDOFF_WORK)/inside_%.txt: $(HANDOFF_DIR)/func_%.sdc $(TIMER_INPUTS) flow/handoff_inside.tcl
	@rm -f $@
	@$(TIMER_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$< HANDOFF_FIGURES=$@ \
	  $(call TIMER_RUN,flow/handoff_inside.tcl,$(HANDOFF_WORK)/inside_$*.log,handoff_inside)

$(HANDOFF_WORK)/liberty_%.passed: $(HANDOFF_DIR)/$(TOP)_func_%.lib $(HANDOFF_WORK)/inside_%.txt \
  flow/handoff_liberty_check.tcl flow/handoff_timing.tcl
	@rm -f $@
	@HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_CORNER=$* HANDOFF_LIBERTY=$< \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/inside_$*.txt HANDOFF_REPORT=$(HANDOFF_WORK)/liberty_$*_check.txt \
	  $(call TIMER_RUN,flow/handoff_liberty_check.tcl,$(HANDOFF_WORK)/liberty_check_$*.log,handoff_liberty_check) > $@

# Checks
# The summary line of every check that the hand-off passed.
$(HANDOFF_DIR)/checks.txt: $(CHECKS)
	cat $(CHECKS) > $@
	@cat $@

# SPEF
$(HANDOFF_DIR)/$(TOP).spef: $(FINAL_DB) flow/handoff_spef.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(HANDOFF_ENV) HANDOFF_SPEF=$@ $(call HANDOFF_RUN,flow/handoff_spef.tcl,$(HANDOFF_WORK)/spef.log,handoff_spef)

# Copies
$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Pin order
$(HANDOFF_DIR)/pin_order.txt: $(FINAL_DEF) scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/pin_order.py $(FINAL_DEF) -o $@

# Clock-net layer report
# make check-clock-layers writes it from the final DEF. One older than that DEF describes an
# earlier layout and is refused.
$(HANDOFF_DIR)/clock_layers.rpt: $(CLOCK_LAYERS) $(FINAL_DEF)
	@mkdir -p $(HANDOFF_DIR)
	@if [ ! $(CLOCK_LAYERS) -nt $(FINAL_DEF) ]; then \
	  echo "$(CLOCK_LAYERS) is older than $(FINAL_DEF): run make check-clock-layers PD=$(PD) first"; exit 1; fi
	cp $(CLOCK_LAYERS) $@
	@tail -n 1 $@

# Scan order
# The order file as the layout wrote it, and its chains as a scan DEF of the final block.
$(HANDOFF_DIR)/scan_chains.txt: $(SCAN_CHAINS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_scan.def: $(SCAN_CHAINS) $(FINAL_DEF) scripts/scan_def.py
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $@
	$(PYTHON) scripts/scan_def.py $(SCAN_CHAINS) $(FINAL_DEF) -o $@

# Check of the scan order
# The chains are traced in the hand-off netlist from each scan_out port back to a scan_in port,
# through the flops' SI pins and the buffers and inverters on the links, and every chain must
# list the same flops in the same order in the order file and the scan DEF.
$(HANDOFF_WORK)/scan_order.passed: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan.def \
  scripts/check_scan_order.py scripts/clock_net_layers.py
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(PYTHON) scripts/check_scan_order.py $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/scan_chains.txt \
	  $(HANDOFF_DIR)/$(TOP)_scan.def $(CELL_LEFS) --report $(HANDOFF_WORK)/scan_order.txt > $(HANDOFF_WORK)/scan_order.log 2>&1 \
	  || (cat $(HANDOFF_WORK)/scan_order.log; exit 1)
	@grep "^check_scan_order:" $(HANDOFF_WORK)/scan_order.log > $@

# Spare cells
# The list is written from the final DEF and read back against the DEF that the hand-off's GDS
# was streamed from and against the placed DEF, with the pattern's reach and area limits, every
# spare input tied and every output open.
$(HANDOFF_DIR)/spare_cells.txt: $(FINAL_DEF) scripts/spare_cells.py
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(PYTHON) scripts/spare_cells.py write $(FINAL_DEF) $@ $(CELL_LEFS) --base > $(HANDOFF_WORK)/spare_write.log 2>&1 \
	  || (cat $(HANDOFF_WORK)/spare_write.log; rm -f $@; exit 1)
	@tail -n 1 $(HANDOFF_WORK)/spare_write.log

$(HANDOFF_WORK)/spare_cells.passed: $(HANDOFF_DIR)/spare_cells.txt $(FINAL_DEF) $(PLACED_DEF) scripts/spare_cells.py
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(PYTHON) scripts/spare_cells.py check $(FINAL_DEF) $(HANDOFF_DIR)/spare_cells.txt $(CELL_LEFS) --base \
	  > $(HANDOFF_WORK)/spare_check.log 2>&1 || (cat $(HANDOFF_WORK)/spare_check.log; exit 1)
	@$(PYTHON) scripts/spare_cells.py check $(PLACED_DEF) $(HANDOFF_DIR)/spare_cells.txt $(CELL_LEFS) --base --entries \
	  > $(HANDOFF_WORK)/spare_placed.log 2>&1 || (cat $(HANDOFF_WORK)/spare_placed.log; exit 1)
	@sed -n "s/^PASS /spare_cells: /p" $(HANDOFF_WORK)/spare_check.log > $@
	@test -s $@

# Register-port table
# What the views leave to the top at the worst s_axil_ pin, printed in reStructuredText from the
# Liberty views and the functional constraints of both corners as they stand in the hand-off
# folder. PORT_TABLE_DOC names a document whose generated table is replaced as well.
PORT_TABLE_DOC ?=

port-table:
	@$(PYTHON) scripts/port_table.py $(HANDOFF_DIR) --top $(TOP) $(if $(PORT_TABLE_DOC),--update $(PORT_TABLE_DOC))

# Manifest
# Each view with its size, the start of its SHA-256 and what it was made from, under the
# commit of the scripts that made it.
MANIFEST_SOURCES := $(TOP).gds=$(FINAL_GDS) $(TOP).lef=$(FINAL_DB):flow/handoff_lef.tcl \
  $(foreach corner,$(CORNERS),$(TOP)_func_$(corner).lib=$(FINAL_DB):flow/handoff_liberty.tcl:scripts/grade_liberty.py) \
  $(TOP).spef=$(FINAL_DB):flow/handoff_spef.tcl $(TOP).v=$(FINAL_NETLIST) \
  $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner).sdc=constraints/$(mode).sdc:flow/handoff_sdc.tcl)) \
  grade.tcl=constraints/grade.tcl pin_order.txt=$(FINAL_DEF):scripts/pin_order.py clock_layers.rpt=$(CLOCK_LAYERS) \
  scan_chains.txt=$(SCAN_CHAINS) $(TOP)_scan.def=$(SCAN_CHAINS):$(FINAL_DEF):scripts/scan_def.py \
  spare_cells.txt=$(FINAL_DEF):scripts/spare_cells.py \
  checks.txt=flow/handoff_sdc_check.tcl:flow/handoff_liberty_check.tcl:scripts/check_scan_order.py:scripts/spare_cells.py

$(HANDOFF_DIR)/manifest.txt: $(VIEWS) $(HANDOFF_DIR)/checks.txt
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain -- flow constraints scripts tools)" ]; then commit="$$commit with local changes"; fi; \
	{ echo "# commit $$commit, layout $(PD)"; \
	  echo "# file bytes sha256 source"; \
	  for entry in $(MANIFEST_SOURCES); do \
	    name=$${entry%%=*}; \
	    printf "%s %s %s %s\n" $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) \
	      $$(sha256sum $(HANDOFF_DIR)/$$name | cut -c 1-16) $${entry#*=} || exit 1; \
	  done; } > $@
	@cat $@
