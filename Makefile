# buxton_iqe: synthesis, layout, simulation and sign-off

TOP := buxton_iqe
BUILD := build
CONFIG := signoff/$(TOP).toml

include tools/tools.mk

PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py
RTL := $(shell $(PYTHON) scripts/design_files.py files)
BENCH := $(shell $(PYTHON) scripts/design_files.py bench_files)
MACROS := fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
SDC := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl

.PHONY: all synth equiv equiv-layout handoff port-table bench model reset-check signoff signoff-design signoff-early check-pending check-clock-layers ci versions clean FORCE
.DELETE_ON_ERROR:

all: gds

# Synthesis
SB_ENTRIES ?= 160
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ --text "$(call SYNTH_RUN,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,$(SB_ENTRIES),constraints/func.sdc)" \
	  $(RTL) tools/synth.tcl $(SDC) scripts/cells_by_unit.py

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	printf "%s\n" $(RTL) > $(SYNTH_DIR)/files.f
	$(call SYNTH_RUN,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,$(SB_ENTRIES),constraints/func.sdc) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cells_by_unit.py $@ $(SYNTH_DIR)/cells.txt --macros $(subst $() ,$(comma),$(MACROS)) \
	  > $(SYNTH_DIR)/cells_by_unit.txt
	@$(call SYNTH_SUMMARY,$(SYNTH_DIR)/synth.log)

comma := ,

# Layout
PD := $(BUILD)/pd
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) PD_DIR=$(PD)
include flow/flow.mk
include flow/checks.mk
include eco/eco.mk

# Hand-off views
# They are made from the final views of $(PD) as they stand, which make gds builds. The
# hand-off never starts the flow, and a missing final view stops it.
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk TOP=$(TOP) BUILD=$(BUILD) PD=$(PD) \
	  FINAL_DB=$(FINAL_DB) FINAL_DEF=$(FINAL_DEF) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_GDS=$(FINAL_GDS) \
	  SCAN_CHAINS=$(SCAN_CHAINS)

port-table:
	@$(MAKE) --no-print-directory -f flow/handoff.mk port-table TOP=$(TOP) BUILD=$(BUILD)

# Simulation
# The bench runs once for each entry of design.json's plusargs, with the macros' and the kit
# cells' own models.
bench: $(BUILD)/bench/passed

