# Repeaters in the macro channels
# No cell can stand over a macro row, so the repairs drive a net that runs along a row from one
# buffer at its end, and 170 um of wire there gave slews of up to 280 ps at the far end (run
# route-4). Such a net gets repeaters in the pin channels between the macros, whose rows take a
# few cells, so that no stretch of it is longer than repeater_span. The repeaters are kept from
# removal by the later repairs, which else take them out again for the setup that they cost.

set repeater_master BUFx6f_ASAP7_75t_L
set repeater_span 85.0
set repeater_min_net 100.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channels
# A channel is a stack of short row pieces between two macros, with its x centre and the
# span of its rows.
array set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] > 12 * $dbu} {
    continue
  }
  set key [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[info exists channel_rows($key)]} {
    lassign $channel_rows($key) low high
    set channel_rows($key) [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    set channel_rows($key) [list [$box yMin] [$box yMax]]
  }
}
set channels {}
foreach key [lsort -integer [array names channel_rows]] {
  lassign $channel_rows($key) low high
  if {$high - $low >= 20 * $dbu} {
    lappend channels [list $key $low $high]
  }
}
puts "channels: [llength $channels]"

# The channels' density limits held room for the hold buffers of the macro inputs during
# placement. The detailed placer takes them as full blockages, so they go before the repeaters
# are placed.
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr channel_blockages
  }
}
puts "channel blockages removed: $channel_blockages"

# Stops of one net
# From the driver toward the load, the next stop is the farthest channel within reach whose
# rows span the height where the wire runs.
proc channel_stops {x0 y0 x1 y1} {
  global channels repeater_span dbu
  set reach [expr {$repeater_span * $dbu}]
  set height [expr {($y0 + $y1) / 2}]
  set direction [expr {$x1 > $x0 ? 1 : -1}]
  set position $x0
  set stops {}
  while {abs($x1 - $position) > $reach} {
    set best ""
    foreach channel $channels {
      lassign $channel x low high
      set ahead [expr {($x - $position) * $direction}]
      set behind_load [expr {($x1 - $x) * $direction}]
      if {$ahead < 10 * $dbu || $ahead > $reach || $behind_load < 10 * $dbu} {
        continue
      }
      if {$height < $low || $height > $high} {
        continue
      }
      if {$best eq "" || $ahead > ([lindex $best 0] - $position) * $direction} {
        set best [list $x $height]
      }
    }
    if {$best eq ""} {
      break
    }
    lappend stops $best
    set position [lindex $best 0]
  }
  return $stops
}

# Nets
# Only nets with one driver and one load are taken, which the repairs' buffering leaves on
# every long run. Clock and scan-enable nets have their own trees.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq "" || [[$load getMTerm] getSigType] eq "CLOCK"} {
    continue
  }
  if {[[[$load getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) < $repeater_min_net * $dbu} {
    continue
  }
  set stops [channel_stops $x0 $y0 $x1 $y1]
  if {[llength $stops] > 0} {
    lappend candidates [list $load $stops]
  }
}

# Insertion
# Repeaters go in from the load back toward the driver, each driving the one placed before it.
set repeaters {}
foreach candidate $candidates {
  lassign $candidate load stops
  set load_pin [get_pins [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
  foreach stop [lreverse $stops] {
    lassign $stop x y
    set repeater [insert_buffer -buffer_cell $repeater_master -load_pins $load_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name channel_repeater -net_name channel_net]
    lappend repeaters $repeater
    set load_pin [get_pins -of_objects $repeater -filter "direction == input"]
  }
}
if {[llength $repeaters] > 0} {
  set_dont_touch $repeaters
}
puts "channel repeaters: [llength $repeaters] on [llength $candidates] nets"
