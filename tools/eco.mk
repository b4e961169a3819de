# Tool command lines of the metal-only ECO, included by eco/eco.mk

# the patch mapped onto spare cell types: $(1) Liberty files, $(2) cells barred, $(3) netlist out,
# $(4) patch source
PATCH_MAP_RUN = $(SYNTH_TOOL) --top eco_patch $(addprefix --lib ,$(1)) $(addprefix --dont-use ,$(2)) \
  --goal area --no-port-buffers -o $(3) $(4)

# the router's summary lines in its log
ROUTER_SUMMARY_LINES := DRT-0199|DRT-9828
