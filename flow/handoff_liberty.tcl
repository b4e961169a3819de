# Liberty timing model of the final block in functional mode at one corner, and its grade
# A session reads one corner's libraries only. With both corners loaded, the fast view took the
# slow corner's clock-to-output delays, which hides hold misses at the top. The model writer
# puts the grade into the setup and hold checks but leaves it out of the delay arcs, so the
# session also writes, for every output and for the clock tree, the ratio of each delay with
# the grade to that without it. scripts/grade_liberty.py scales the model's tables by them.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set handoff_input $::env(HANDOFF_INPUT)
set handoff_sdc $::env(HANDOFF_SDC)
set handoff_liberty $::env(HANDOFF_LIBERTY)
set grade_factors $::env(HANDOFF_GRADE_FACTORS)
set corner $::env(HANDOFF_CORNER)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Libraries of the corner
read_corner_libraries $corner
set libraries [set ${corner}_libraries]
read_db $handoff_input

# Functional mode on the built tree
# The constraints are the hand-off's functional ones at this corner, grade included, without
# the ports' driving cell, since a model writer can count it into every arc from an input.
read_sdc -mode func $handoff_sdc
define_scene func_$corner -mode func -liberty $libraries
set_mode func
set_propagated_clock [all_clocks]

# Inputs of one gate on one net
# The router times them as switching together and the sign-off timer one by one, so the model
# takes the sign-off timer's reading. With the router's, the slow view's hold of
# iotlb_flt_valid[7] stood 10.5 ps above the timing inside the block on route-11, through an
# AO32 cell with A1 and B1 on one net.
time_joint_inputs_apart

# Parasitics
set_wire_estimates
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

set library_name ${design}_func_$corner
write_timing_model -scene func_$corner -library_name $library_name -cell_name $design $handoff_liberty

# Grade of the delay arcs
# Arrivals at the outputs and the clock tree's extremes, from the clock port with no slew and at
# the constraints' load, once with the grade and once without. A constant output has no arrival
# and is left out.
proc delay_extremes {} {
  set found [dict create]
  foreach port [all_outputs] {
    set arrivals {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend arrivals [get_property $port $property]
    }
    set timed 0
    foreach value $arrivals {
      incr timed [finite $value]
    }
    if {$timed == 4} {
      dict set found [list output [get_full_name $port]] $arrivals
    }
  }
  dict set found [list clock clk] [clock_latency_extremes]
  return $found
}

set graded [delay_extremes]
unset_timing_derate
set plain [delay_extremes]

set factors [open $grade_factors w]
puts $factors "# what, pin, then with the grade over without it: late rise, late fall, early rise, early fall"
set clock_figures {}
dict for {key with_grade} $graded {
  set ratios {}
  foreach value $with_grade without [dict get $plain $key] {
    if {$without <= 0} {
      close $factors
      file delete $grade_factors
      error "$key has a delay of $without without the grade"
    }
    lappend ratios [format %.6f [expr {$value / $without}]]
  }
  puts $factors "$key $ratios"
  if {[lindex $key 0] eq "clock"} {
    set clock_figures [list $with_grade [dict get $plain $key] $ratios]
  }
}
close $factors
lassign $clock_figures with_grade without ratios
puts [format "handoff_liberty: clock tree %.1f to %.1f ps with the grade, %.1f to %.1f ps without (rise), %.1f to %.1f and %.1f to %.1f ps (fall)" \
  [lindex $with_grade 2] [lindex $with_grade 0] [lindex $without 2] [lindex $without 0] \
  [lindex $with_grade 3] [lindex $with_grade 1] [lindex $without 3] [lindex $without 1]]
puts "handoff_liberty: grade factors of [expr {[dict size $graded] - 1}] outputs and the clock tree in $grade_factors"

# Read-back
# The model is read as a library and must hold the block as one cell with every signal port.
read_liberty $handoff_liberty
set cell [get_lib_cells -quiet $library_name/$design]
if {[llength $cell] != 1} {
  file delete $handoff_liberty
  error "$handoff_liberty holds no cell $design in library $library_name"
}
set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set model_pins [get_lib_pins -quiet $library_name/$design/*]
set missing {}
foreach port $signal_ports {
  if {[llength [get_lib_pins -quiet $library_name/$design/$port]] == 0} {
    lappend missing $port
  }
}
puts [format "handoff_liberty: %s, cell %s, %d pins for %d signal ports" $library_name $design \
  [llength $model_pins] [llength $signal_ports]]
if {[llength $missing] > 0} {
  file delete $handoff_liberty
  error "$handoff_liberty lacks [llength $missing] ports, first [lrange $missing 0 9]"
}
