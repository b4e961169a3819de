# Hold buffers that the routed block does not need

proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Strings of hold buffers in series, by their first buffer
# A string whose inner buffers drive other loads beside the next hold buffer is kept whole.
proc hold_strings {block} {
  set strings [dict create]
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set first $inst
    while 1 {
      set driver [[[$first findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
        break
      }
      set first [$driver getInst]
    }
    dict lappend strings [$first getName] [$inst getName]
    set loads 0
    set hold_loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[is_hold_buffer [$iterm getInst]]} {
          incr hold_loads
        }
      }
    }
    if {$hold_loads > 0 && $loads > 1} {
      dict set kept [$first getName] 1
    }
  }
  list $strings $kept
}

# Buffers that a string can spare at the margin, largest delay first
# A buffer's delay is the larger of its rising and falling delays, so a string never counts on
# more than it gives.
proc spare_buffers {strings kept margin} {
  set spared {}
  dict for {first members} $strings {
    if {[dict exists $kept $first]} {
      continue
    }
    set slack ""
    set delays {}
    foreach name $members {
      set output [get_pins $name/Y]
      set value [pin_figure $output slack_min]
      if {$value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
      set largest ""
      foreach edge {rise fall} {
        set in [pin_figure [get_pins $name/A] arrival_min_$edge]
        set out [pin_figure $output arrival_min_$edge]
        if {$in ne "" && $out ne "" && ($largest eq "" || $out - $in > $largest)} {
          set largest [expr {$out - $in}]
        }
      }
      if {$largest eq ""} {
        continue
      }
      lappend delays [list $name $largest]
    }
    if {$slack eq ""} {
      continue
    }
    foreach item [lsort -real -decreasing -index 1 $delays] {
      lassign $item name delay
      if {$slack - $delay >= $margin} {
        lappend spared $name
        set slack [expr {$slack - $delay}]
      }
    }
  }
  return $spared
}

# Delays of the spared buffers, taken out of the timing or given back
proc without_delay {names} {
  foreach mode {func shift func_fast shift_fast} {
    set_mode $mode
    set_timing_derate -early -cell_delay 0.0 [get_cells $names]
  }
  set_mode func
}

proc with_delay {} {
  foreach mode {func shift func_fast shift_fast} {
    set_mode $mode
    unset_timing_derate
    if {[string match *_fast $mode]} {
      set ::SIGNOFF_ROLE fast
    }
    source $::repo/constraints/grade.tcl
    unset -nocomplain ::SIGNOFF_ROLE
  }
  set_mode func
}

# Spared buffers on paths that miss the margin without them, in every scene
proc needed_buffers {spared margin} {
  set needed [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      regsub {/[^/]+$} [get_full_name [get_property $point pin]] "" name
      if {[dict exists $spared $name]} {
        dict set needed $name 1
      }
    }
  }
  return [dict keys $needed]
}

proc worst_hold_ps {} {
  set worst ""
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set value [expr {1e12 * [sta::worst_slack_scene [get_scenes $scene] min]}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Trim
# Strings that share a path each count its whole slack alone, so the spared set is timed with
# its delays at zero in every scene, and each spared buffer on a path that then misses the
# margin is kept, in rounds until none is.
proc trim_hold_buffers {margin_ps report} {
  set block [ord::get_db_block]
  lassign [hold_strings $block] strings kept
  set spared [dict create]
  foreach name [spare_buffers $strings $kept $margin_ps] {
    dict set spared $name 1
  }
  puts $report "hold_buffers_spared_alone [dict size $spared]"
  set worst [worst_hold_ps]
  set settled 0
  for {set round 1} {$round <= 10 && [dict size $spared]} {incr round} {
    without_delay [dict keys $spared]
    set needed [needed_buffers $spared $margin_ps]
    with_delay
    if {abs([worst_hold_ps] - $worst) > 0.05} {
      error [format "the grade's derates did not come back: worst hold %.1f ps against %.1f ps" [worst_hold_ps] $worst]
    }
    puts $report "hold_trim_round_${round}_kept [llength $needed]"
    if {![llength $needed]} {
      set settled 1
      break
    }
    foreach name $needed {
      dict unset spared $name
    }
  }
  if {![dict size $spared]} {
    return 0
  }
  if {!$settled} {
    error "the hold buffers to spare did not settle in 10 rounds"
  }
  global_route -start_incremental
  remove_buffers {*}[dict keys $spared]
  detailed_placement
  global_route -end_incremental
  detailed_route
  return [dict size $spared]
}
