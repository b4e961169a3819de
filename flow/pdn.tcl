# Power grid from the cell rails to the M8 and M9 mesh
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $results_dir/4_m7_reserve.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps run over the whole core, macros included, and pick up the cell rails through
# via stacks. Their offset puts every strap in the middle of a free M7 span. M8 and M9 carry
# the current and M9 holds the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set m5_offset [expr {fmod($m5_strap_centre - $core_x0 + 10 * $m5_strap_pitch, $m7_period)}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [expr {$m7_period - $m5_strap_width}] -offset $m5_offset

# M8 and M9 carry no signals, so their straps stand twice as dense as a first grid that
# dropped 3.0% on VDD and 3.6% on VSS at the SRAMs, over the 2% limit.
set m8_width 0.8
set m8_pitch [expr {2 * $m7_period}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 2.0
set m9_width 1.6
set m9_pitch [expr {4 * $m7_period}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 4.0

# Vias
# The M5 to M8 stacks pass M6 to M7, where the deck wants the cuts 45 nm apart, and M8 to M9
# vias need a wider cut pitch than pdngen's default arrays to pass the layout deck. Under the
# 0.8 um M8 straps ten rows of cuts left M6 pads 0.756 um tall, over M6's greatest width of
# 0.64 um, so the stacks keep to eight rows.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# The SRAM supply pins are M4 bars across the whole macro. The core's M5 straps cross them, and
# each macro grid adds the M4 to M5 vias.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

file delete $results_dir/pdn_failed_vias.txt
pdngen -failed_via_report $results_dir/pdn_failed_vias.txt

write_db $results_dir/5_pdn.odb
