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

.PHONY: all synth floorplan place cts route final handoff bench model \
        signoff signoff-design signoff-early versions clean FORCE
.DELETE_ON_ERROR:

all: final

# Synthesis
SB_ENTRIES ?= 128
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
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

comma := ,

# Layout
# Each step runs flow/NAME.tcl, which reads the last step's database from $(PD) (the first reads
# the netlist) and writes N_NAME.odb there. A stage target stands for its last step.
PD := $(BUILD)/pd
LAYOUT_STEPS := 1_floorplan 2_macros 3_pins 4_place 5_cts 6_route 7_final
LAYOUT_ENV := NETLIST=$(SYNTH_NETLIST) PD_DIR=$(PD)

floorplan: $(PD)/3_pins.odb
place: $(PD)/4_place.odb
cts: $(PD)/5_cts.odb
route: $(PD)/6_route.odb
final: $(PD)/7_final.odb

define layout_step
$(PD)/$(1).inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ --text "$$(call LAYOUT_RUN,flow/$(3).tcl,$(PD)/$(1).log)" \
	  $(2) flow/$(3).tcl flow/settings.tcl $$(SDC)

$(PD)/$(1).odb: $(PD)/$(1).inputs.sha
	@mkdir -p $(PD)
	$$(LAYOUT_ENV) $$(call LAYOUT_RUN,flow/$(3).tcl,$(PD)/$(1).log) > /dev/null
endef
layout_previous := $(SYNTH_NETLIST)
$(foreach step,$(LAYOUT_STEPS),\
  $(eval $(call layout_step,$(step),$(layout_previous),$(word 2,$(subst _, ,$(step)))))\
  $(eval layout_previous := $(PD)/$(step).odb))

handoff: $(PD)/7_final.odb
	$(MAKE) -f flow/handoff.mk TOP=$(TOP) BUILD=$(BUILD)

# Simulation
# The bench runs once for each entry of design.json's plusargs, with the macros' and the kit
# cells' own models.
bench: $(BUILD)/bench/passed

$(BUILD)/bench/inputs.sha: FORCE
	@$(STAMP) $@ --text "$(call SIM_RUN,$(BUILD)/bench/files.f,$(TOP)_tb,)" \
	  design.json $(RTL) $(BENCH) $(wildcard tb/macros/*.sv tb/cells/*.sv)

$(BUILD)/bench/passed: $(BUILD)/bench/inputs.sha
	@mkdir -p $(BUILD)/bench
	@rm -f $@
	ls $(RTL) tb/macros/*.sv tb/cells/*.sv $(BENCH) > $(BUILD)/bench/files.f
	$(PYTHON) scripts/design_files.py plusargs | while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',_'); \
	  $(call SIM_RUN,$(BUILD)/bench/files.f,$(TOP)_tb,$$plusargs) > $(BUILD)/bench/$$name.log 2>&1; \
	  if [ "$$(tail -n 1 $(BUILD)/bench/$$name.log)" = "BENCH PASS" ]; then echo "pass $$name"; \
	  else echo "FAIL $$name: $(BUILD)/bench/$$name.log"; exit 1; fi; \
	done
	touch $@

# Protocol models
# Each Murphi model under model/ is compiled and must finish with no error within five minutes.
MODELS := $(patsubst model/%.m,$(BUILD)/model/%.log,$(wildcard model/*.m))

model: $(MODELS)

$(BUILD)/model/%.log: model/%.m
	@mkdir -p $(BUILD)/model
	rumur --output $(BUILD)/model/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$* > $@.part 2>&1 || (tail -n 30 $@.part; exit 1)
	mv $@.part $@

# Sign-off
EARLY_DB ?= $(SYNTH_NETLIST)

signoff-design:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/design

signoff-early: $(EARLY_DB)
	signoff run $(CONFIG) --early $(EARLY_DB) --out $(BUILD)/signoff/early

signoff: final
	signoff run $(CONFIG) --out $(BUILD)/signoff/$(TOP)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/model $(PD)

FORCE:
