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
# Each stage script reads STAGE_IN (the netlist or the last stage's DEF) and writes
# $(STAGE_OUT)/$(TOP).def, with settings from flow/settings.tcl.
LAYOUT_STAGES := floorplan place cts route final
floorplan_IN := $(SYNTH_NETLIST)
place_IN := $(BUILD)/floorplan/$(TOP).def
cts_IN := $(BUILD)/place/$(TOP).def
route_IN := $(BUILD)/cts/$(TOP).def
final_IN := $(BUILD)/route/$(TOP).def

define layout_stage
$(1): $(BUILD)/$(1)/$(TOP).def

$(BUILD)/$(1)/inputs.sha: $$($(1)_IN) FORCE
	@$$(STAMP) $$@ --text "$$(call LAYOUT_RUN,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)" \
	  $$($(1)_IN) flow/$(1).tcl flow/settings.tcl $$(SDC)

$(BUILD)/$(1)/$(TOP).def: $(BUILD)/$(1)/inputs.sha
	@mkdir -p $(BUILD)/$(1)
	STAGE_IN=$$($(1)_IN) STAGE_OUT=$(BUILD)/$(1) \
	  $$(call LAYOUT_RUN,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

handoff: $(BUILD)/final/$(TOP).def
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
	rm -rf $(BUILD)/synth $(BUILD)/bench $(BUILD)/model $(addprefix $(BUILD)/,$(LAYOUT_STAGES))

FORCE:
