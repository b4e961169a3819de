# Global and detailed routing of the block with its clock trees
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set route_input [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "$results_dir/8_cts.odb"}]
# Detailed routing starts only where setup after the global route is no worse than this.
set route_setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -30}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $route_input
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

source $platform/setRC.tcl
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layers $clock_layers

proc elapsed_since {start} {
  format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]
}
set report [open $results_dir/9_route.rpt w]

# Global route
# Signals stay on M2 to M7, and clock nets above the leaves on M6 and M7. The reserved M7
# stripes are obstructions in the database, so the router counts them as used tracks.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set start [clock milliseconds]
tee -variable route_log \
  [list global_route -verbose -guide_file $results_dir/9_route.guide \
    -congestion_report_file $results_dir/9_congestion.rpt]
puts $report "global_route_s [elapsed_since $start]"
regexp {Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> \
  resource demand usage overflow_h overflow_v overflow
puts $report "route_usage_pct $usage"
puts $report "route_overflow $overflow"

estimate_parasitics -global_routing
puts $report [format "grt_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "grt_total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "grt_worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
flush $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/9_grt_ends.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
set start [clock milliseconds]
repair_antennas
check_antennas
puts $report "antenna_s [elapsed_since $start]"

# Detailed route
if {$overflow > 0} {
  close $report
  error "global route left $overflow overflow; detailed routing not started"
}
if {[sta::worst_slack -max] < $route_setup_floor} {
  close $report
  error [format "setup slack %.1f ps after the global route is under %s ps; detailed routing not started" \
    [sta::worst_slack -max] $route_setup_floor]
}
set start [clock milliseconds]
detailed_route -output_drc $results_dir/9_route_drc.rpt -verbose 1
puts $report "detailed_route_s [elapsed_since $start]"

write_db $results_dir/9_route.odb
write_def $results_dir/9_route.def

# Routed figures
set violations 0
if {[file exists $results_dir/9_route_drc.rpt]} {
  set channel [open $results_dir/9_route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts $report "router_violations $violations"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts $report [format "routed_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "routed_total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "routed_worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $report [format "routed_total_negative_hold_slack_ps %.1f" [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/9_route_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $results_dir/9_route_hold_ends.rpt
