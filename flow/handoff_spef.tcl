# Parasitics of the final block as SPEF
# The kit's extraction rules hold one model, which both corners use, so one file serves both.
# The session reads no Liberty: with one corner's libraries read, some nets came out split into
# other pieces, and the file would depend on the corner.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set handoff_input $::env(HANDOFF_INPUT)
set handoff_spef $::env(HANDOFF_SPEF)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $handoff_input

define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_spef

# Read-back
# Every signal net of the block that has wires must stand in the file with its parasitics.
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set routed [$net getName] 1
  }
}
set written 0
set spef [open $handoff_spef r]
while {[gets $spef line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    incr written
  }
}
close $spef
puts "handoff_spef: [dict size $routed] routed signal nets, $written nets with parasitics"
if {$written < [dict size $routed]} {
  file delete $handoff_spef
  error "$handoff_spef holds $written nets, fewer than the [dict size $routed] routed signal nets"
}
