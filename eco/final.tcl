# Final views of the patched block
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
read_def $eco_dir/spliced.def
set block [ord::get_db_block]

# Filler and supplies
# No cell was added or moved, so the base's filler still fills every gap, and every supply pin
# keeps the connection that the DEF gives it; the checks show both.
check_placement -verbose

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not on a supply net of their kind, first [lrange $unconnected 0 9]"
}

# Wiring
set handle [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted changed nets have no wire"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# Netlist
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $eco_dir/final.v
