# Spare cell groups, placed after global placement and before any repair or legalization
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group
# Two rows. The first row's inputs are tied low and the second row's high, each to the tie cell
# in its own row. The flop is the design's scan flop, so that a flop taken by a change can join
# a chain in metal, and its clock, data, scan input and enable are low.
set spare_rows {
  {SDFHx1 dff} {XOR2x1 xor2} {AOI22x1 aoi22} {OAI22x1 oai22} {AOI21x1 aoi21} {TIELOx1 tielo}
  {BUFx4f buf} {OAI21x1 oai21} {NAND2x1 nand2_0} {NAND2x1 nand2_1} {NAND2x1 nand2_2}
  {NOR2x1 nor2_0} {NOR2x1 nor2_1} {NOR2x1 nor2_2} {INVx2 inv} {INVx1 inv_1} {HB1xp67 hold}
  {TIEHIx1 tiehi}
}
set spare_row_break 6
set spare_pitch 40.0
set spare_reach 25.0
# Reach kept for the group's offset from its point and for a cell at a bin's far corner
set spare_slack 5.0

# Macros with their halos, and the row pieces, in um
set layout_file $results_dir/spare_layout.txt
set sites_file $results_dir/spare_sites.txt
set out [open $layout_file w]
set core [$block getCoreArea]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [format "block %.3f %.3f %.3f %.3f" \
      [expr {double([$box xMin]) / $dbu - $macro_halo_x}] [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo_x}] [expr {double([$box yMax]) / $dbu + $macro_halo_y}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [format "row %.3f %.3f %.3f %.3f" [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}
close $out
puts [exec python3 $repo/scripts/spare_sites.py $layout_file $sites_file \
  --pitch $spare_pitch --reach $spare_reach --slack $spare_slack]

# Row pieces at each y, and the fixed cells on them (taps and end caps), in DBU
set row_pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
  global row_pieces taken
  if {![dict exists $row_pieces $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $row_pieces $y] {
    lassign $piece piece_x0 piece_x1
    if {$x0 >= $piece_x0 && $x1 <= $piece_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span span_x0 span_x1
      if {$x0 < $span_x1 && $x1 > $span_x0} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y x} {
  global row_pieces
  foreach piece [dict get $row_pieces $y] {
    lassign $piece piece_x0 piece_x1 orient
    if {$x >= $piece_x0 && $x < $piece_x1} {
      return $orient
    }
  }
  return R0
}

# Group width, in DBU
set site_dbu [expr {round($site_width * $dbu)}]
set widths {0 0}
set index 0
foreach entry $spare_rows {
  set master [$db findMaster [lindex $entry 0]_ASAP7_75t_L]
  set part [expr {$index < $spare_row_break ? 0 : 1}]
  lset widths $part [expr {[lindex $widths $part] + [$master getWidth]}]
  incr index
}
set group_width [tcl::mathfunc::max {*}$widths]

# Nearest free spot on two neighbouring rows
proc group_spot {x y} {
  global row_ys group_width site_dbu block
  set core_x0 [[$block getCoreArea] xMin]
  set best {}
  set best_cost {}
  set pairs {}
  for {set index 0} {$index < [llength $row_ys] - 1} {incr index} {
    set y0 [lindex $row_ys $index]
    set y1 [lindex $row_ys [expr {$index + 1}]]
    lappend pairs [list [expr {abs(($y0 + $y1) / 2 - $y)}] $y0 $y1]
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair dy y0 y1
    if {$best_cost ne {} && $dy >= $best_cost} {
      break
    }
    set start [expr {$core_x0 + (($x - $group_width / 2 - $core_x0) / $site_dbu) * $site_dbu}]
    for {set step 0} {$step < 400} {incr step} {
      set cost [expr {$dy + $step * $site_dbu}]
      if {$best_cost ne {} && $cost >= $best_cost} {
        break
      }
      foreach left [list [expr {$start + $step * $site_dbu}] [expr {$start - $step * $site_dbu}]] {
        set right [expr {$left + $group_width}]
        if {[span_free $y0 $left $right] && [span_free $y1 $left $right]} {
          set best [list $left $y0 $y1]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

# Groups
# Cells and tie nets are fixed and dont_touch, so that sizing, buffering, hold repair and the
# tree leave them as placed. dont_touch comes after the connections, which it would refuse.
set spare_count 0
set spare_area 0.0
set group_count 0
set group_boxes {}
set sites [open $sites_file]
while {[gets $sites line] >= 0} {
  lassign $line - number x_um y_um
  set spot [group_spot [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]]
  if {$spot eq {}} {
    error "no legal spot for spare group $number near $x_um $y_um"
  }
  lassign $spot left y0 y1
  set prefix spare_g$number
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set x $left
  set index 0
  foreach entry $spare_rows {
    lassign $entry cell suffix
    set part [expr {$index < $spare_row_break ? 0 : 1}]
    set y [expr {$part == 0 ? $y0 : $y1}]
    if {$index == $spare_row_break} {
      set x $left
    }
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set tie [expr {$part == 0 ? $low : $high}]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie
      } elseif {[string match TIE* $cell]} {
        [$inst findITerm [$mterm getName]] connect $tie
      }
    }
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr spare_count
    incr index
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  dict lappend taken $y0 [list $left [expr {$left + $group_width}]]
  dict lappend taken $y1 [list $left [expr {$left + $group_width}]]
  lappend group_boxes [list $left $y0 [expr {$left + $group_width}] [expr {$y1 + ($y1 - $y0)}]]
  incr group_count
}
close $sites
global_connect

# Channel density limits
# Each channel blockage that a group stands in is cut around the group, because the detailed
# placer stopped on fixed spares under a partial blockage (DPL-9532, trial sp1).
proc box_minus {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set pieces {}
  if {$hy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set band_y0 [expr {max($y0, $hy0)}]
  set band_y1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $band_y0 $hx0 $band_y1]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $band_y0 $x1 $band_y1]
  }
  return $pieces
}

set blockages_cut 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density <= 0 || $density >= 100} {
    continue
  }
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach hole $group_boxes {
    set cut {}
    foreach piece $pieces {
      lappend cut {*}[box_minus $piece $hole]
    }
    set pieces $cut
  }
  if {$pieces eq [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    create_blockage -region [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] -max_density $density
  }
  incr blockages_cut
}
puts "channel blockages cut around spare groups: $blockages_cut"
puts [format "spare groups: %d, spare cells: %d, spare area %.1f um2" $group_count $spare_count $spare_area]
