# Clock nets off their layers
# The router keeps a clock net above the leaves on M6 and M7 as far as it can. Where a trunk
# net must change M6 tracks beside a stack of grid vias, the double spacing leaves no room for
# the jog on M7, and the router took it on M4 and M5 (0.48 um in trial r17, 0.13 um after the
# repair of run route-5). Such a net loses the spacing rule, keeps its layers and is routed
# again, which put it back on M6 and M7.
proc mend_clock_layers {report_file {route_args {}}} {
  set block [ord::get_db_block]
  set mended 0
  for {set round 1} {$round <= 3} {incr round} {
    set nets {}
    foreach name [nets_off_layers $report_file] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend nets $net
      }
    }
    puts "clock layer round $round: [llength $nets] clock nets off their layers"
    if {[llength $nets] == 0} {
      break
    }
    global_route -start_incremental
    foreach net $nets {
      $net setNonDefaultRule NULL
      odb::dbWire_destroy [$net getWire]
      incr mended
    }
    global_route -end_incremental
    detailed_route {*}$route_args
  }
  set left 0
  foreach name [nets_off_layers $report_file] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr left
    }
  }
  return [list $mended $left]
}
