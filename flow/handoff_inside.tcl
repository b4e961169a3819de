# Port timing inside the final block at one corner, for the check of its Liberty view
# The hand-off netlist and SPEF are timed with the corner's hand-off constraints, grade included,
# but with every data port at the edge of clk as the model writer times them, at the load that
# the constraints give the outputs.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set corner $::env(HANDOFF_CORNER)
set figures_file $::env(HANDOFF_FIGURES)
set compare_load 10

read_corner_libraries $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc_without_ports $::env(HANDOFF_SDC)
set_port_references clk $compare_load

set period [get_property [get_clocks clk] period]
set figures [dict create period $period load $compare_load]
lassign [clock_latency_extremes] latest_rise latest_fall earliest_rise earliest_fall
dict set figures {clk max_clock_tree_path rise} $latest_rise
dict set figures {clk max_clock_tree_path fall} $latest_fall
dict set figures {clk min_clock_tree_path rise} $earliest_rise
dict set figures {clk min_clock_tree_path fall} $earliest_fall
set figures [dict merge $figures [port_figures $period]]
write_figures $figures_file $figures
puts [format "handoff_inside: %s, %d figures at a period of %s ps and %s fF, clock tree %.1f to %.1f ps" \
  $corner [dict size $figures] $period $compare_load $earliest_rise $latest_rise]
