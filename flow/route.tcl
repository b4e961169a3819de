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
read_timing_modes {slow fast}
set_dont_use $dont_use_cells

set_wire_estimates

proc elapsed_since {start} {
  format "%.1f" [expr {([clock milliseconds] - $start) / 1000.0}]
}
set report [open $results_dir/9_route.rpt w]

source [file join [file dirname [info script]] channel_repeaters.tcl]

# SRAM clock buffers beside their pins
# At the tree stage the pin channels were still closed to the detailed placer, which took a
# buffer meant for the top of the prefetch macro's edge 47 um down to the nearest open row, and
# that wire gave 60 ps at the clock pin (trial r20e). With the channels open they go back.
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_sram_[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set outline [$macro getBBox]
    if {[$pin xCenter] - [$outline xMin] < [$outline xMax] - [$pin xCenter]} {
      set x [expr {[$outline xMin] - 2 * $dbu - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$outline xMax] + 2 * $dbu}]
    }
    $inst setLocation $x [expr {[$pin yCenter] - [[$inst getMaster] getHeight] / 2}]
  }
}
detailed_placement
puts $report "channel_repeaters [llength $repeaters]"

# Long nets on the upper layers
# A net that spans over 60 um keeps to M4 to M7, whose wires have a quarter to a half of the
# resistance of M2 and M3. Over the macro rows buffers stand only in the channels, and 200 um
# of lower metal there gave slews of 220 ps on the routed block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$span > 60.0} {
    lappend long_nets [$net getName]
  }
}
keep_net_layers M4-M7 [get_nets $long_nets]
puts $report "upper_layer_nets [llength $long_nets]"

# Clock nets above the leaves
# They keep to M6 and M7 by a rule of their own as well. The clock balance below routes the
# nets that it changes again, and with the layer range of clock nets alone one such route took
# a trunk net 52 um down to M4 and M5 (trial r12). The nets of the balance buffers take the rule
# over from the nets that they split.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]])} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    lappend trunk_nets [$net getName]
  }
}
keep_net_layers [join $clock_layers -] [get_nets $trunk_nets]
puts $report "clock_layer_nets [llength $trunk_nets]"

# Clock-net rule
# The same nets keep twice the spacing on M6 and M7, which halves their coupling to the signals
# beside them. With the layer rule above every one of them stayed on M6 and M7 (trial r14),
# where a wide rule alone had pushed 110 to 200 trunk nets below M6 (run route-1). The short
# nets of the balance buffers below come later and carry the layer rule alone.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts $report "clock_rule_nets [llength $trunk_nets]"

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
puts $report "first_route_overflow $overflow"

estimate_parasitics -global_routing
report_mode_slack $report "grt_"
flush $report

source [file join [file dirname [info script]] clock_balance.tcl]
puts $report "clock_balance_buffers $balance_buffers"
foreach line $balance_profile_lines {
  puts $report $line
}
puts $report [format "clock_balance_spread_ps %.1f" [expr {$latest - $earliest}]]
puts $report "clock_slew_resized $clock_resized"

# Repair on the global route
# Setup and hold are repaired together, since a setup repair alone was taken back for the hold
# that it cost. Slew is left to the repair after detailed routing: repair_design here buffered
# 4,000 nets for margin and cost 170 ps. The changed nets are routed again incrementally, and
# clock nets are not touched.
#
# Detailed routing follows this route's guides, so its overflow is the one that counts. The
# router stores congestion markers for a route that ends with overflow, so the first route's
# markers are removed here and any marker left at the end belongs to this route. Its reroute
# around the congestion can clear an overflow that the first route left.
set start [clock milliseconds]
set markers [$block findMarkerCategory "Global route"]
if {$markers != "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -start_incremental
with_hold_cells repair_timing -skip_pin_swap -hold_margin $global_route_hold_margin
detailed_placement
global_route -end_incremental -guide_file $results_dir/9_route.guide
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers == "NULL" ? 0 : [$markers getMarkerCount]}]
puts $report "route_overflow $overflow"
estimate_parasitics -global_routing
puts $report "grt_repair_s [elapsed_since $start]"
report_mode_slack $report "repaired_grt_"
puts $report "repaired_grt_max_slew_violations [sta::max_slew_violation_count]"
flush $report

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/9_grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $results_dir/9_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} > $results_dir/9_grt_hold_paths.rpt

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

source [file join [file dirname [info script]] clock_rules.tcl]
lassign [mend_clock_layers $results_dir/9_route_net_layers.rpt \
  [list -output_drc $results_dir/9_route_drc.rpt -verbose 1]] mended left
puts $report "clock_layer_nets_mended $mended"
puts $report "clock_layer_nets_off $left"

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
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
report_mode_slack $report "routed_"
close $report
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/9_route_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $results_dir/9_route_hold_ends.rpt
