# Macro placement from the data flow
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros of one master whose path matches a pattern, in name order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Lower-left corner snapped down to the site grid in x and to every eighth row in y, where a
# row boundary is also a multiple of the M4 pitch and the macros' M4 pins fall on tracks. A
# macro stacked on another takes the M4 pitch alone.
proc place_on_grid {inst x y orient {macro_pitch_y ""}} {
  global core_x0 core_y0 site_width row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$macro_pitch_y eq ""} {
    set macro_pitch_y [expr {8 * $row_height}]
  }
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $macro_pitch_y + 1e-6) * $macro_pitch_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

proc macro_x1 {inst} {
  return [expr {double([[$inst getBBox] xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_x0 {inst} {
  return [expr {double([[$inst getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spacing between macros
# Macros closer than the wide-metal spacing (72 nm on M4) break the router's spacing rule
# between their obstructions. Touching is no better, since the supply bars stop 48 nm short of
# a macro's edge and the lowest pins sit 48 nm above it, too near the other obstruction. Backs
# and stacked macros therefore stand the largest spacing of M1 to M4 apart.
set tech [ord::get_db_tech]
set narrowest [expr {round($core_x1 * $dbu)}]
foreach macro $macro_masters {
  set master [[ord::get_db] findMaster $macro]
  set narrowest [expr {min($narrowest, [$master getWidth], [$master getHeight])}]
}
set macro_spacing 0.0
foreach layer_name {M1 M2 M3 M4} {
  set spacing [expr {double([[$tech findLayer $layer_name] getSpacing $narrowest 0]) / $dbu}]
  set macro_spacing [expr {max($macro_spacing, $spacing)}]
}
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]

# Cache block
# Data macros in a row along the south edge and tag macros in a row along the north edge,
# from x = 30 um. Each cache's ways stand in facing pairs: the western way is mirrored so that
# both pin edges face the shared channel. The backs of neighbouring pairs are one macro
# spacing apart, rounded up to the site.
set cache_west 30.0
set pair_x $cache_west
set channels {}
foreach cache {ctx_cache pasid_cache} {
  set data [find_macros fakeram_256x128 *${cache}*]
  set tags [concat [find_macros fakeram7_256x34 *${cache}*] [find_macros fakeram_256x64 *${cache}*]]
  foreach {west east} {0 1 2 3} {
    set data_west [lindex $data $west]
    set data_east [lindex $data $east]
    place_on_grid $data_west $pair_x $core_y0 MY
    set channel_x0 [macro_x1 $data_west]
    place_on_grid $data_east [expr {$channel_x0 + $pin_channel + $site_width - 1e-6}] $core_y0 R0
    set channel_x1 [macro_x0 $data_east]

    # Tags stand over their data macros, with their pins on the same channel
    set tag_west [lindex $tags $west]
    set tag_east [lindex $tags $east]
    set tag_y [expr {$core_y1 - [macro_height $tag_west]}]
    place_on_grid $tag_west [expr {$channel_x0 - [macro_width $tag_west]}] $tag_y MY
    place_on_grid $tag_east $channel_x1 $tag_y R0
    lappend channels [list $channel_x0 $core_y0 $channel_x1 [expr {double([[$data_east getBBox] yMax]) / $dbu}]]
    lappend channels [list [macro_x1 $tag_west] [expr {double([[$tag_east getBBox] yMin]) / $dbu}] \
      $channel_x1 [expr {double([[$tag_east getBBox] yMax]) / $dbu}]]

    set pair_x [expr {[macro_x1 $data_east] + $macro_spacing + $site_width - 1e-6}]
  }
}
set cache_east [macro_x1 $data_east]

# East region
# The fault macros stand back to back with the last tag macro, stacked, with their pins east
# toward the prefetch macro, which shares their pin channel. The page request macro stands
# back to back with the prefetch macro, with its pins toward the root ports. Stacked and
# back-to-back macros keep the macro spacing. The row follows the cache block, so it moves
# with the outline, and must stay clear of the east edge.
set east_margin 30.0
set east_edge_clearance 20.0
set prq [find_macros fakeram7_64x256 *prq*]
set prefetch [find_macros fakeram7_64x256 *fetch*]
set faults [find_macros fakeram7_128x64 *]
set north_x [expr {$cache_east + 2.0}]
set north_y $core_y1
set pitch_y ""
foreach fault $faults {
  place_on_grid $fault [expr {$north_x + $site_width - 1e-6}] [expr {$north_y - [macro_height $fault]}] MY $pitch_y
  set north_y [expr {double([[$fault getBBox] yMin]) / $dbu - $macro_spacing}]
  set pitch_y $m4_pitch
}
set north_x [expr {[macro_x1 [lindex $faults 0]] + $pin_channel + $site_width - 1e-6}]
place_on_grid $prefetch $north_x [expr {$core_y1 - [macro_height $prefetch]}] R0
set north_x [expr {[macro_x1 $prefetch] + $macro_spacing + $site_width - 1e-6}]
place_on_grid $prq $north_x [expr {$core_y1 - [macro_height $prq]}] MY
if {[macro_x1 $prq] > $core_x1 - $east_edge_clearance} {
  error "the north row of the east region reaches within $east_edge_clearance um of the east edge"
}
set fault_bottom [expr {double([[[lindex $faults end] getBBox] yMin]) / $dbu}]
set fault_top [expr {double([[[lindex $faults 0] getBBox] yMax]) / $dbu}]
lappend channels [list [macro_x1 [lindex $faults 0]] $fault_bottom [macro_x0 $prefetch] $fault_top]

# Scoreboard payload
# Both payload macros stand in one column behind the scoreboard strip on the east edge, with
# their pins toward the ATS issue logic on the west, centred between the south edge and the
# north macros.
set payloads [find_macros fakeram_256x64 *ats_issue*]
set payload_height 0.0
foreach payload $payloads {
  set payload_height [expr {$payload_height + [macro_height $payload]}]
}
set payload_x [expr {$core_x1 - $east_margin - [macro_width [lindex $payloads 0]]}]
set north_bottom [expr {double([[$prefetch getBBox] yMin]) / $dbu}]
set payload_y [expr {($core_y0 + $north_bottom + $payload_height) / 2.0}]
foreach payload $payloads {
  place_on_grid $payload $payload_x [expr {$payload_y - [macro_height $payload]}] R0
  set payload_y [expr {double([[$payload getBBox] yMin]) / $dbu}]
}

# Checks
# Every macro is placed, none overlaps another, and the east region clears the cache block.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macro [$inst getName] was not placed"
    }
    lappend macros $inst
  }
}
foreach a $macros {
  foreach b $macros {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {$a ne $b && [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] &&
        [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
      error "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if {[macro_x0 [lindex $faults 0]] < $cache_east} {
  error "the east region's macros reach into the cache block"
}
puts [format "macros: cache block from %.2f to %.2f um" $cache_west $cache_east]

# Halos
# Rows stop short of every macro edge. A channel keeps rows 6 um wide, which the end cells tap.
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pin channels
# Logic may fill a pin channel to a third at most, which keeps room for the hold buffers of
# the macro inputs (about five an input) and the capture registers. The blockage leaves out
# the end cells of the channel's rows, which tap them.
set tap_width [expr {double([[[ord::get_db] findMaster $tap_master] getWidth]) / $dbu}]
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 + $macro_halo_x + $tap_width + $site_width}]
  set x1 [expr {$x1 - $macro_halo_x - $tap_width - $site_width}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $channel_density
}

# Slivers
# A gap between two macro backs in the north row that is narrower than a tapped row piece
# needs, and the strips between the north macros and the core's edge, lose their rows. Cells
# there would reach the rest of the logic only over the macros.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {max(0, ($x0 - $origin_x) / $step)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {max(0, ($x1 - $origin_x + $step - 1) / $step)}]
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $step}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $east_start}] $step
    }
  }
}

set north_row {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMax] > ($core_y1 - 8 * $row_height) * $dbu} {
    lappend north_row [list [macro_x0 $inst] $inst]
    remove_rows [macro_x0 $inst] [expr {double([$box yMax]) / $dbu}] [macro_x1 $inst] $core_y1
  }
}
set north_row [lsort -real -index 0 $north_row]
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set west [lindex $north_row [expr {$i - 1}] 1]
  set east [lindex $north_row $i 1]
  set gap [expr {[macro_x0 $east] - [macro_x1 $west]}]
  if {[$west getOrient] eq "R0" && [$east getOrient] eq "MY" && $gap > 0 && $gap < $min_row_piece} {
    set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin]) / double($dbu)}]
    remove_rows [macro_x1 $west] $bottom [macro_x0 $east] $core_y1
  }
}

write_db $results_dir/2_macros.odb
