# LEF abstract of the final block for the top level
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set handoff_input $::env(HANDOFF_INPUT)
set handoff_lef $::env(HANDOFF_LEF)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $handoff_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

# Reserved M7 stripes
# Inside the block each stripe is an obstruction that kept the router out. The top draws its
# mesh there, so the abstract must leave the stripes open: they are taken out of this session
# before the abstract is written, and the database on disk keeps them.
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $stripes] == 0} {
  error "no reserved M7 stripe in $handoff_input"
}

# Abstract
# A bloat factor of 8 merges the block's own M7 shapes no further than the free track beside
# each stripe. The default of 10 joined shapes across the stripes and closed them.
write_abstract_lef -bloat_factor 8 $handoff_lef

# Read-back
# The abstract is read as a library cell and held against the block: outline, every port with
# its direction, supply pins on M9, the M8 straps, and M7 shapes kept the wide-metal spacing
# clear of every reserved stripe.
read_lef -library $handoff_lef
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster [$block getName]]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$handoff_lef holds no cell [$block getName]"
}

set faults {}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "outline [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

set port_layers {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    lappend faults "port [$bterm getName] missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend faults "port [$bterm getName] is [$mterm getIoType], the block's [$bterm getIoType]"
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr port_layers [[$box getTechLayer] getName]
    }
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$master getMTerms]] pins against [llength [$block getBTerms]] ports"
}
foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set m9_shapes 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr m9_shapes
        }
      }
    }
  }
  if {$m9_shapes == 0} {
    lappend faults "supply pin $supply has no M9 shape"
  }
}

set obstruction_area {}
set m7_spacing [$m7 getSpacing [expr {[lindex $stripes 0 1] - [lindex $stripes 0 0]}] [$die dy]]
set m7_closest ""
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set obstruction_area $layer [expr {[dict exists $obstruction_area $layer] ? [dict get $obstruction_area $layer] : 0.0}]
  dict set obstruction_area $layer [expr {[dict get $obstruction_area $layer] + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  if {$layer ne "M7"} {
    continue
  }
  foreach stripe $stripes {
    set gap [expr {max([lindex $stripe 0] - [$box xMax], [$box xMin] - [lindex $stripe 1])}]
    if {$m7_closest eq "" || $gap < $m7_closest} {
      set m7_closest $gap
    }
  }
}
if {$m7_closest eq ""} {
  lappend faults "no M7 obstruction"
  set m7_closest 0
} elseif {$m7_closest < $m7_spacing} {
  lappend faults [format "M7 obstructions come within %.3f um of a reserved stripe, under the spacing of %.3f um" \
    [expr {double($m7_closest) / $dbu}] [expr {double($m7_spacing) / $dbu}]]
}
if {![dict exists $obstruction_area M8]} {
  lappend faults "no M8 obstruction for the straps"
}

# Summary
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
puts [format "handoff_lef: %s %.3f x %.3f um, %d pins, pin shapes by layer %s" [$master getName] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getMTerms]] $port_layers]
puts [format "handoff_lef: %d reserved M7 stripes left open, closest M7 obstruction %.3f um from one (spacing %.3f um)" \
  [llength $stripes] [expr {double($m7_closest) / $dbu}] [expr {double($m7_spacing) / $dbu}]]
foreach layer [lsort [dict keys $obstruction_area]] {
  puts [format "handoff_lef: obstruction on %s covers %.1f%% of the outline" $layer \
    [expr {100.0 * [dict get $obstruction_area $layer] / $die_area}]]
}
if {[llength $faults] > 0} {
  file delete $handoff_lef
  error "abstract read back with [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
