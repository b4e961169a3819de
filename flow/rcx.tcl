# Extraction of a routed DEF by OpenROAD's extractor, which the sign-off reads too
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RCX_DEF)

# The extractor takes via resistance from the database, so the kit's values from its RC script
# are written there first, in ohms.
set rc_script [open $platform/setRC.tcl]
while {[gets $rc_script line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc_script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
