# Floorplan and scan targets of the plan, held against the placed block and the layout settings

# Inputs
# The placed DEF and the synthesized netlist, from the environment or the build folder.
set repo [file normalize [file join [file dirname [info script]] ..]]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$repo/build/pd/6_place.def"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$repo/build/synth/buxton_iqe.v"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS %-42s %s" $name $detail]
  } else {
    incr failed
    puts [format "FAIL %-42s %s" $name $detail]
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

foreach file [list $def_file $netlist] {
  if {![file readable $file]} {
    check "input $file" 0 "not readable"
    finish
  }
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# Outline
check "outline 2:1, long edges N and S" [expr {abs($die_w / $die_h - 2.0) < 0.01 && abs($core_w / $core_h - 2.0) < 0.01}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_w $die_h $core_w $core_h]

# Starting utilization
# Synthesized cell area plus macro area over the core, with areas from the LEF masters.
set netlist_area 0.0
set netlist_cells 0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr netlist_cells
    }
  }
}
close $stream
set utilization [expr {100.0 * $netlist_area / ($core_w * $core_h)}]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
check "starting utilization 62 +- 1 %" [expr {abs($utilization - 62.0) <= 1.0}] \
  [format "%.2f %% (%d cells and macros, %.1f um2), %.2f %% with %.1f um2 of spare cells" $utilization \
    $netlist_cells $netlist_area [expr {100.0 * ($netlist_area + $spare_area) / ($core_w * $core_h)}] $spare_area]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macros_of {master pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set ctx_data [macros_of fakeram_256x128 *ctx_cache*]
set ctx_tags [macros_of fakeram7_256x34 *ctx_cache*]
set pasid_data [macros_of fakeram_256x128 *pasid_cache*]
set pasid_tags [macros_of fakeram_256x64 *pasid_cache*]
set payloads [macros_of fakeram_256x64 *ats_issue*]
set faults [macros_of fakeram7_128x64 *fault*]
set prq [macros_of fakeram7_64x256 *prq*]
set prefetch [macros_of fakeram7_64x256 *fetch*]
set counts [list [llength $ctx_data] [llength $ctx_tags] [llength $pasid_data] [llength $pasid_tags] \
  [llength $payloads] [llength $faults] [llength $prq] [llength $prefetch]]
check "22 macros by master and unit" [expr {$counts eq {4 4 4 4 2 2 1 1} && [llength $macros] == 22}] \
  "ctx data, tag, PASID data, tag, payload, fault, page request, prefetch: $counts"

set outside {}
set loose {}
set off_track {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose [$inst getName]
  }
  # The macros' M4 pins stand 12 nm above a multiple of the 48 nm M4 pitch.
  if {[$box yMin] % 48 != 0 || [$inst getOrient] ni {R0 MY}} {
    lappend off_track [$inst getName]
  }
}
check "macros inside the core" [expr {[llength $outside] == 0}] "outside: [llength $outside] $outside"
check "macros fixed" [expr {[llength $loose] == 0}] "not fixed: [llength $loose] $loose"
check "macro pins on M4 tracks" [expr {[llength $off_track] == 0}] "off track: [llength $off_track] $off_track"

set cache_east 0
foreach inst [concat $ctx_data $pasid_data] {
  set cache_east [expr {max($cache_east, [[$inst getBBox] xMax])}]
}
set cache_west [[[lindex $ctx_data 0] getBBox] xMin]
check "cache block from about 30 um" [expr {[um $cache_west] >= 25 && [um $cache_west] <= 35 && [um $cache_east] <= 210}] \
  [format "data row from %.2f to %.2f um" [um $cache_west] [um $cache_east]]

# Rows of macros
set south_bad {}
foreach inst [concat $ctx_data $pasid_data] {
  if {[[$inst getBBox] yMin] != [$core yMin]} {
    lappend south_bad [$inst getName]
  }
}
check "data macros on the south edge" [expr {[llength $south_bad] == 0}] "not flush: [llength $south_bad] $south_bad"
set north_bad {}
foreach inst [concat $ctx_tags $pasid_tags $prq $prefetch] {
  if {[$core yMax] - [[$inst getBBox] yMax] > 2.16 * $dbu} {
    lappend north_bad [$inst getName]
  }
}
set fault_top 0
foreach inst $faults {
  set fault_top [expr {max($fault_top, [[$inst getBBox] yMax])}]
}
if {$fault_top < [$core yMax] - 2.16 * $dbu} {
  lappend north_bad "fault stack"
}
check "tag and north macros on the north edge" [expr {[llength $north_bad] == 0}] \
  "more than 2.16 um below it: [llength $north_bad] $north_bad"

