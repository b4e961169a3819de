# Tools of the flow and their command lines, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4

# synthesis: $(1) output folder, $(2) file list, $(3) SB_ENTRIES, $(4) SDC
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(SYNTH_THREADS) $(4)

# the synthesis summary line: $(1) log
SYNTH_SUMMARY = grep -h "\[FLOW-040\]" $(1)

# a layout stage: $(1) stage script, $(2) log
LAYOUT_RUN = $(LAYOUT_TOOL) -no_splash -exit -threads $(LAYOUT_THREADS) -log $(2) $(1)

# the simulator: $(1) file list, $(2) top, $(3) plusargs
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps $(3)

# equivalence of a netlist with the RTL: $(1) work folder, $(2) netlist, $(3) synthesis stages,
# $(4) SB_ENTRIES, $(5) RTL files, $(6) "scan" for a netlist with stitched chains
# The job runs in the resolved folder, since the checker refuses paths through a symbolic link.
# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_CHECK = work=$$(realpath -m $(1)) \
  && $(PYTHON) tools/equiv_job.py $(if $(filter scan,$(6)),--scan) "$$work" $(2) $(3) $(4) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(5) \
  && (cd "$$work" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); \
  status=$$?; \
  grep -h "Verdict:" "$$work/eqcheck.out" 2>/dev/null | sed 's/.*Verdict: /equivalence: /' | cut -c 1-400; \
  test $$status -eq 0 || { echo "equivalence failed (exit $$status), see $$work"; exit 1; }

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -n 1; done
