# Constraints of one mode at one corner as the timer holds them on the final block
# The project's constraints take their port budgets from the sign-off command's helper, which
# an integrator does not have. Here they are read on the hand-off netlist and SPEF with the tree
# built, and written out with every reference resolved and the corner's grade. Each corner has
# a file of its own, because the register nearest the mean clock arrival differs by corner, and
# so does the grade's clock derate. In run route-5 the slow corner's choice for clk stood 6.5 ps
# after the mean at the fast corner.
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set handoff_sdc $::env(HANDOFF_SDC)
set slack_file $::env(HANDOFF_SLACK)

source [file join [file dirname [info script]] handoff_timing.tcl]
read_corner_libraries $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Project constraints on the built tree
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Slack of the block under its own constraints, for the stand-alone check
set figures [slack_figures]
write_figures $slack_file $figures
puts [format "handoff_sdc: %s %s worst setup slack %s ps, worst hold slack %s ps" $mode $corner \
  [dict get $figures worst_setup] [dict get $figures worst_hold]]

# Written constraints
set raw_sdc [file rootname $handoff_sdc].raw
write_sdc -no_timestamp -digits 6 $raw_sdc

# Commands joined across continued lines
set commands {}
set command ""
set raw [open $raw_sdc r]
while {[gets $raw line] >= 0} {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
    continue
  }
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  lappend commands $command
  set command ""
}
close $raw
file delete $raw_sdc

# Outside references
# Every command is run in an interpreter that knows only plain SDC commands, so that anything
# naming a file, a variable or a procedure stops there. A driving cell must not name its library,
# whose name carries the corner.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_false_path
  set_multicycle_path set_max_delay set_min_delay set_max_transition set_max_capacitance
  set_max_fanout set_clock_gating_check set_min_pulse_width set_max_time_borrow group_path
  set_data_check set_timing_derate
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
proc plain_sdc_command {name args} {
  if {"-library" in $args} {
    error "$name names a library"
  }
  return $name
}
set checker [interp create -safe]
foreach name [$checker eval {info commands}] {
  if {$name ne "list"} {
    $checker hide $name
  }
}
foreach name $sdc_commands {
  $checker alias $name plain_sdc_command $name
}

set kept {}
set faults {}
set derates 0
foreach command $commands {
  if {[lindex [split [string trim $command]] 0] eq "set_timing_derate"} {
    incr derates
  }
  if {[catch {$checker eval $command} message]} {
    lappend faults $message
  }
  lappend kept $command
}
interp delete $checker

# Derates on library cells come out in no fixed order. Each run of derates is sorted, so that the
# file stays the same from one hand-off to the next.
set ordered {}
set run {}
foreach command $kept {
  if {[string match "set_timing_derate *" $command]} {
    lappend run $command
    continue
  }
  lappend ordered {*}[lsort $run] $command
  set run {}
}
set kept [concat $ordered [lsort $run]]

set sdc [open $handoff_sdc w]
puts $sdc "# $mode mode of $design at the $corner corner, written by flow/handoff_sdc.tcl from [file tail $mode_sdc]"
puts $sdc "# and grade.tcl on the final block, with the port budgets resolved to register clock pins"
foreach command $kept {
  puts $sdc $command
}
close $sdc

puts "handoff_sdc: $mode $corner [llength $kept] commands written, $derates of them derates"
if {$derates == 0} {
  lappend faults "no derate in the session, so the grade was not read"
}
if {[llength $faults] > 0} {
  file delete $handoff_sdc
  error "$handoff_sdc refers outside itself: [join [lrange [lsort -unique $faults] 0 9] {; }]"
}
