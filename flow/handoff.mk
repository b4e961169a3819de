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

.PHONY: handoff
.DELETE_ON_ERROR:
.NOTPARALLEL:

# Final views of the layout
# They are taken as they stand. This file has no rule for them, so a missing one stops the
# hand-off, and a layout folder is never rebuilt or written by it.
FINAL_DB ?= $(PD)/11_final.odb
FINAL_DEF ?= $(PD)/final.def
FINAL_NETLIST ?= $(PD)/final.v
FINAL_GDS ?= $(PD)/final.gds
CLOCK_LAYERS ?= $(PD)/clock_layers.rpt

LIBERTY_VIEWS := $(foreach corner,slow fast,$(HANDOFF_DIR)/$(TOP)_func_$(corner).lib)
SDC_VIEWS := $(foreach name,func.sdc shift.sdc grade.tcl,$(HANDOFF_DIR)/$(name))
VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(LIBERTY_VIEWS) $(HANDOFF_DIR)/$(TOP).spef \
  $(HANDOFF_DIR)/$(TOP).v $(SDC_VIEWS) $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/clock_layers.rpt

handoff: $(VIEWS) $(HANDOFF_DIR)/manifest.txt

HANDOFF_ENV = PD_DIR=$(PD) LAYOUT_THREADS=$(LAYOUT_THREADS) HANDOFF_INPUT=$(FINAL_DB)
# $(1) script, $(2) log, $(3) prefix of the script's summary lines
HANDOFF_RUN = $(call LAYOUT_RUN,$(1),$(2)) > /dev/null 2>&1 || (tail -n 20 $(2); exit 1); grep "^$(3):" $(2)

# LEF abstract
# A view is removed before its session, so that a failed session leaves none behind.
$(HANDOFF_DIR)/$(TOP).lef: $(FINAL_DB) flow/handoff_lef.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(HANDOFF_ENV) HANDOFF_LEF=$@ $(call HANDOFF_RUN,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,handoff_lef)

# Liberty views
# Functional mode at each corner with the end-of-life grade, each in a session of its own. The
# constraints lose the ports' driving cell, and grade.tcl is copied beside them, since func.sdc
# sources it from its own folder.
MODEL_SDC := $(HANDOFF_WORK)/func_model.sdc

$(MODEL_SDC): constraints/func.sdc constraints/grade.tcl
	@mkdir -p $(HANDOFF_WORK)
	cp constraints/grade.tcl $(HANDOFF_WORK)/grade.tcl
	grep -v '^[[:space:]]*set_driving_cell' constraints/func.sdc > $@
	@if grep -q 'set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(LIBERTY_VIEWS): $(HANDOFF_DIR)/$(TOP)_func_%.lib: $(FINAL_DB) $(MODEL_SDC) flow/handoff_liberty.tcl flow/settings.tcl
	@rm -f $@
	@$(HANDOFF_ENV) HANDOFF_SDC=$(MODEL_SDC) HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
	  $(call HANDOFF_RUN,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,handoff_liberty)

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

$(SDC_VIEWS): $(HANDOFF_DIR)/%: constraints/%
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

# Manifest
# Each view with its size, the start of its SHA-256 and what it was made from, under the
# commit of the scripts that made it.
MANIFEST_SOURCES := $(TOP).gds=$(FINAL_GDS) $(TOP).lef=$(FINAL_DB):flow/handoff_lef.tcl \
  $(foreach corner,slow fast,$(TOP)_func_$(corner).lib=$(FINAL_DB):flow/handoff_liberty.tcl) \
  $(TOP).spef=$(FINAL_DB):flow/handoff_spef.tcl $(TOP).v=$(FINAL_NETLIST) \
  $(foreach name,func.sdc shift.sdc grade.tcl,$(name)=constraints/$(name)) \
  pin_order.txt=$(FINAL_DEF):scripts/pin_order.py clock_layers.rpt=$(CLOCK_LAYERS)

$(HANDOFF_DIR)/manifest.txt: $(VIEWS)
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
