# Metal-only change on the spare cells of a routed base, included by the Makefile

include tools/eco.mk

ECO_NAME ?= eco1
ECO_PATCH ?= eco/counter_clear.patch
BASE_PD ?= $(BUILD)/pd
ECO_DIR ?= $(BUILD)/eco
ECO_CONFIG ?= signoff/$(TOP)_$(ECO_NAME).toml
ECO_RTL := $(ECO_DIR)/rtl
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_ENV = ECO_DIR=$(ECO_DIR) PD_DIR=$(ECO_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS)
ECO_DEF := $(ECO_DIR)/final.def
ECO_NETLIST := $(ECO_DIR)/final.v
ECO_GDS := $(ECO_DIR)/final.gds

.PHONY: eco-rtl eco-synth eco-patch eco-layout eco-gds eco-figures eco-equiv eco-signoff

# Patched RTL
ECO_RTL_COPY = rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL) && cp $(RTL) $(ECO_RTL)/ \
  && patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)

eco-rtl: $(ECO_RTL)/patched

$(ECO_DIR)/rtl.sha: FORCE
	@$(STAMP) $@ --text "$(ECO_RTL_COPY)" $(RTL) $(ECO_PATCH)

$(ECO_RTL)/patched: $(ECO_DIR)/rtl.sha
	$(ECO_RTL_COPY)
	touch $@

# The design description names the patched copy, for the change's own sign-off configuration.
$(ECO_DIR)/design.json: $(ECO_RTL)/patched design.json
	sed 's|"rtl/|"$(ECO_RTL)/|' design.json > $@

# Synthesis of the patched RTL, with the design's own command, constraints and settings
ECO_SYNTH_RUN = $(call SYNTH_RUN,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/files.f,$(SB_ENTRIES),constraints/func.sdc)

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_RTL)/patched FORCE
	@$(STAMP) $@ --text "$(ECO_SYNTH_RUN)" $(ECO_RTL_FILES) tools/synth.tcl $(SDC)

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	printf "%s\n" $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(ECO_SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@$(call SYNTH_SUMMARY,$(ECO_SYNTH_DIR)/synth.log)

# Patch
# The netlists are read with the slow corner's views of the cells that synthesis maps to.
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(foreach macro,$(MACROS),$(ECO_LIB_DIR)/$(macro).lib)
# A select adds its gates to every path through the pins that it takes over, so the patch takes
# only pins and conditions that keep ECO_SELECT_SLACK ps of setup slack in the base.
ECO_SELECT_SLACK ?= 120
ECO_SLACK_FILE := $(ECO_PATCH_DIR)/base_slack.txt
ECO_SLACK = $(ECO_ENV) ECO_BASE=$(BASE_PD)/11_final.odb ECO_NET_SLACK=$(ECO_SLACK_FILE) \
  $(call LAYOUT_RUN,eco/net_slack.tcl,$(ECO_PATCH_DIR)/base_slack.log)

$(ECO_PATCH_DIR)/slack.sha: $(BASE_PD)/11_final.odb FORCE
	@mkdir -p $(ECO_PATCH_DIR)
	@$(STAMP) $@ --text "$(ECO_SLACK)" $(BASE_PD)/11_final.odb eco/net_slack.tcl $(SETTINGS) $(TIMING_INPUTS)

$(ECO_SLACK_FILE): $(ECO_PATCH_DIR)/slack.sha
	$(ECO_SLACK) > /dev/null

ECO_EXTRACT = $(PYTHON) eco/extract_patch.py --layout $(BASE_PD)/final.v --changed $(ECO_SYNTH_NETLIST) \
  --liberty $(ECO_LIBERTY) --inserted 'scan_out*' --slack $(ECO_SLACK_FILE) --select-slack $(ECO_SELECT_SLACK) \
  --out $(ECO_PATCH_DIR)

eco-patch: $(ECO_PATCH_DIR)/edits.txt

$(ECO_PATCH_DIR)/extract.sha: $(ECO_SYNTH_NETLIST) $(BASE_PD)/final.v $(ECO_SLACK_FILE) FORCE
	@$(STAMP) $@ --text "$(ECO_EXTRACT)" $(BASE_PD)/final.v $(ECO_SYNTH_NETLIST) $(ECO_SLACK_FILE) \
	  eco/extract_patch.py eco/netlist.py

$(ECO_PATCH_DIR)/patch.json: $(ECO_PATCH_DIR)/extract.sha
	@mkdir -p $(ECO_PATCH_DIR)
	$(ECO_EXTRACT) > $(ECO_PATCH_DIR)/extract.log 2>&1 || (tail -n 20 $(ECO_PATCH_DIR)/extract.log; exit 1)
	@cat $(ECO_PATCH_DIR)/extract.log
$(ECO_PATCH_DIR)/patch.v: $(ECO_PATCH_DIR)/patch.json

# The patch is mapped onto the spare types of the LVT views alone. HB1 is a delay cell, which
# no stage here uses; a buffer only joins two outputs that are equal and is taken out again.
ECO_SPARE_CELLS := $(subst $() ,$(comma),$(foreach cell,INVx2 BUFx4f NAND2x1 NOR2x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1 XOR2x1,$(cell)_ASAP7_75t_L))
ECO_MAP_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))
ECO_BARRED = $(shell $(PYTHON) eco/spare_types.py $(ECO_SPARE_CELLS) $(ECO_MAP_LIBERTY))
ECO_MAP = $(call PATCH_MAP_RUN,$(ECO_MAP_LIBERTY),$(ECO_BARRED),$(ECO_PATCH_DIR)/mapped.v,$(ECO_PATCH_DIR)/patch.v)

