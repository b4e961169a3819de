# End-of-life grade for the long-life part, sourced by every mode after its clocks

# Corner
set grade_role ""
if {[info exists ::SIGNOFF_ROLE]} {
  set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
}
set grade_corner ""
if {[info exists ::SIGNOFF_CORNER]} {
  set grade_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
  set grade_corner $::env(SIGNOFF_CORNER)
}
set grade_fast [expr {$grade_role eq "fast" || [string toupper $grade_corner] in {FF BC}}]

# Cells and nets
# Late cell delays carry the 6% ageing grade on top of the 5% on-chip variation (1.06 x 1.05).
set_timing_derate -late -cell_delay 1.113
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Macros
# The SRAMs have only a typical view, so they take 10% each way, and the grade on top of it late.
set grade_macros {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach macro $grade_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.166 [get_lib_cells */$macro]
}

# Clock cells at the fast corner
# Hold at the fast corner takes a further 3% on early clock cells for ageing (0.95 x 0.97).
if {$grade_fast} {
  set_timing_derate -early -clock -cell_delay 0.9215
}

# Transition limits
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
