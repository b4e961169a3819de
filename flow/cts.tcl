# Clock trees for clk and clk_lite, then timing repair on the propagated clocks
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set cts_input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "$results_dir/6_place.odb"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $cts_input
read_sdc $func_sdc
set_dont_use $dont_use_cells

set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well before the registers
# that feed and read them. Their clock pins are taken off the clock net here and joined to the
# nearest leaf buffer of the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend sram_clock_pins $pin
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Clock gates
# The RTL instantiates the smallest gate. Behind it the tree builder puts a long first wire to
# the branch's root buffer, which slowed one gated branch by 120 ps on the routed block.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  }
}

# Clock tree
# The skew bound leaves 15 ps of the 60 ps target for routing. SLVT buffers take the insertion
# delay under the 380 ps target, which LVT buffers missed by 43 ps on the routed block. Gated
# branches that span far get copies of their gate. The builder's own wide rule is turned off,
# for the reason given at the trunk nets below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
build_clock_tree 45 -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] clock_network.tcl]

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of the ungated tree. The macro then sees the latency of the registers
# around it, and no leaf net is stretched to reach it.
set leaf_drivers {}
foreach entry [clock_network [$block findNet clk] 0] {
  lassign $entry net kind
  set driver [$net getFirstOutput]
  if {$kind eq "leaf" && $driver ne "NULL" && [is_repeater [$driver getInst]]} {
    lappend leaf_drivers [$driver getInst]
  }
}
puts "Ungated leaf buffers of clk: [llength $leaf_drivers]"
set dbu [$block getDbUnitsPerMicron]
# The SRAM clock pin loads 25 fF, and rows near some pins are taken, so the buffer is strong.
# A first buffer beside the leaf buffer drives the wire to it, which otherwise slowed the
# shared net's edge past the 50 ps clock limit.
set added_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set feed_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set sram_index 0
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed_net [[$nearest findITerm A] getNet]
  set macro_box [$macro getBBox]
  set outside [expr {2 * $dbu}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $outside}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $outside}]
  }
  set feed_buffer [odb::dbInst_create $block $feed_buffer_master "clkbuf_sram_feed_$sram_index"]
  set wire_net [odb::dbNet_create $block "clknet_sram_feed_$sram_index"]
  $wire_net setSigType CLOCK
  [$feed_buffer findITerm A] connect $feed_net
  [$feed_buffer findITerm Y] connect $wire_net
  $feed_buffer setLocation {*}[$nearest getLocation]
  $feed_buffer setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $added_buffer_master "clkbuf_sram_$sram_index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk from %s, beside %s at %.1f um" [$macro getName] [$feed_net getName] [$nearest getName] \
    [expr {double($nearest_distance) / $dbu}]]
  incr sram_index
}
global_connect
detailed_placement

# Clock gates off the trunk nets
# The router counts a clock gate's clock pin as a register's, and routes a net that reaches
# one on any layer. Where a trunk net also feeds clock gates, the gates get a copy of the
# trunk's driver beside it, fed from the same net, so the trunk keeps to M6 and M7 and the
# gates keep their latency.
set gate_buffers 0
foreach entry [clock_network [$block findNet clk]] {
  lassign $entry net kind
  if {$kind ne "trunk"} {
    continue
  }
  set gate_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
      lappend gate_pins $iterm
    }
  }
  if {![llength $gate_pins]} {
    continue
  }
  set feed_net $net
  set gate_master $added_buffer_master
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set feed_net [[[$driver getInst] findITerm A] getNet]
    set gate_master [[$driver getInst] getMaster]
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[[lindex $gate_pins 0] getInst] getLocation] x y
  }
  set buffer [odb::dbInst_create $block $gate_master "clkbuf_gates_$gate_buffers"]
  set gate_net [odb::dbNet_create $block "clknet_gates_$gate_buffers"]
  $gate_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $gate_net
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $gate_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr gate_buffers
}
puts "Clock gates moved off trunk nets behind $gate_buffers buffers"
global_connect
detailed_placement

source [file join [file dirname [info script]] clock_spread.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
global_connect
detailed_placement
set far_clock_nets [far_clock_nets]
foreach far $far_clock_nets {
  puts "clock net over $clock_reach_um um once legal: $far"
}

# Trunk nets
# The trunk nets get no wider rule here. With double width and spacing on M6 and M7 the global
# router moved some of them below M6 where those layers ran short, the spine's first branches
# among them, and the layer rule forbids that. The route stage gives them double spacing
# alone, together with a layer rule of each net's own.
set trunk_nets 0
foreach entry [clock_network [$block findNet clk]] {
  lassign $entry net kind
  if {$kind eq "trunk"} {
    incr trunk_nets
  }
}
puts "Clock nets above the leaves: $trunk_nets"

# Constraints on the built tree
# Port budgets now count from the mean register arrival of the tree, so both modes are read again.
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement

# Electrical and timing repair
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement

# The room made for hold cells moves others, so setup is repaired once more.
with_hold_cells repair_timing -hold -hold_margin $tree_hold_margin
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# Repair on the legal placement
# Legalization moves the cells that repair placed in crowded spots, which cost up to 150 ps at
# placement; a second round on the legal positions wins it back.
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
with_hold_cells repair_timing -hold -hold_margin $tree_hold_margin
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
check_placement -verbose

write_db $results_dir/8_cts.odb
write_def $results_dir/8_cts.def

# Report
set report [open $results_dir/8_cts.rpt w]
report_mode_slack $report ""
puts $report "max_slew_violations [sta::max_slew_violation_count]"
puts $report "clock_buffers_moved $clock_moved"
puts $report "clock_buffers_split $clock_split"
puts $report "clock_nets_over_reach [llength $far_clock_nets]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $results_dir/8_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 > $results_dir/8_cts_hold_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $results_dir/8_cts_ends.rpt
report_cts -out_file $results_dir/8_cts_tree.rpt
