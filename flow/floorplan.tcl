# Outline, rows and tracks from the synthesized netlist
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $netlist
link_design $design

# Areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Outline
# The core is 2:1, so its width is ten sites for every row of height.
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: %d cells, %.1f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.1f um2" $macro_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_width $die_height]
puts [format "floorplan: starting utilization %.2f%%" [expr {100 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
source $platform/openRoad/make_tracks.tcl

set summary [open $results_dir/floorplan.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.3f\nmacros %d\nmacro_area_um2 %.3f" \
  $cell_count $cell_area $macro_count $macro_area]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $core_margin_x $core_margin_y \
  [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts $summary [format "die_um 0 0 %.3f %.3f\nutilization %.4f" $die_width $die_height $utilization]
close $summary

write_db $results_dir/1_floorplan.odb