# Facing pairs
# The western macro of a pair is mirrored, so that both pin edges face one channel of
# about 8 um.
proc pair_channel {west east} {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    return -1
  }
  return [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
set pair_errors {}
set channels {}
foreach row [list $ctx_data $ctx_tags $pasid_data $pasid_tags] {
  foreach {west east} $row {
    set channel [pair_channel $west $east]
    lappend channels [format %.2f $channel]
    if {$channel < 7.5 || $channel > 9.0} {
      lappend pair_errors "[$west getName]/[$east getName]"
    }
  }
}
foreach {data tags} [list $ctx_data $ctx_tags $pasid_data $pasid_tags] {
  foreach {data_west data_east} $data {tag_west tag_east} $tags {
    if {abs([[$data_west getBBox] xMax] - [[$tag_west getBBox] xMax]) > 0.1 * $dbu ||
        [[$data_east getBBox] xMin] != [[$tag_east getBBox] xMin]} {
      lappend pair_errors "tags over [$data_west getName]"
    }
  }
}
set fault_channel [pair_channel [lindex $faults 0] [lindex $prefetch 0]]
check "cache ways in facing pairs" [expr {[llength $pair_errors] == 0}] "channels $channels um; $pair_errors"

# East region
set east_errors {}
foreach inst [concat $payloads $faults $prq $prefetch] {
  set box [$inst getBBox]
  if {[$box xMin] < $cache_east} {
    lappend east_errors "[$inst getName] west of the cache block's east edge"
  }
  if {[$die xMax] - [$box xMax] < 20 * $dbu} {
    lappend east_errors "[$inst getName] within 20 um of the east edge"
  }
}
set east_gap [um [expr {[$die xMax] - [[[lindex $prq 0] getBBox] xMax]}]]
foreach inst $payloads {
  set east_gap [expr {min($east_gap, [um [expr {[$die xMax] - [[$inst getBBox] xMax]}]])}]
}
check "east region macros 20 um from the edge" [expr {[llength $east_errors] == 0}] \
  [format "least distance %.2f um %s" $east_gap $east_errors]

set orient_errors {}
foreach inst $payloads {
  if {[$inst getOrient] ne "R0"} {
    lappend orient_errors "[$inst getName] [$inst getOrient]"
  }
}
if {[[lindex $prq 0] getOrient] ne "MY"} {
  lappend orient_errors "page request [[lindex $prq 0] getOrient]"
}
foreach inst $faults {
  if {[$inst getOrient] ne "MY"} {
    lappend orient_errors "[$inst getName] [$inst getOrient]"
  }
}
if {$fault_channel < 7.5 || $fault_channel > 9.0} {
  lappend orient_errors [format "fault and prefetch channel %.2f um" $fault_channel]
}
check "east region orientations" [expr {[llength $orient_errors] == 0}] \
  "payload R0, page request MY, faults MY facing prefetch R0: $orient_errors"

# Spacing between macros
# Two macros stand apart by at least the largest spacing that M1 to M4 ask beside a shape as
# wide as a macro's obstruction. Touching is no better: the supply bars stop 48 nm short of a
# macro's edge and the lowest pins sit 48 nm above it, both too near the other obstruction.
set narrowest [$die dx]
foreach inst $macros {
  set narrowest [expr {min($narrowest, [[$inst getMaster] getWidth], [[$inst getMaster] getHeight])}]
}
set macro_spacing 0
foreach layer_name {M1 M2 M3 M4} {
  set macro_spacing [expr {max($macro_spacing, [[[$db getTech] findLayer $layer_name] getSpacing $narrowest 0])}]
}
set close_pairs {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $macro_spacing} {
      lappend close_pairs [format "%s/%s %.3f um" [[lindex $macros $i] getName] [[lindex $macros $j] getName] \
        [um $distance]]
    }
  }
}
check "macros apart by the wide spacing" [expr {[llength $close_pairs] == 0}] \
  [format "spacing %.3f um; %d pairs closer: %s" [um $macro_spacing] [llength $close_pairs] [lrange $close_pairs 0 2]]

