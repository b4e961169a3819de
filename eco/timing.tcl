# Timing of the patched block, and of the paths through the spare cells that the patch uses
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $eco_dir/final.odb
set ::clock_tree_built 1
read_timing_modes {slow fast}
set_wire_estimates
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $eco_dir/timing.rpt w]
report_mode_slack $report "eco_"
puts $report "eco_max_slew_violations [sta::max_slew_violation_count]"
puts $report "eco_max_capacitance_violations [sta::max_capacitance_violation_count]"

# Paths through the spare cells
# Each used spare's output is timed in both modes, setup at the slow corner and hold at both.
set spares {}
set handle [open $eco_dir/patch/used_spares.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lappend spares [lindex $line 0]
}
close $handle
set outputs {}
foreach name $spares {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
puts $report "spare_outputs [llength $outputs]"
foreach {mode delay} {func_slow max shift_slow max func_slow min shift_slow min func_fast min shift_fast min} {
  set worst ""
  set count 0
  foreach path [find_timing_paths -through $outputs -path_delay $delay -group_path_count 10000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -scenes [get_scenes $mode]] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $path endpoint]]
    }
    incr count
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    puts $report "new_paths_${mode}_${kind} none"
  } else {
    puts $report [format "new_paths_%s_%s_worst_ps %.1f at %s, %d endpoints" $mode $kind \
      [expr {1e12 * $worst}] $worst_end $count]
  }
}
close $report

report_checks -through $outputs -path_delay max -group_path_count 5 -fields {cap slew fanout} \
  > $eco_dir/timing_paths.rpt
report_checks -through $outputs -path_delay min -group_path_count 5 -fields {cap slew fanout} \
  > $eco_dir/timing_hold_paths.rpt
