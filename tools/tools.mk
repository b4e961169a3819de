# Tools of the flow and their command lines, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4

# synthesis: $(1) output folder, $(2) file list, $(3) SB_ENTRIES, $(4) SDC
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4)

# a layout stage: $(1) stage script, $(2) log
LAYOUT_RUN = $(LAYOUT_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS) -log $(2) $(1)

# the simulator: $(1) file list, $(2) top, $(3) plusargs
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps $(3)

# equivalence: $(1) job file
EQUIV_RUN = $(EQUIV_TOOL) --config $(1)

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -n 1; done