$(ECO_PATCH_DIR)/map.sha: $(ECO_PATCH_DIR)/patch.v FORCE
	@$(STAMP) $@ --text "$(ECO_MAP)" $(ECO_PATCH_DIR)/patch.v eco/spare_types.py

$(ECO_PATCH_DIR)/mapped.v: $(ECO_PATCH_DIR)/map.sha
	@test -n "$(ECO_BARRED)" || { echo "no cell is barred for the patch's synthesis"; exit 1; }
	$(ECO_MAP) > $(ECO_PATCH_DIR)/map.log 2>&1 || (tail -n 20 $(ECO_PATCH_DIR)/map.log; exit 1)
	@$(call SYNTH_SUMMARY,$(ECO_PATCH_DIR)/map.log)

ECO_PLACE = $(PYTHON) eco/place_patch.py --patch $(ECO_PATCH_DIR)/patch.json --mapped $(ECO_PATCH_DIR)/mapped.v \
  --def $(BASE_PD)/final.def --netlist $(BASE_PD)/final.v --slack $(ECO_SLACK_FILE) --prefix $(ECO_NAME)_ \
  --out $(ECO_PATCH_DIR)

$(ECO_PATCH_DIR)/place.sha: $(ECO_PATCH_DIR)/mapped.v $(BASE_PD)/final.def $(BASE_PD)/final.v $(ECO_SLACK_FILE) FORCE
	@$(STAMP) $@ --text "$(ECO_PLACE)" $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/mapped.v \
	  $(BASE_PD)/final.def $(BASE_PD)/final.v $(ECO_SLACK_FILE) eco/place_patch.py eco/netlist.py

$(ECO_PATCH_DIR)/edits.txt: $(ECO_PATCH_DIR)/place.sha
	$(ECO_PLACE)
$(ECO_PATCH_DIR)/placement.rpt $(ECO_PATCH_DIR)/used_spares.txt: $(ECO_PATCH_DIR)/edits.txt

