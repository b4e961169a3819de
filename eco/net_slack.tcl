# Setup slack of the base layout's nets and cell inputs, for the choice of the patch's selects
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_timing_modes {slow}
set_wire_estimates
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

# Worst slack of functional mode at the slow corner, at each net's driver and at each cell
# input, in ps. A select adds its delay to the paths through the pins that it takes over, which
# can have far more slack than the worst path of their net.
set out [open $::env(ECO_NET_SLACK) w]
foreach net [get_nets *] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    puts $out "net [get_full_name $net] [get_property $driver slack_max]"
  }
}
foreach pin [get_pins -quiet */* -filter "direction == input"] {
  puts $out "pin [get_full_name $pin] [get_property $pin slack_max]"
}
close $out