# Pins
# Edges and layers by interface, from the plan's floorplan.
proc port_edge {name} {
  switch -glob $name {
    m_axi_* - s_axil_* - lite_phase {return north}
    lk_* - iotlb_* {return west}
    rp_* {return east}
    default {return south}
  }
}
set edge_layers {north {M5 M7} south {M5 M7} west {M4 M6} east {M4 M6}}
set m7_stripes {}
set m7 [[$db getTech] findLayer M7]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend m7_stripes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
proc on_stripe {x0 x1} {
  global m7_stripes
  foreach stripe $m7_stripes {
    if {$x1 > [lindex $stripe 0] && $x0 < [lindex $stripe 1]} {
      return 1
    }
  }
  return 0
}
set count {north 0 south 0 west 0 east 0}
set pin_errors {}
set scan_south 0
set supply_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend supply_errors "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    if {[llength $bpins] == 0} {
      lappend supply_errors "$name has no pins"
    }
    continue
  }
  if {[llength $bpins] != 1} {
    lappend pin_errors "$name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  dict incr count $edge
  if {[regexp {^scan_(in|out)\[\d+\]$} $name] && $edge eq "south"} {
    incr scan_south
  }
  set expected [port_edge [regsub {\[.*} $name {}]]
  if {$edge ne $expected || $layer ni [dict get $edge_layers $expected]} {
    lappend pin_errors "$name on $edge $layer"
  } elseif {$edge in {north south} && [$box xMin] < $cache_east} {
    lappend pin_errors "$name west of the east region"
  } elseif {$layer eq "M7" && [on_stripe [$box xMin] [$box xMax]]} {
    lappend pin_errors "$name on a reserved M7 stripe"
  }
}
check "pins on their edges and layers" [expr {[llength $pin_errors] == 0}] \
  "N [dict get $count north] S [dict get $count south] W [dict get $count west] E [dict get $count east]; [llength $pin_errors] off: [lrange $pin_errors 0 4]"
check "16 scan chain ports on the south edge" [expr {$scan_south == 32}] "$scan_south scan_in and scan_out bits there"
check "supply pins on M9" [expr {[llength $supply_errors] == 0}] "[lrange $supply_errors 0 4]"

# M7 reservation
# A third of the M7 tracks, in equal stripes at one period over the whole height.
set m7_tracks 0
set m7_reserved 0
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m7} {
    foreach x [$grid getGridX] {
      incr m7_tracks
      if {[on_stripe [expr {$x - 16}] [expr {$x + 16}]]} {
        incr m7_reserved
      }
    }
  }
}
set widths {}
set periods {}
set full_height 1
set previous ""
foreach stripe [lsort -integer -index 0 $m7_stripes] {
  lappend widths [expr {[lindex $stripe 1] - [lindex $stripe 0]}]
  if {$previous ne ""} {
    lappend periods [expr {[lindex $stripe 0] - $previous}]
  }
  set previous [lindex $stripe 0]
  if {[lindex $stripe 2] > [$die yMin] || [lindex $stripe 3] < [$die yMax]} {
    set full_height 0
  }
}
set share [expr {$m7_tracks ? 100.0 * $m7_reserved / $m7_tracks : 0}]
check "M7 reservation, a third in stripes" [expr {$share >= 33.0 && $share <= 34.5 && [llength [lsort -unique $periods]] == 1 && \
  [llength [lsort -unique [lrange $widths 0 end-1]]] == 1 && $full_height}] \
  [format "%d of %d tracks (%.1f %%), %d stripes, period %s nm" $m7_reserved $m7_tracks $share [llength $m7_stripes] [lsort -unique $periods]]

set grid_on_stripes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set on_m7 [expr {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"}]
      } else {
        set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
      }
      if {$on_m7 && [on_stripe [$box xMin] [$box xMax]]} {
        incr grid_on_stripes
      }
    }
  }
}
check "power grid off the reserved M7" [expr {$grid_on_stripes == 0}] "$grid_on_stripes grid shapes on the stripes"

# M7 pins beside the stripes
# A stripe is one wide shape, so an M7 pin that runs beside it needs the wide-metal spacing
# from it, which rules out the free track next to each stripe.
set close_m7 {}
set m7_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      incr m7_pins
      foreach stripe $m7_stripes {
        lassign $stripe x0 x1 y0 y1
        set run [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        set gap [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
        if {$run > 0 && $gap < [$m7 getSpacing [expr {$x1 - $x0}] $run]} {
          lappend close_m7 [format "%s %.3f um" [$bterm getName] [um $gap]]
        }
      }
    }
  }
}
check "M7 pins clear of the stripes" [expr {$m7_pins > 0 && [llength $close_m7] == 0}] \
  "$m7_pins M7 pins, [llength $close_m7] within spacing of a stripe: [lrange $close_m7 0 2]"

