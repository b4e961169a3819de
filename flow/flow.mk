# Layout from the netlist to the placed block, included by the Makefile or run alone with
# make -f flow/flow.mk

ifndef LAYOUT_RUN
include tools/tools.mk
endif
TOP ?= buxton_iqe
BUILD ?= build
PD ?= $(BUILD)/pd
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_ENV ?= NETLIST=$(SYNTH_NETLIST) PD_DIR=$(PD)

.PHONY: floorplan place scan-flush picture routed-picture floorplan-picture check-floorplan
.DELETE_ON_ERROR:

# Stages
# Each stage runs flow/NAME.tcl on the database of the stage before it (the first on the
# netlist) and writes N_NAME.odb. A stage is redone when the content of its inputs or its
# command changes, which its stamp file records, and not when only their dates do.
STAMP ?= $(PYTHON) scripts/stamp.py
FORCE:
PLACE_STEPS := 1_floorplan 2_macros 3_pins 4_m7_reserve 5_pdn 6_place
PLACED_DB := $(PD)/6_place.odb
PLACED_DEF := $(PD)/6_place.def
FINAL_DB := $(PD)/11_final.odb
FINAL_DEF := $(PD)/final.def
FINAL_NETLIST := $(PD)/final.v
FINAL_GDS := $(PD)/final.gds
TIMING_INPUTS := constraints/func.sdc constraints/shift.sdc constraints/grade.tcl
SETTINGS := flow/settings.tcl tools/layout_hooks.tcl

floorplan: $(PD)/5_pdn.odb
place: $(PLACED_DB)

# $(1) database, $(2) inputs, $(3) command
define stage
$(1:.odb=.sha): $(2) FORCE
	@$$(STAMP) $$@ --text "$(3)" $(2)
$(1): $(1:.odb=.sha)
	@mkdir -p $(PD)
	$(3) > /dev/null
endef
PLACE_EXTRA_6_place := constraints/func.sdc constraints/grade.tcl flow/scan_common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/spare_cells.tcl scripts/spare_sites.py
place_previous := $(SYNTH_NETLIST)
$(foreach step,$(PLACE_STEPS),\
  $(eval $(call stage,$(PD)/$(step).odb,$(place_previous) flow/$(patsubst $(firstword $(subst _, ,$(step)))_%,%,$(step)).tcl $(SETTINGS) $(PLACE_EXTRA_$(step)),$$(LAYOUT_ENV) $$(call LAYOUT_RUN,flow/$(patsubst $(firstword $(subst _, ,$(step)))_%,%,$(step)).tcl,$(PD)/$(step).log)))\
  $(eval place_previous := $(PD)/$(step).odb))

$(PD)/6_place.v $(PD)/scan_chains_placed.txt: $(PLACED_DB)
$(PLACED_DEF): $(PLACED_DB)

# Scan
# Flops become scan flops before placement and are stitched into chains by location after
# global placement, so the placed block and its netlist carry chains. The tree stage stitches
# them again by clock leaf and writes the order that the final netlist holds.
SCAN_NETLIST ?= $(PD)/final.v
SCAN_CHAINS ?= $(PD)/scan_chains.txt
SCAN_SIM ?= $(BUILD)/scan

