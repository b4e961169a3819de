# Scan flops in place of the plain flops, before placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

source [file join [file dirname [info script]] scan_common.tcl]

# Flop swap
# DFFHQN and SDFH share D, CLK and QN, but the database refuses a master with more pins, so
# each flop is rebuilt in place under its own name. The asynchronous stages of the reset
# synchronizers are DFFASRHQN cells and have no scan twin. The clock divider's three flops stay
# out of the chains: one drives clk_lite, and all sit at the tree's root, some 300 ps before the
# registers, where a chain link would need that much delay for hold. In test mode the clock
# select bypasses the divider.
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_*reset*sync*/u_stage*} [string map {\\ {}} $name]]} {
    continue
  }
  if {[string match {u_clk_div/*} [string map {\\ {}} $name]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  if {$status ni {NONE UNPLACED}} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  lappend scan_flops $scan_inst
}
global_connect
puts "scan flops: [llength $scan_flops]"