# Routing layers in the layout settings
# No set_routing_layers range and no layer list of the flow reaches above M7.
set layer_errors {}
foreach script [glob -nocomplain $repo/flow/*.tcl] {
  set stream [open $script]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {set_routing_layers|signal_layers|clock_layers|max_routing_layer|MAX_ROUTING_LAYER} $line] &&
        [regexp {\mM(8|9)\M|\mPad\M} $line]} {
      lappend layer_errors "[file tail $script]:$number"
    }
  }
  close $stream
}
set layer_settings ""
set stream [open $repo/flow/settings.tcl]
set settings_text [read $stream]
close $stream
regexp {set signal_layers \{(\S+) (\S+)\}} $settings_text -> signal_low signal_high
check "signal layers up to M7" [expr {[llength $layer_errors] == 0 && [info exists signal_high] && $signal_high eq "M7"}] \
  "signal layers [expr {[info exists signal_low] ? "$signal_low to $signal_high" : "not found"}]; $layer_errors"

# Keep-outs
# No cell within a macro's halo, logic in a pin channel at most to its density cap, nothing in
# the slivers between macro backs, and every cell within 30 um of a tap in its row.
set halo_x [expr {round(0.9 * $dbu)}]
set halo_y [expr {round(0.5 * $dbu)}]
set in_halo 0
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps [$box yMin] [$box xMin]
  } else {
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set channel_boxes {}
foreach row [list $ctx_data $ctx_tags $pasid_data $pasid_tags] {
  foreach {west east} $row {
    lappend channel_boxes [list [[$west getBBox] xMax] [[$east getBBox] yMin] [[$east getBBox] xMin] [[$east getBBox] yMax]]
  }
}
set sliver_boxes {}
set north_row {}
foreach inst [concat $ctx_tags $pasid_tags $faults $prq $prefetch] {
  lappend north_row [list [[$inst getBBox] xMin] $inst]
}
set north_row [lsort -integer -index 0 $north_row]
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set west [lindex $north_row [expr {$i - 1}] 1]
  set east [lindex $north_row $i 1]
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {[$west getOrient] eq "R0" && [$east getOrient] eq "MY" && $gap > 0 && $gap < 14 * $dbu} {
    lappend sliver_boxes [list [[$west getBBox] xMax] [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}] \
      [[$east getBBox] xMin] [$core yMax]]
  }
}
set in_sliver 0
set channel_area {}
set far_from_tap 0
foreach cell $cells {
  lassign $cell x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      incr in_halo
      break
    }
  }
  foreach sliver $sliver_boxes {
    lassign $sliver sx0 sy0 sx1 sy1
    if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
      incr in_sliver
    }
  }
  set index 0
  foreach channel $channel_boxes {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x0 >= $cx0 && $x1 <= $cx1 && $y0 >= $cy0 && $y1 <= $cy1} {
      dict incr channel_area $index [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
    incr index
  }
  set nearest 1e12
  if {[dict exists $taps $y0]} {
    foreach tap [dict get $taps $y0] {
      set nearest [expr {min($nearest, abs($tap - $x0))}]
    }
  }
  if {$nearest > 30 * $dbu} {
    incr far_from_tap
  }
}
check "no cells in macro halos" [expr {$in_halo == 0}] "$in_halo cells within 0.9 um (x) or 0.5 um (y) of a macro"
set fullest 0.0
set index 0
foreach channel $channel_boxes {
  lassign $channel cx0 cy0 cx1 cy1
  set area [expr {[dict exists $channel_area $index] ? [dict get $channel_area $index] : 0}]
  set fullest [expr {max($fullest, 100.0 * $area / (double($cx1 - $cx0) * ($cy1 - $cy0)))}]
  incr index
}
check "no cells between macro backs" [expr {$in_sliver == 0}] "$in_sliver cells in [llength $sliver_boxes] slivers"
check "pin channels keep room for hold buffers" [expr {$fullest <= 40.0}] \
  [format "fullest of %d channels %.1f %% of its area" [llength $channel_boxes] $fullest]
check "cells within 30 um of a tap in their row" [expr {$far_from_tap == 0}] "$far_from_tap cells farther"

finish
