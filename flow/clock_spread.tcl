# Long nets of the clock tree, shortened without a stage on any path
# Nets of 90 to 140 um from a tree buffer to its farthest load gave 52 to 58 ps at the clock
# pins behind them with BUFx24 as driver (run route-9).

set clock_reach_um 80.0
set clock_reach [expr {round($clock_reach_um * $dbu)}]
set clock_grid 24

proc pin_xy {object} {
  if {[$object getTypeName] eq "dbBTerm"} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc reach_from {x y points} {
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  return $reach
}

# Where a buffer's input comes from
# Only buffers fed by another buffer or inverter move. One behind a clock gate, the clock
# select or the port stays beside it, since a gate's small output took a moved buffer's wire
# at 33 ps of slew and made its branch 18 ps later (trial r20a). A buffer that drives an
# SRAM's clock pin stays beside the pin, whose 25 fF took 57 ps at the end of a moved
# buffer's wire (trial r20b).
proc input_source {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return ""
    }
  }
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    return [pin_xy $driver]
  }
  return ""
}

proc output_loads {inst} {
  set points {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [pin_xy $iterm]
    }
  }
  return $points
}

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
set core [$block getCoreArea]

proc free_point {x y} {
  global keepouts core
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Best place for a buffer between its source and its loads, by a grid search over the box
# that holds them both; returns the place and the farther of the two reaches
proc balanced_place {source loads} {
  global clock_grid
  set xs [list [lindex $source 0]]
  set ys [list [lindex $source 1]]
  foreach point $loads {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set best ""
  for {set i 0} {$i <= $clock_grid} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / $clock_grid}]
    for {set j 0} {$j <= $clock_grid} {incr j} {
      set y [expr {$y0 + ($y1 - $y0) * $j / $clock_grid}]
      if {![free_point $x $y]} {
        continue
      }
      set cost [expr {max([reach_from $x $y [list $source]], [reach_from $x $y $loads])}]
      if {$best eq "" || $cost < [lindex $best 2]} {
        set best [list $x $y $cost]
      }
    }
  }
  return $best
}

# Two groups of loads, cut along x or y where the farther group reaches least from its middle
proc split_loads {iterms} {
  set best ""
  foreach axis {0 1} {
    set keyed {}
    foreach iterm $iterms {
      lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm]
    }
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      set cost 0
      foreach group $groups {
        set points [lmap iterm $group {pin_xy $iterm}]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set cost [expr {max($cost, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $groups]
      }
    }
  }
  return [lindex $best 1]
}

proc place_buffer {inst} {
  set source [input_source $inst]
  set loads [output_loads $inst]
  if {$source eq "" || ![llength $loads]} {
    return ""
  }
  set place [balanced_place $source $loads]
  if {$place eq ""} {
    return ""
  }
  lassign $place x y cost
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $cost
}

# Loads split between a buffer and its copy
proc split_net {net} {
  global block clock_split
  set inst [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    return
  }
  lassign [split_loads $loads] kept moved
  set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$clock_split"]
  set copy_net [odb::dbNet_create $block "clknet_split_$clock_split"]
  $copy_net setSigType CLOCK
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr clock_split
  place_buffer $inst
  place_buffer $copy
}

set clock_split 0

# Moves, in a few passes from the leaves up, since each move changes the net above
# A buffer that reaches far moves to where its input and output nets reach equally far, so the
# wire on each path only moves from one stage to the next.
set clock_nets [lreverse [clock_network [$block findNet clk]]]
set clock_moved {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach entry $clock_nets {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    lassign [pin_xy $driver] x y
    set source [input_source $inst]
    if {$source eq "" || max([reach_from $x $y [output_loads $inst]], [reach_from $x $y [list $source]]) <= $clock_reach} {
      continue
    }
    place_buffer $inst
    lappend clock_moved [$inst getName]
  }
}
set clock_moved [llength [lsort -unique $clock_moved]]

# Splits where a move was not enough
# Reach is measured on the legal placement, since legalizing took one leaf buffer's net from
# under 80 um to 82.8 um and 54.4 ps at a register's clock pin (trial r20f). Only buffers fed by
# another buffer are split, since a copy beside the clock port gave its net 52.5 ps (trial r20d).
detailed_placement
foreach entry $clock_nets {
  set net [lindex $entry 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || [input_source [$driver getInst]] eq ""} {
    continue
  }
  lassign [pin_xy $driver] x y
  if {[reach_from $x $y [output_loads [$driver getInst]]] > $clock_reach} {
    split_net $net
  }
}
puts "clock buffers moved: $clock_moved, split: $clock_split"

# Nets that still reach far, measured again once the placement is legal
proc far_clock_nets {} {
  global block clock_reach dbu
  set far {}
  foreach entry [clock_network [$block findNet clk]] {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_xy $driver] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_xy $iterm]
      }
    }
    set reach [reach_from $x $y $loads]
    if {$reach > $clock_reach} {
      lappend far [format "%s %.1f" [$net getName] [expr {double($reach) / $dbu}]]
    }
  }
  return $far
}
