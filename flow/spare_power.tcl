# Leakage of the spare cells against the block's cells, at the typical corner
source [file join [file dirname [info script]] settings.tcl]

read_db $results_dir/11_final.odb
foreach vt {L SL} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Tied inputs set each spare's leakage state, and a spare has no switching power.
set corner [sta::cmd_corner]
set spare_leakage 0.0
set spares [get_cells spare_*]
foreach cell $spares {
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell $corner] 2]}]
}
lassign [sta::design_power $corner] - - block_leakage
set report [open $results_dir/spare_power.rpt w]
puts $report "spare_cells [llength $spares]"
puts $report [format "spare_leakage_uw %.3f" [expr {$spare_leakage * 1e6}]]
puts $report [format "block_leakage_uw %.1f" [expr {$block_leakage * 1e6}]]
puts $report [format "spare_leakage_share_pct %.3f" [expr {100.0 * $spare_leakage / $block_leakage}]]
close $report
