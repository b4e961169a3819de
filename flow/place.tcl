# Taps, global and detailed placement
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $results_dir/5_pdn.odb
read_sdc $func_sdc
set_dont_use $dont_use_cells

set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

source [file join [file dirname [info script]] scan_swap.tcl]

# Taps
# Every row piece gets a tap cell at each end, so the 6 um rows of the pin channels are tapped
# too, and taps stand 25 um apart in a checkerboard in longer rows.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
global_connect

# Global placement
# A target under the default spreads the logic over the band and the east region and keeps
# room for the clock tree and hold buffers. The placer raises it where the repaired cells
# need more.
set placement_density 0.55
tee -variable placement_log \
  [list global_placement -timing_driven -routability_driven -density $placement_density]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
estimate_parasitics -placement

# Port buffers and electrical repair
# Every port that switches gets its own buffer at the pin, and slew, capacitance and fanout are
# mended before timing is judged. The buffers are kept through the later repairs, which else
# took out those of the lookup port's inputs where a gate could drive the logic alone.
keep_port_buffers
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement

# Test mode
# Both modes hold test_mode constant, so the timer gives its net no slew, and the repairs
# neither buffer it nor keep its buffers' sizes, yet the slew limits hold there too. Its net is
# repaired once with the case analysis lifted, and every buffer and inverter that it passes
# through is then kept from resizing and removal. scan_en needs none of this, since shift mode
# times it.
set test_port [get_ports test_mode]
unset_case_analysis $test_port
repair_design
set_case_analysis 0 $test_port
estimate_parasitics -placement

set test_nets [list [[$block findBTerm test_mode] getNet]]
set test_cells 0
while {[llength $test_nets] > 0} {
  set net [lindex $test_nets 0]
  set test_nets [lrange $test_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    $inst setDoNotTouch 1
    incr test_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend test_nets [$output getNet]
      }
    }
  }
}
puts "test pin cells kept: $test_cells"

# Constant outputs
# Outputs that the design ties low or high are constant nets as well, and the BUFx2 that
# synthesis puts before them gave 125 ps at the port load. They get a larger buffer, kept.
set constant_outputs 0
set output_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [pin_net $inst A]
  if {$input_net eq "NULL"} {
    continue
  }
  set source [net_driver $input_net]
  if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    $inst swapMaster $output_master
    $inst setDoNotTouch 1
    incr constant_outputs
  }
}
puts "constant outputs: $constant_outputs"

# Setup repair
# The clock is still ideal here, so this only removes what sizing and buffering can mend at
# placement. What remains is an RTL matter.
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement

# Sizing for slack also shrinks drivers of long nets below the slew limit, so the electrical
# repair runs once more.
repair_design
estimate_parasitics -placement

# Detailed placement
detailed_placement
estimate_parasitics -placement

# Repair on the legal placement
# Legalization moves the cells that repair placed in crowded spots: in one run the worst path
# went from +57 to -93 ps, and a second round on the legal positions took it to +84 ps.
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
check_placement -verbose

write_db $results_dir/6_place.odb
write_def $results_dir/6_place.def
write_verilog $results_dir/6_place.v

# Report
set report [open $results_dir/6_place.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "cell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f" \
  $cell_area $tap_area $macro_area $core_area]
puts $report [format "spare_cells %d\nspare_area_um2 %.1f\nspare_area_pct %.2f" \
  $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}]]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "utilization_with_spares_pct %.2f" \
  [expr {100 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
regexp {Final overflow: ([0-9.]+)} $placement_log -> density_overflow
puts $report "placement_density_overflow $density_overflow"
report_checks -path_delay max -group_path_count 5 > $results_dir/6_place_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/6_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/6_place_electrical.rpt
puts $report "max_slew_violations [sta::max_slew_violation_count]"

# Congestion
# A global route of the placed cells gives the overflow to expect; its guides are not kept.
tee -variable route_log \
  [list global_route -allow_congestion -verbose -congestion_report_file $results_dir/6_congestion.rpt]
regexp {Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> \
  resource demand usage overflow_h overflow_v overflow
puts $report "route_usage_pct $usage"
puts $report "route_overflow $overflow"

# Timing on the global route
# Long nets go to the upper layers there, so this is nearer to the routed block than the
# placement estimate. Clocks are still ideal.
estimate_parasitics -global_routing
puts $report [format "grt_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "grt_total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $report "grt_max_slew_violations [sta::max_slew_violation_count]"
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/6_grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $results_dir/6_grt_paths.rpt
close $report
