# Liberty timing view of the final block in functional mode at one corner
# A session reads one corner's libraries only. With both corners loaded, the fast view took the
# slow corner's clock-to-output delays, which hides hold misses at the top.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set handoff_input $::env(HANDOFF_INPUT)
set handoff_sdc $::env(HANDOFF_SDC)
set handoff_liberty $::env(HANDOFF_LIBERTY)
set corner $::env(HANDOFF_CORNER)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Libraries and grade of the corner
# The fast list names the SRAMs' typical views without reading them, since the flow's sessions
# read them with the slow corner. A fast session alone reads them here, unless they were read.
switch $corner {
  slow {
    read_slow_libraries
    set libraries $slow_libraries
  }
  fast {
    read_fast_libraries
    foreach macro $macro_masters {
      if {[llength [get_libs -quiet $macro]] == 0} {
        read_liberty $platform/lib/NLDM/$macro.lib
      }
    }
    set libraries $fast_libraries
  }
  default {
    error "corner $corner is neither slow nor fast"
  }
}
set ::SIGNOFF_ROLE $corner
read_db $handoff_input

# Functional mode on the built tree
# The constraints are the functional ones without the ports' driving cell, since a model
# writer can count it into every arc from an input.
set ::clock_tree_built 1
read_sdc -mode func $handoff_sdc
define_scene func_$corner -mode func -liberty $libraries
set_mode func
set_propagated_clock [all_clocks]

# Parasitics
set_wire_estimates
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set library_name ${design}_func_$corner
write_timing_model -scene func_$corner -library_name $library_name -cell_name $design $handoff_liberty

# Read-back
# The view is read as a library and must hold the block as one cell with every signal port.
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
