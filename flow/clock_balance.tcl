# Clock slews and balance on the global route
# The tree builder balances gated against free branches coarsely, and its own bound left 70 ps
# between the earliest and the latest register of clk on the routed block (run route-4), against
# the specification's 60 ps. Arrivals on the global route follow the extracted ones of the
# routed block closely (correlation 0.98), so the early leaves are delayed here. Each leaf
# buffer or clock gate whose registers see clk more than balance_window before the latest
# register gets a delay buffer at its clock input, in rounds that route the new nets and time
# the tree again. Detailed routing then made the deepest gated branches up to 25 ps later, and
# a window of 48 ps gave 60 ps on the routed block, so the window keeps 24 ps in hand.

set balance_clock clk
set balance_window 36.0
set balance_step 10.0
set balance_rounds 5
set balance_master BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The divider's register is clocked at the root and is not a sink of the tree.
set divider_cells {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        lappend divider_cells [get_full_name $cell]
      }
    }
  }
}

# Late arrival at each leaf, in ps
# A leaf is the cell that drives register clock pins: its earliest and latest register.
proc leaf_arrivals {} {
  global balance_clock divider_cells macro_masters
  set leaves [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $balance_clock] -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $macro_masters || [get_full_name $cell] in $divider_cells} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] early late
      dict set leaves $leaf [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    } else {
      dict set leaves $leaf [list $arrival $arrival]
    }
  }
  return $leaves
}

proc leaf_spread {leaves} {
  set early {}
  set late {}
  dict for {leaf range} $leaves {
    lappend early [lindex $range 0]
    lappend late [lindex $range 1]
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Clock slews
# A routed trial (r11) kept 18 clock pins over the 50 ps limit, up to 63 ps, all on nets above
# the leaves in the deepest gated branches, where detailed routing adds most. The driver of each
# clock net whose slew on the global route is over clock_slew_target takes the next larger
# size, in rounds that route the changed nets again. This comes before the balance, which then
# evens out the arrivals that the larger drivers give.
set clock_slew_target 40.0
set clock_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24 ICGx3 ICGx4 ICGx5}
set clock_resized 0
for {set round 1} {$round <= 4} {incr round} {
  set resize {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_target || [$driver isDoNotTouch]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
      continue
    }
    set index [lsearch -exact $clock_sizes $size]
    if {$index < 0 || $size in {BUFx24 ICGx5}} {
      continue
    }
    set larger [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]_$flavour]
    if {$larger ne "NULL"} {
      lappend resize [list $driver $larger]
    }
  }
  puts "clock slew round $round: [llength $resize] drivers over [format %.0f $clock_slew_target] ps"
  if {[llength $resize] == 0} {
    break
  }
  global_route -start_incremental
  foreach item $resize {
    lassign $item driver larger
    $driver swapMaster $larger
    incr clock_resized
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "clock drivers resized for slew: $clock_resized"

# Leaves ahead of the latest register before the balance
# The first round's count is the number of leaves whose earliest register leads the latest one
# by more than the window, so it follows the latest arrival, which a single leaf sets. The
# profile gives that count for windows around balance_window, and the leaves at the latest end.
proc balance_profile {leaves latest} {
  global balance_profile_lines
  set balance_profile_lines [list "clock_balance_leaves [dict size $leaves]"]
  foreach window {28 32 36 40 44} {
    set count 0
    dict for {leaf range} $leaves {
      if {[lindex $range 0] < $latest - $window} {
        incr count
      }
    }
    lappend balance_profile_lines "clock_balance_early_by_${window}_ps $count"
  }
  foreach line $balance_profile_lines {
    puts $line
  }
  set lates {}
  dict for {leaf range} $leaves {
    lappend lates [list [lindex $range 1] $leaf]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $lates] 0 4] {
    puts [format "clock balance latest leaf %s %.1f ps" [lindex $item 1] [lindex $item 0]]
  }
}

set balance_buffers 0
for {set round 1} {1} {incr round} {
  set leaves [leaf_arrivals]
  lassign [leaf_spread $leaves] earliest latest
  puts [format "clock balance round %d: %s registers from %.1f to %.1f ps, spread %.1f ps" \
    $round $balance_clock $earliest $latest [expr {$latest - $earliest}]]
  if {$round == 1} {
    balance_profile $leaves $latest
  }
  if {$round > $balance_rounds} {
    break
  }
  set floor [expr {$latest - $balance_window}]
  set early_leaves {}
  dict for {leaf range} $leaves {
    lassign $range early late
    if {$early < $floor && $late + $balance_step <= $latest} {
      lappend early_leaves $leaf
    }
  }
  if {[llength $early_leaves] == 0} {
    break
  }

  global_route -start_incremental
  foreach leaf $early_leaves {
    set cell [get_cells $leaf]
    set input [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $balance_master -load_pins $input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance_net]
    [sta::sta_to_db_net [get_nets -of_objects $input]] setSigType CLOCK
    incr balance_buffers
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "clock balance buffers: $balance_buffers"