# Connections on the base's database, then routing in a scratch session, splice and final views
ECO_APPLY = $(ECO_ENV) ECO_BASE=$(BASE_PD)/11_final.odb ECO_EDITS=$(ECO_PATCH_DIR)/edits.txt \
  $(call LAYOUT_RUN,eco/apply.tcl,$(ECO_DIR)/apply.log)
ECO_ROUTE = $(ECO_ENV) $(call LAYOUT_RUN,eco/route.tcl,$(ECO_DIR)/route.log)
ECO_SPLICE = $(PYTHON) eco/splice_def.py $(ECO_DIR)/patched.def $(ECO_DIR)/routed_nets.def \
  $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/spliced.def
ECO_FINAL = $(ECO_ENV) $(call LAYOUT_RUN,eco/final.tcl,$(ECO_DIR)/final.log)

eco-layout: $(ECO_DEF)

# Release 1.2's layout as signed off in run route-13. A base rebuilt with other tools or
# scripts would be judged against itself by the frozen check, so the change stops here first.
$(ECO_DIR)/base.checked: $(BASE_PD)/final.def $(BASE_PD)/final.gds $(BASE_PD)/final.v eco/base.sha256
	@mkdir -p $(ECO_DIR)
	@cd $(BASE_PD) && sha256sum --check --strict $(CURDIR)/eco/base.sha256 \
	  || { echo "$(BASE_PD) is not release 1.2's layout (eco/base.sha256)"; exit 1; }
	@touch $@

$(ECO_DIR)/apply.sha: $(ECO_DIR)/base.checked $(ECO_PATCH_DIR)/edits.txt $(BASE_PD)/11_final.odb FORCE
	@$(STAMP) $@ --text "$(ECO_APPLY)" $(ECO_PATCH_DIR)/edits.txt $(BASE_PD)/11_final.odb eco/apply.tcl $(SETTINGS)

$(ECO_DIR)/patched.def: $(ECO_DIR)/apply.sha
	$(ECO_APPLY) > /dev/null
	@grep "^eco edits" $(ECO_DIR)/apply.log
$(ECO_DIR)/changed_nets.txt: $(ECO_DIR)/patched.def

$(ECO_DIR)/route.sha: $(ECO_DIR)/patched.def FORCE
	@$(STAMP) $@ --text "$(ECO_ROUTE)" $(ECO_DIR)/patched.def $(ECO_DIR)/changed_nets.txt eco/route.tcl $(SETTINGS)

# The router's own check must leave no marker on the changed nets.
$(ECO_DIR)/routed_nets.def: $(ECO_DIR)/route.sha eco/route_markers.py
	$(ECO_ROUTE) > /dev/null
	@grep -E "^eco route|$(ROUTER_SUMMARY_LINES)" $(ECO_DIR)/route.log | tail -n 3
	$(PYTHON) eco/route_markers.py $(ECO_DIR)/route_drc.rpt $(ECO_DIR)/changed_nets.txt || { rm -f $@; exit 1; }

$(ECO_DIR)/splice.sha: $(ECO_DIR)/routed_nets.def FORCE
	@$(STAMP) $@ --text "$(ECO_SPLICE)" $(ECO_DIR)/patched.def $(ECO_DIR)/routed_nets.def \
	  $(ECO_DIR)/changed_nets.txt eco/splice_def.py

$(ECO_DIR)/spliced.def: $(ECO_DIR)/splice.sha
	$(ECO_SPLICE)

$(ECO_DIR)/final.sha: $(ECO_DIR)/spliced.def FORCE
	@$(STAMP) $@ --text "$(ECO_FINAL)" $(ECO_DIR)/spliced.def $(ECO_DIR)/changed_nets.txt eco/final.tcl $(SETTINGS)

# No wire of a changed net may come nearer to a clock trunk than the trunk's rule allows.
$(ECO_DEF): $(ECO_DIR)/final.sha eco/rule_spacing.py
	$(ECO_FINAL) > /dev/null
	$(PYTHON) eco/rule_spacing.py $@ $(ECO_DIR)/changed_nets.txt || { rm -f $@; exit 1; }
