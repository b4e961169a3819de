# M7 tracks reserved for the top level's mesh
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $results_dir/3_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# Stripes
# Each obstruction covers the wires of its 16 tracks and no more. Being a wide shape, it asks
# the wide-metal spacing of 72 nm, so the free track on either side of it carries no wire or pin.
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
set total [expr {int(([$die xMax] - round($m7_offset * $dbu)) / round($m7_pitch * $dbu)) + 1}]
set stripes [open $results_dir/m7_reserve.txt w]
puts $stripes "# x0_um x1_um of each reserved M7 stripe, over the whole height"
for {set first [expr {$m7_period_tracks - $m7_reserved_tracks}]} {$first < $total} {incr first $m7_period_tracks} {
  set last [expr {min($first + $m7_reserved_tracks, $total) - 1}]
  set x0 [expr {round(($m7_offset + $first * $m7_pitch) * $dbu) - $half_width}]
  set x1 [expr {round(($m7_offset + $last * $m7_pitch) * $dbu) + $half_width}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
  puts $stripes [format "%.3f %.3f" [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
  incr reserved [expr {$last - $first + 1}]
}
close $stripes
puts [format "m7_reserve: %d of %d M7 tracks reserved (%.1f%%)" $reserved $total [expr {100.0 * $reserved / $total}]]

write_db $results_dir/4_m7_reserve.odb