# Scan flush
# Every chain shifts a pattern longer than the longest chain on the scan-inserted netlist, with
# the kit's cell models. A missing summary line fails like a failed chain.
scan-flush: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan/scan_flush_tb.sv tb/scan/cell_models.py
	@mkdir -p $(SCAN_SIM)
	$(PYTHON) tb/scan/cell_models.py $(SCAN_NETLIST) $(SCAN_SIM)/cells.v
	awk '/^chain/ {printf "%x\n", $$4}' $(SCAN_CHAINS) > $(SCAN_SIM)/lengths.hex
	ls $(SCAN_SIM)/cells.v tb/macros/*.sv $(SCAN_NETLIST) tb/scan/scan_flush_tb.sv > $(SCAN_SIM)/files.f
	$(call SIM_RUN,$(SCAN_SIM)/files.f,scan_flush_tb,+lengths=$(SCAN_SIM)/lengths.hex) > $(SCAN_SIM)/flush.log 2>&1; \
	  status=$$?; grep -E "^chain [0-9]+: .* failed|passed, " $(SCAN_SIM)/flush.log; \
	  test $$status -eq 0 && grep -q "^16 passed, 0 failed$$" $(SCAN_SIM)/flush.log \
	  || { echo "scan flush failed, see $(SCAN_SIM)/flush.log"; exit 1; }

# Clock tree and routing
CTS_INPUT ?= $(PLACED_DB)
CTS_DB := $(PD)/8_cts.odb
ROUTE_DB := $(PD)/9_route.odb
STAGE_ENV = $(LAYOUT_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS) OPENROAD=$(OPENROAD)

.PHONY: cts route clock-report clock-layers
cts: $(CTS_DB)
route: $(ROUTE_DB)

$(eval $(call stage,$(CTS_DB),$(CTS_INPUT) flow/cts.tcl flow/clock_network.tcl flow/clock_spread.tcl flow/scan_common.tcl flow/scan_order.tcl $(SETTINGS) $(TIMING_INPUTS),$$(STAGE_ENV) CTS_INPUT=$(CTS_INPUT) $$(call LAYOUT_RUN,flow/cts.tcl,$(PD)/8_cts.log)))
$(PD)/8_cts.def $(PD)/scan_chains.txt: $(CTS_DB)

$(eval $(call stage,$(ROUTE_DB),$(CTS_DB) flow/route.tcl flow/channel_repeaters.tcl flow/clock_balance.tcl flow/clock_rules.tcl $(SETTINGS) $(TIMING_INPUTS),$$(STAGE_ENV) ROUTE_INPUT=$(CTS_DB) $$(call LAYOUT_RUN,flow/route.tcl,$(PD)/9_route.log)))
$(PD)/9_route.def: $(ROUTE_DB)

# Repair on the routed block
ECO_DB := $(PD)/10_eco.odb
.PHONY: eco
eco: $(ECO_DB)

$(eval $(call stage,$(ECO_DB),$(ROUTE_DB) flow/eco.tcl flow/hold_trim.tcl flow/clock_rules.tcl flow/rcx.tcl flow/rcx_resize.tcl $(SETTINGS) $(TIMING_INPUTS),$$(STAGE_ENV) ECO_INPUT=$(ROUTE_DB) $$(call LAYOUT_RUN,flow/eco.tcl,$(PD)/10_eco.log)))
$(PD)/10_eco.def $(PD)/10_eco.rpt: $(ECO_DB)

# Clock reports
# Insertion delay and skew at the register clock pins, and the layers of every clock net above
# the leaves: from the routes once the block is routed, else from the global router's guides.
CLOCK_DB ?= $(CTS_DB)
PARASITICS ?= placement
clock-report: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) PARASITICS=$(PARASITICS) CLOCK_REPORT=$(PD)/clock_report.rpt \
	  $(call LAYOUT_RUN,scripts/clock_report.tcl,$(PD)/clock_report.log) > /dev/null
	cat $(PD)/clock_report.rpt

KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
clock-layers:
	@for stage in 9_route 10_eco; do \
	  if [ -f $(PD)/$$stage.def ]; then \
	    $(PYTHON) scripts/clock_net_layers.py $(PD)/$$stage.def $(CELL_LEFS) --report $(PD)/clock_layers_$$stage.rpt \
	      | tail -n 1 | sed "s/^/$$stage: /"; \
	  fi; \
	done
	if [ -f $(FINAL_DEF) ]; then \
	  $(PYTHON) scripts/clock_net_layers.py $(FINAL_DEF) $(CELL_LEFS) --report $(PD)/clock_layers.rpt; \
	elif [ -f $(PD)/9_route.def ]; then \
	  $(PYTHON) scripts/clock_net_layers.py $(PD)/9_route.def $(CELL_LEFS) --report $(PD)/clock_layers.rpt; \
	else \
	  $(PYTHON) scripts/clock_net_layers.py $(PD)/8_cts.def $(CELL_LEFS) --guide $(PD)/9_route.guide --report $(PD)/clock_layers.rpt; \
	fi

# Spare cells
# The list of spare cells from the final DEF, with the pattern held to its reach and area
# limits and every spare input tied. A metal-only change starts from this list. The list is then
# read back against the placed DEF, which shows that no later stage moved, resized or untied a spare.
SPARE_LIST := $(PD)/spare_cells.txt
.PHONY: check-spares
check-spares: $(FINAL_DEF) $(PLACED_DEF) scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py write $(FINAL_DEF) $(SPARE_LIST) $(CELL_LEFS) --base
	$(PYTHON) scripts/spare_cells.py check $(PLACED_DEF) $(SPARE_LIST) $(CELL_LEFS) --base --entries

# Leakage of the spare cells at the typical corner, the corner of the sign-off power figure
.PHONY: spare-power
spare-power: $(PD)/spare_power.rpt

$(PD)/spare_power.rpt: $(FINAL_DB) flow/spare_power.tcl
	PD_DIR=$(PD) $(call LAYOUT_RUN,flow/spare_power.tcl,$(PD)/spare_power.log) > /dev/null
	@cat $@

# Pictures
# Drawn by OpenROAD from the DEF, since it can't read the router's database.
picture: $(PD)/placed.png

$(PD)/placed.png: $(PLACED_DEF) flow/picture.tcl
	PD_DIR=$(PD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl > $(PD)/picture.log 2>&1 \
	  || (tail -n 20 $(PD)/picture.log; exit 1)

routed-picture: $(PD)/routed.png

$(PD)/routed.png: $(FINAL_DEF) flow/picture_routed.tcl
	PD_DIR=$(PD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture_routed.tcl > $(PD)/picture_routed.log 2>&1 \
	  || (tail -n 20 $(PD)/picture_routed.log; exit 1)

# The floorplan picture is drawn in KLayout's Python module, with labels and a legend.
floorplan-picture: $(PD)/floorplan_picture.png

$(PD)/floorplan_picture.png: $(PD)/final.def scripts/floorplan_picture.py scripts/clock_net_layers.py
	$(PYTHON) scripts/floorplan_picture.py $(PD)/final.def $(CELL_LEFS) -o $@ > $(PD)/floorplan_picture.log 2>&1 \
	  || (tail -n 20 $(PD)/floorplan_picture.log; exit 1)
	@cat $(PD)/floorplan_picture.log

doc/images/floorplan.png: $(PD)/floorplan_picture.png
	@mkdir -p doc/images
	cp $< $@

doc/images/routed.png: $(PD)/routed.png
	@mkdir -p doc/images
	cp $(PD)/routed_small.png $@

doc/images/placed.png: $(PD)/placed.png
	@mkdir -p doc/images
	cp $(PD)/placed_small.png $@

# Pictures of the wiring
# M6 and M7 with the clock nets above the leaves, the usage of the route stage's global route
# from its guides, and a close-up of the routed wiring (WIRING_AREA, x0 y0 x1 y1 in um). They
# are drawn from the views of $(PD) as they stand and never start the flow, so a missing view
# fails them. make wiring-pictures draws all three and copies them into doc/images.
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
WIRING_AREA ?=
WIRING_PICTURES := clock_m6_m7 congestion wiring
.PHONY: clock-picture congestion-picture wiring-picture wiring-pictures

# $(1) picture name, $(2) command
define draw_picture
	$(2) -o $(PD)/$(1).png > $(PD)/$(1)_picture.log 2>&1 || (tail -n 20 $(PD)/$(1)_picture.log; exit 1)
	@cat $(PD)/$(1)_picture.log
endef

clock-picture:
	$(call draw_picture,clock_m6_m7,$(PYTHON) scripts/clock_layers_picture.py $(FINAL_DEF) $(CELL_LEFS))

congestion-picture:
	$(call draw_picture,congestion,$(PYTHON) scripts/congestion_picture.py $(PD)/9_route.def $(PD)/9_route.guide \
	  $(TECH_LEF) $(CELL_LEFS))

wiring-picture:
	$(call draw_picture,wiring,$(PYTHON) scripts/wiring_picture.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEFS) \
	  $(if $(WIRING_AREA),--area "$(WIRING_AREA)"))

wiring-pictures: clock-picture congestion-picture wiring-picture
	@mkdir -p doc/images
	for name in $(WIRING_PICTURES); do cp $(PD)/$$name.png doc/images/$$name.png || exit 1; done

# Floorplan check
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) NETLIST=$(SYNTH_NETLIST) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
	  > $(PD)/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|passed, ' $(PD)/check_floorplan.log; \
	  grep -q ' 0 failed$$' $(PD)/check_floorplan.log && exit $$status || exit 1

# Final views
# Filler and supply connections on the routed block, then its database, DEF and netlist, and
# the GDS streamed from the DEF. Each step is redone only when the content of its inputs or
# its command changes.
.PHONY: final gds FORCE
final: $(FINAL_DB)
gds: $(FINAL_GDS)

FINAL_RUN = $(STAGE_ENV) FINAL_INPUT=$(ECO_DB) $(call LAYOUT_RUN,flow/final.tcl,$(PD)/11_final.log)

$(PD)/final.sha: $(ECO_DB) FORCE
	@$(STAMP) $@ --text "$(FINAL_RUN)" $(ECO_DB) flow/final.tcl $(SETTINGS)

$(FINAL_DB): $(PD)/final.sha
	$(FINAL_RUN) > /dev/null
$(FINAL_DEF) $(FINAL_NETLIST) $(PD)/11_final.rpt: $(FINAL_DB)

# The kit ships the fakeram SRAMs as abstracts alone, so their cells stay empty in the GDS and
# sign-off takes them as black boxes with their LEF pins.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_GDS = $(PYTHON) scripts/merge_gds.py --def $(FINAL_DEF) --tech $(KIT_DIR)/KLayout/asap7.lyt \
  --lef $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
  --top $(TOP) --abstract 'fakeram.*' -o $(FINAL_GDS)

$(PD)/gds.sha: $(FINAL_DEF) FORCE
	@$(STAMP) $@ --text "$(MERGE_GDS)" $(FINAL_DEF) scripts/merge_gds.py $(CELL_GDS)

$(FINAL_GDS): $(PD)/gds.sha
	$(MERGE_GDS) > $(PD)/merge_gds.log 2>&1 || (grep -v "^Warning" $(PD)/merge_gds.log | tail -n 20; exit 1)
	@grep -v "^Warning" $(PD)/merge_gds.log
