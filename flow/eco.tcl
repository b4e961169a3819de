# Timing repair on the routed block
# The last setup, hold and slew misses are repaired on extracted parasitics, in rounds that
# route and extract the changed nets again and are undone when they lose.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results_dir/9_route.odb"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $eco_input
set ::clock_tree_built 1
read_timing_modes {slow fast}
set_dont_use $dont_use_cells
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set extraction [list -ext_model_file $platform/rcx_patterns.rules]
set report [open $results_dir/10_eco.rpt w]
extract_for_timing {*}$extraction
report_mode_slack $report "routed_"
puts $report "routed_max_slew_violations [sta::max_slew_violation_count]"
flush $report

source [file join [file dirname [info script]] hold_trim.tcl]
set start [clock milliseconds]
puts $report "hold_buffers_trimmed [trim_hold_buffers $routed_hold_margin $report]"
puts $report [format "trim_s %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
extract_for_timing {*}$extraction
report_mode_slack $report "trimmed_"
flush $report

# Repair rounds
# Setup keeps 10 ps, since the slew repeaters of the rounds had taken a trial from +20 to +1 ps
# (r14). Hold keeps the routed margin of the settings.
set start [clock milliseconds]
repair_routed_block $extraction 10 $routed_hold_margin
puts $report [format "eco_s %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]

source [file join [file dirname [info script]] clock_rules.tcl]
lassign [mend_clock_layers $results_dir/10_eco_net_layers.rpt] mended left
puts $report "clock_layer_nets_mended $mended"
puts $report "clock_layer_nets_off $left"

source [file join [file dirname [info script]] rcx_resize.tcl]
puts $report "rcx_resized [resize_over_limits $report 4]"

# A split clock net moves the arrivals behind it, so timing is repaired once more and the
# limits are checked again. The first split took fast-corner hold from +10.1 to -0.5 ps
# (run route-14).
if {$clock_nets_split > 0} {
  repair_routed_block $extraction 10 $routed_hold_margin
  puts $report "split_rcx_resized [resize_over_limits $report 4 split_rcx_]"
}
lassign [mend_clock_layers $results_dir/10_eco_net_layers.rpt] mended left
puts $report "clock_layer_nets_mended_after_resize $mended"
puts $report "clock_layer_nets_off_after_resize $left"

# Router markers and wiring
set markers [finish_routed_block]
puts $report "router_violations $markers"
set wiring_faults [wiring_faults]
puts $report "wiring_faults $wiring_faults"

write_db $results_dir/10_eco.odb
write_def $results_dir/10_eco.def

extract_for_timing {*}$extraction
report_mode_slack $report "eco_"
puts $report "eco_max_slew_violations [sta::max_slew_violation_count]"
puts $report "eco_max_capacitance_violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/10_eco_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $results_dir/10_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $results_dir/10_eco_hold_ends.rpt