$(BUILD)/bench/inputs.sha: FORCE
	@$(STAMP) $@ --text "$(call SIM_RUN,$(BUILD)/bench/files.f,$(TOP)_tb,)" \
	  design.json $(RTL) $(BENCH) $(wildcard tb/macros/*.sv tb/cells/*.sv tests/cases/*)

$(BUILD)/bench/passed: $(BUILD)/bench/inputs.sha
	@mkdir -p $(BUILD)/bench
	@rm -f $@
	ls $(RTL) tb/macros/*.sv tb/cells/*.sv $(BENCH) > $(BUILD)/bench/files.f
	$(PYTHON) scripts/design_files.py plusargs | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	  $(call SIM_RUN,$(BUILD)/bench/files.f,$(TOP)_tb,$$plusargs) > $(BUILD)/bench/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BUILD)/bench/$$name.log && ! grep -q "BENCH FAIL" $(BUILD)/bench/$$name.log; \
	  then echo "pass $$name"; \
	  else echo "FAIL $$name: $(BUILD)/bench/$$name.log"; exit 1; fi; \
	done
	touch $@

# Four-state reset check
# Every register starts unknown, and no control output may stay unknown once the resets have
# acted, with every input idle.
reset-check:
	@mkdir -p $(BUILD)/reset_x
	ls $(RTL) tb/macros/*.sv tb/cells/*.sv tb/reset_x/reset_x_tb.sv > $(BUILD)/reset_x/files.f
	$(call SIM_RUN,$(BUILD)/reset_x/files.f,reset_x_tb,) > $(BUILD)/reset_x/run.log 2>&1; status=$$?; \
	  grep -E "passed, |unknown control" $(BUILD)/reset_x/run.log; \
	  test $$status -eq 0 && grep -q "^1 passed, 0 failed" $(BUILD)/reset_x/run.log

# Protocol models
# The models' own make file runs every configuration and every counterexample, each within
# its time limit.
model:
	$(MAKE) -C model model

# Equivalence
# The last netlist of the flow is proved equal to the RTL, with synthesis's inner stages as guides.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@$(call EQUIV_CHECK,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(SB_ENTRIES),$(RTL))

# Equivalence of the layout
# The layout's netlist has scan chains, so the proof holds scan_en low and leaves the scan
# outputs out. It takes the final netlist (build/pd/final.v) unless LAYOUT_NETLIST names
# another, such as the placed block's.
LAYOUT_NETLIST ?= $(SCAN_NETLIST)
EQUIV_LAYOUT_DIR ?= $(BUILD)/equiv_layout

equiv-layout: $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	@$(call EQUIV_CHECK,$(EQUIV_LAYOUT_DIR),$(LAYOUT_NETLIST),$(SYNTH_DIR)/stages,$(SB_ENTRIES),$(RTL),scan)

# Sign-off
# make signoff rebuilds every result from a clean checkout to the GDS, runs the sign-off command
# and then the project's own checks, each to its end, and fails if any of them failed.
EARLY_DB ?= $(PLACED_DEF)
OWN_CHECKS := reset-check check-floorplan check-layout check-pending scan-flush clock-corners check-clock-layers check-spares \
  equiv-layout
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-design:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/design

signoff-early: $(EARLY_DB)
	signoff run $(CONFIG) --early $(EARLY_DB) --out $(BUILD)/signoff/early

signoff: $(FINAL_GDS) $(FINAL_NETLIST)
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory -k $(OWN_CHECKS) LAYOUT_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST); \
	  own=$$?; echo "sign-off command exit $$status, own checks exit $$own"; test $$status -eq 0 -a $$own -eq 0

# Pending misses
# The routed block's figures are zero or met unless the list of open items names the miss. The
# sign-off command takes one such list, and the locked tb/pending is that list. The clock layer report exits 1 on any flagged net, so its summary is judged against
# the list instead; a report that was not written fails.
PENDING ?= tb/pending
check-pending: $(PD)/9_route.rpt $(PD)/10_eco.rpt
	$(PYTHON) scripts/check_pending.py $(PENDING) $(PD)/9_route.rpt $(PD)/10_eco.rpt

check-clock-layers:
	@rm -f $(PD)/clock_layers.rpt
	-@$(MAKE) --no-print-directory clock-layers > $(PD)/clock_layers.log 2>&1
	$(PYTHON) scripts/check_pending.py --clock-layers $(PENDING) $(PD)/clock_layers.rpt

# Continuous integration
# The steps run in order and stop at the first failure. Each prints its verdict and time, and
# their logs and a table of results go to build/ci. The layout runs at full size through
# detailed routing, the repair on the routed block and the GDS. The sign-off command checks the
# constraints on the placed DEF, whose audit takes minutes there, against two hours on the
# routed block; it then checks the final DEF's placement, supplies and routing, and equivalence
# takes its netlist. The command's macro check, which compares each macro's LEF, Liberty and
# model and takes about 14 minutes, is left to make signoff; the placement and floorplan checks
# judge where the macros stand.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= 8
CI_STEPS := bench mutants reset synthesis layout pending early layout-checks equivalence floorplan scan clocks
CI_STEP = $(PYTHON) scripts/ci_step.py $(CI_DIR)
LAYOUT_CHECKS := placement,grid,routing

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@printf "%s\n" $(CI_STEPS) > $(CI_DIR)/steps.planned
	@$(CI_STEP) bench --signoff -- signoff run $(CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/ci_bench -j $(CI_JOBS)
	@$(CI_STEP) mutants --signoff -- signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/ci_mutants -j $(CI_JOBS)
	@$(CI_STEP) reset -- $(MAKE) --no-print-directory reset-check
	@$(CI_STEP) synthesis -- $(MAKE) --no-print-directory synth
	@$(CI_STEP) layout --report $(PD)/10_eco.rpt -- $(MAKE) --no-print-directory gds
	@$(CI_STEP) pending -- $(MAKE) --no-print-directory check-pending
	@$(CI_STEP) early --signoff -- signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early -j $(CI_JOBS)
	@$(CI_STEP) layout-checks --signoff -- signoff run $(CONFIG) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff/ci_layout -j $(CI_JOBS)
	@$(CI_STEP) equivalence -- $(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(FINAL_NETLIST)
	@$(CI_STEP) floorplan -- $(MAKE) --no-print-directory check-floorplan check-layout check-spares
	@$(CI_STEP) scan -- $(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FINAL_NETLIST)
	@$(CI_STEP) clocks -- $(MAKE) --no-print-directory check-clock-layers

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/model $(PD)

FORCE:
