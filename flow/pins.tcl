# Pin placement by edge, grouped by interface and ordered by bit
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $results_dir/2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macro rows
# The west edge is cut into three spans at the heights of the data and tag rows, and the
# north and south pins start east of the cache block.
set data_top 0.0
set tag_bottom $die_y1
set cache_east 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set data_top [expr {max($data_top, double([$box yMax]) / $dbu)}]
    set cache_east [expr {max($cache_east, double([$box xMax]) / $dbu)}]
  }
  if {[[$inst getMaster] isBlock] && [string match *cache* [$inst getName]] && $master ne "fakeram_256x128"} {
    set tag_bottom [expr {min($tag_bottom, double([$box yMin]) / $dbu)}]
  }
}

# Ports of each group
# A group is a list of name patterns, taken in turn. Within a pattern, ports go by name and
# then by bit, lowest first.
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit] && [string match $pattern $base]} {
        if {$bit eq ""} {
          set bit 0
        }
        lappend matched [list $base $bit $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Tracks of one layer across an edge within a span, as {position layer}
proc track_slots {layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set slots {}
  foreach position $positions {
    set position [expr {double($position) / $dbu}]
    if {$position >= $from && $position <= $to} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

# Free slots
# A reserved stripe is one wide shape, so the technology asks 72 nm from it to any M7 wire
# beside it, not the 32 nm of a track. M7 pins therefore keep off the track on either side of
# a stripe as well as the stripe. M5 pins keep off the tracks of the M5 straps.
set pin_length 0.24
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_wire_width [expr {double([$m7_layer getWidth]) / $dbu}]
set m7_stripe_width [expr {($m7_reserved_tracks - 1) * $m7_pitch + $m7_wire_width}]
set m7_stripe_spacing [expr {double([$m7_layer getSpacing [expr {round($m7_stripe_width * $dbu)}] \
  [expr {round($pin_length * $dbu)}]]) / $dbu}]

proc m7_free {slot} {
  global m7_offset m7_pitch m7_period_tracks m7_reserved_tracks m7_wire_width m7_stripe_spacing
  set x [lindex $slot 0]
  set period [expr {$m7_period_tracks * $m7_pitch}]
  set first [expr {int(floor(($x - $m7_offset) / $period)) - 1}]
  foreach stripe [list $first [expr {$first + 1}]] {
    set first_track [expr {($stripe + 1) * $m7_period_tracks - $m7_reserved_tracks}]
    set stripe_x0 [expr {$m7_offset + $first_track * $m7_pitch - $m7_wire_width / 2}]
    set stripe_x1 [expr {$stripe_x0 + ($m7_reserved_tracks - 1) * $m7_pitch + $m7_wire_width}]
    set gap [expr {max($stripe_x0 - $x, $x - $stripe_x1) - $m7_wire_width / 2}]
    if {$stripe_x1 > 0 && $gap < $m7_stripe_spacing - 1e-6} {
      return 0
    }
  }
  return 1
}

proc m5_free {slot} {
  global m5_strap_centre m5_strap_width m7_period
  set phase [expr {fmod([lindex $slot 0] - $m5_strap_centre + 1.5 * $m7_period, $m7_period) - 0.5 * $m7_period}]
  return [expr {abs($phase) > $m5_strap_width / 2 + 0.1}]
}

proc edge_slots {edge from to} {
  if {$edge in {west east}} {
    set slots [concat [track_slots M4 $from $to] [track_slots M6 $from $to]]
  } else {
    set slots {}
    foreach slot [track_slots M5 $from $to] {
      if {[m5_free $slot]} {
        lappend slots $slot
      }
    }
    foreach slot [track_slots M7 $from $to] {
      if {[m7_free $slot]} {
        lappend slots $slot
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Placement of a span
# The ports are spread evenly over the span in order of rising x or y. The two layers take
# turns in proportion to their free slots. A port takes the next free slot of its layer near
# its even share of the span, or of the other layer where that one is nearer by over half a
# share, as at a reserved M7 stripe. The slots within two tracks of a pin are then closed.
set pin_order [open $results_dir/pin_order.txt w]
puts $pin_order "# edge layer x_um y_um port"
set pin_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_pitches {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
proc place_span {edge from to patterns} {
  global die_x1 die_y1 pin_order pin_length pin_widths pin_pitches
  set ports [group_ports $patterns]
  set count [llength $ports]
  set slots [edge_slots $edge $from $to]
  if {$count > [llength $slots] / 3} {
    error "pins: $count ports do not fit $edge from $from to $to ([llength $slots] slots)"
  }
  set layers [lsort -unique [lsearch -all -inline -index 1 -subindices $slots *]]
  foreach layer $layers {
    set free($layer) [lsearch -all -inline -index 1 $slots $layer]
    set next($layer) 0
  }
  set share [expr {($to - $from) / $count}]
  lassign $layers lower upper
  set lower_share [expr {double([llength $free($lower)]) / [llength $slots]}]
  set turn 0.0
  for {set i 0} {$i < $count} {incr i} {
    set target [expr {$from + ($i + 0.5) * $share}]
    set turn [expr {$turn + $lower_share}]
    if {$turn >= 0.5} {
      set preferred $lower
      set turn [expr {$turn - 1.0}]
    } else {
      set preferred $upper
    }
    set best ""
    foreach candidate $layers {
      while {$next($candidate) < [llength $free($candidate)] &&
             [lindex $free($candidate) $next($candidate) 0] < $target - $share / 2} {
        incr next($candidate)
      }
      if {$next($candidate) < [llength $free($candidate)]} {
        set distance [expr {abs([lindex $free($candidate) $next($candidate) 0] - $target)}]
        if {$candidate ne $preferred} {
          set distance [expr {$distance + $share / 2}]
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "pins: no slot left on $edge for [lindex $ports $i]"
    }
    set layer $best
    set position [lindex $free($layer) $next($layer) 0]
    set pitch [dict get $pin_pitches $layer]
    while {$next($layer) < [llength $free($layer)] &&
           [lindex $free($layer) $next($layer) 0] < $position + 1.5 * $pitch} {
      incr next($layer)
    }

    set width [dict get $pin_widths $layer]
    set half [expr {$pin_length / 2}]
    switch $edge {
      west  {set location [list $half $position]; set size [list $pin_length $width]}
      east  {set location [list [expr {$die_x1 - $half}] $position]; set size [list $pin_length $width]}
      south {set location [list $position $half]; set size [list $width $pin_length]}
      north {set location [list $position [expr {$die_y1 - $half}]]; set size [list $width $pin_length]}
    }
    set port [lindex $ports $i]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    puts $pin_order [format "%s %s %.3f %.3f %s" $edge $layer {*}$location $port]
  }
  puts [format "pins: %-5s %4d ports from %7.2f to %7.2f um: %s" $edge $count $from $to $patterns]
}

# Spans in proportion to the groups' port counts
proc place_groups {edge from to groups} {
  set total 0
  foreach patterns $groups {
    incr total [llength [group_ports $patterns]]
  }
  set length [expr {$to - $from}]
  foreach patterns $groups {
    set to_group [expr {$from + $length * [llength [group_ports $patterns]] / double($total)}]
    place_span $edge $from $to_group $patterns
    set from $to_group
  }
}

# West: IOTLB fault reports below the band, lookup port at the band, IOTLB invalidations above
set edge_margin 2.0
place_span west [expr {$core_y0 + $edge_margin}] $data_top {iotlb_flt_*}
place_span west $data_top $tag_bottom {lk_*}
place_span west $tag_bottom [expr {$core_y1 - $edge_margin}] {iotlb_inv_*}

# East: root ports, ATS requests lowest and page group responses highest
place_span east [expr {$core_y0 + $edge_margin}] [expr {$core_y1 - $edge_margin}] {rp_ats_* rp_cpl_* rp_prq_* rp_prs_*}

# North: AXI4 read and write channels over the east region, then the register port
set north_from [expr {$cache_east + $edge_margin}]
set north_to [expr {$die_x1 - 4 * $edge_margin}]
place_groups north $north_from $north_to {
  {m_axi_ar* m_axi_r*}
  {m_axi_aw* m_axi_w* m_axi_b*}
  {s_axil_* lite_phase}
}

# South: clock, resets and test, east of the data row
set south_from [expr {$cache_east + 4 * $edge_margin}]
place_span south $south_from [expr {$south_from + 40.0}] {scan_in clk rst_n lite_rst_n test_mode scan_en scan_out}
close $pin_order

# Every port is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: port [$bterm getName] has no pin"
  }
}

write_db $results_dir/3_pins.odb
