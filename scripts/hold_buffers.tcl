# Hold buffers of a routed database that its paths could do without, at no margin and at the
# margin of the repair
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set database $::env(HOLD_DB)
set table_file $::env(HOLD_TABLE)
set report_file $::env(HOLD_REPORT)
set margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 12.0}]
file delete -force $table_file $report_file

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $database
set ::clock_tree_built 1
read_timing_modes {slow fast}
set_wire_estimates
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# Hold buffers
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
if {[llength $buffers] == 0} {
  error "no hold buffers in $database"
}

# Strings
# Buffers in series share their paths and are judged together. A string that branches, or
# whose inner buffers drive other loads too, is kept whole.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}
set string_of [dict create]
set branching [dict create]
foreach name $buffers {
  set root [$block findInst $name]
  while {1} {
    set net [[$root findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      break
    }
    set root [$driver getInst]
  }
  set root [$root getName]
  dict lappend string_of $root $name
  set loads 0
  set hold_loads 0
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_hold_buffer [$iterm getInst]]} {
        incr hold_loads
      }
    }
  }
  if {$hold_loads > 0 && $loads > 1} {
    dict set branching $root 1
  }
}

# Slack, delay and intrinsic slack
# The slack is the worst hold slack of the paths through a buffer over all scenes, and its delay
# the smaller of its rising and falling early delays. The intrinsic slack is that slack once
# every hold buffer of the block has no delay, found with an early cell derate of zero on them.
# A buffer on no timed path has no slack.
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}
proc worst_hold {} {
  set worst ""
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set value [expr {1e12 * [sta::worst_slack_scene [get_scenes $scene] min]}]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
proc without_delay {names} {
  if {[llength $names] == 0} {
    return
  }
  foreach mode {func shift func_fast shift_fast} {
    set_mode $mode
    set_timing_derate -early -cell_delay 0.0 [get_cells $names]
  }
}

set slack [dict create]
set delay [dict create]
foreach name $buffers {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  dict set slack $name [pin_value $output slack_min]
  set smallest ""
  foreach edge {rise fall} {
    set in_arrival [pin_value $input arrival_min_$edge]
    set out_arrival [pin_value $output arrival_min_$edge]
    if {$in_arrival ne "" && $out_arrival ne ""} {
      set edge_delay [expr {$out_arrival - $in_arrival}]
      if {$smallest eq "" || $edge_delay < $smallest} {
        set smallest $edge_delay
      }
    }
  }
  dict set delay $name [expr {$smallest eq "" ? 0.0 : $smallest}]
}
set worst_with_all [worst_hold]

without_delay $buffers
set worst_without_any [worst_hold]
set intrinsic [dict create]
dict for {root members} $string_of {
  set worst ""
  foreach name $members {
    set value [pin_value [get_pins $name/Y] slack_min]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  dict set intrinsic $root $worst
}

# Buffers that a string can spare
# A string keeps its largest delays until its intrinsic slack reaches the target. Where a path
# passes several strings, each of them makes up the whole shortfall alone, so the paths keep
# more than they need and the count errs low.
proc spare {root members target} {
  global intrinsic delay branching
  set worst [dict get $intrinsic $root]
  if {[dict exists $branching $root]} {
    return {}
  }
  if {$worst eq ""} {
    return $members
  }
  set by_delay [lsort -real -decreasing -index 1 [lmap name $members {list $name [dict get $delay $name]}]]
  set reached $worst
  set spared {}
  foreach item $by_delay {
    lassign $item name value
    if {$reached >= $target} {
      lappend spared $name
    } else {
      set reached [expr {$reached + $value}]
    }
  }
  return $spared
}

set at_zero [dict create]
set at_margin [dict create]
dict for {root members} $string_of {
  foreach name [spare $root $members 0.0] {
    dict set at_zero $name 1
  }
  foreach name [spare $root $members $margin] {
    dict set at_margin $name 1
  }
}

set table [open $table_file w]
puts $table "instance slack_ps delay_ps intrinsic_ps removable_at_zero removable_at_margin"
dict for {root members} $string_of {
  set worst [dict get $intrinsic $root]
  foreach name $members {
    set value [dict get $slack $name]
    puts $table [format "%s %s %.2f %s %d %d" $name [expr {$value eq "" ? "inf" : [format %.2f $value]}] \
      [dict get $delay $name] [expr {$worst eq "" ? "inf" : [format %.2f $worst]}] \
      [dict exists $at_zero $name] [dict exists $at_margin $name]]
  }
}
close $table

# Check of the spared sets
# The grade's derates come back in every mode, and the spared buffers lose their delay again:
# first those spared at the margin, then the rest of those spared at no margin.
foreach mode {func shift func_fast shift_fast} {
  set_mode $mode
  unset_timing_derate
  if {[string match *_fast $mode]} {
    set ::SIGNOFF_ROLE fast
  }
  source $repo/constraints/grade.tcl
  unset -nocomplain ::SIGNOFF_ROLE
}
set worst_restored [worst_hold]
without_delay [dict keys $at_margin]
set worst_at_margin [worst_hold]
without_delay [dict keys $at_zero]
set worst_at_zero [worst_hold]

set report [open $report_file w]
puts $report "hold_buffers [llength $buffers]"
puts $report "hold_strings [dict size $string_of]"
puts $report "branching_strings_kept [dict size $branching]"
puts $report [format "worst_hold_ps %.1f" $worst_with_all]
puts $report [format "worst_hold_without_any_ps %.1f" $worst_without_any]
puts $report [format "worst_hold_restored_ps %.1f" $worst_restored]
puts $report "margin_ps $margin"
puts $report "removable_at_margin [dict size $at_margin]"
puts $report [format "worst_hold_without_them_ps %.1f" $worst_at_margin]
puts $report "removable_at_zero [dict size $at_zero]"
puts $report [format "worst_hold_without_them_ps %.1f" $worst_at_zero]
close $report
if {abs($worst_restored - $worst_with_all) > 0.05} {
  error [format "the grade's derates did not come back: worst hold %.1f ps against %.1f ps" \
    $worst_restored $worst_with_all]
}