$(ECO_NETLIST) $(ECO_DIR)/final.odb: $(ECO_DEF)

# GDS, by the project's merge script from the ECO's DEF
ECO_MERGE_GDS = $(PYTHON) scripts/merge_gds.py --def $(ECO_DEF) --tech $(KIT_DIR)/KLayout/asap7.lyt \
  --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
  --top $(TOP) --abstract 'fakeram.*' -o $(ECO_GDS)

eco-gds: $(ECO_GDS)

$(ECO_DIR)/gds.sha: $(ECO_DEF) FORCE
	@$(STAMP) $@ --text "$(ECO_MERGE_GDS)" $(ECO_DEF) scripts/merge_gds.py $(CELL_GDS)

$(ECO_GDS): $(ECO_DIR)/gds.sha
	$(ECO_MERGE_GDS) > $(ECO_DIR)/merge_gds.log 2>&1 || (grep -v "^Warning" $(ECO_DIR)/merge_gds.log | tail -n 20; exit 1)
	@grep -v "^Warning" $(ECO_DIR)/merge_gds.log

# Figures for the run record: timing of the block and of the new paths, spares, rerouted nets
ECO_TIMING = $(ECO_ENV) $(call LAYOUT_RUN,eco/timing.tcl,$(ECO_DIR)/timing.log)

eco-figures: $(ECO_DIR)/figures.rpt

$(ECO_DIR)/timing.sha: $(ECO_DEF) $(ECO_PATCH_DIR)/used_spares.txt FORCE
	@$(STAMP) $@ --text "$(ECO_TIMING)" $(ECO_DIR)/final.odb $(ECO_PATCH_DIR)/used_spares.txt eco/timing.tcl \
	  $(SETTINGS) $(TIMING_INPUTS)

$(ECO_DIR)/timing.rpt: $(ECO_DIR)/timing.sha
	$(ECO_TIMING) > /dev/null
	@cat $@

$(ECO_DIR)/figures.rpt: $(BASE_PD)/final.def $(ECO_DEF) $(ECO_PATCH_DIR)/placement.rpt $(ECO_DIR)/timing.rpt eco/figures.py
	$(PYTHON) eco/figures.py $(BASE_PD)/final.def $(ECO_DEF) $(ECO_PATCH_DIR)/placement.rpt $(ECO_DIR)/timing.rpt -o $@

# Equivalence of the ECO's netlist with the patched RTL
# The check takes a copy of the netlist in which the used spare flops bear the names of the
# registers that they stand for, since it pairs registers by name: under the spares' own names it
# ended with no answer.
ECO_NAMED_NETLIST := $(ECO_DIR)/final_named.v

$(ECO_NAMED_NETLIST): $(ECO_NETLIST) $(ECO_PATCH_DIR)/placement.rpt $(ECO_SYNTH_NETLIST) eco/name_registers.py
	$(PYTHON) eco/name_registers.py $(ECO_PATCH_DIR)/placement.rpt $(ECO_SYNTH_NETLIST) $(ECO_NETLIST) $@

eco-equiv: $(ECO_NAMED_NETLIST) $(ECO_SYNTH_NETLIST)
	@$(call EQUIV_CHECK,$(ECO_DIR)/equiv,$(ECO_NAMED_NETLIST),$(ECO_SYNTH_DIR)/stages,$(SB_ENTRIES),$(ECO_RTL_FILES),scan)

# Sign-off of the ECO against its base
ECO_CHECKS ?= frozen,equiv,timing,drc,lvs,routing,antenna,structure

eco-signoff: $(ECO_GDS) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only $(ECO_CHECKS) --out $(BUILD)/signoff/$(ECO_NAME) -j $(SIGNOFF_JOBS) \
	  -D base=$(BASE_PD) -D eco=$(ECO_DIR) $(SIGNOFF_FLAGS)
