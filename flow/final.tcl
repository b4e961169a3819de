# Filler, supply connections and the final views of the routed block
source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "$results_dir/10_eco.odb"}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $final_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Filler
# The kit's decap and filler cells fill every gap in the rows, widest first. The placer
# matches each gap to the threshold implant of the cells beside it, so every flavour in the
# block (RVT for the taps, LVT and SLVT for the logic) needs its own set.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}

# The pin channels' blockages only cap the logic's density there, but the filler placer takes
# them as full blockages and would leave two thirds of each channel's rows empty. They have no
# use once the block is routed.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement -prefix FILLER_ $fill_masters
check_placement -verbose

# Supplies
global_connect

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

write_db $results_dir/11_final.odb
write_def $results_dir/final.def

# Netlist
# Taps, decaps and fillers have no logic, and no model in the kit's Liberty, so the netlist
# for equivalence and gate-level simulation leaves them out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $results_dir/final.v

# Report
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
foreach group {cell spare tap fill macro} {
  set count($group) 0
  set area($group) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set group fill
    incr fill_count([$master getName])
  } elseif {[string match spare_* [$inst getName]]} {
    set group spare
  } else {
    set group cell
  }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set report [open $results_dir/11_final.rpt w]
# Spare cells are counted apart from the cells, and out of the utilization
foreach group {cell spare tap fill macro} {
  puts $report "${group}_count $count($group)"
  puts $report [format "${group}_area_um2 %.1f" $area($group)]
}
foreach name [lsort [array names fill_count]] {
  puts $report "fill_count_$name $fill_count($name)"
}
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
puts $report [format "utilization_with_spares_pct %.2f" \
  [expr {100 * ($area(cell) + $area(spare) + $area(tap) + $area(macro)) / $core_area}]]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "row_fill_pct %.2f" [expr {100 * ($area(cell) + $area(spare) + $area(tap) + $area(fill)) / $row_area}]]
puts $report "unconnected_supply_pins [llength $unconnected]"
close $report
