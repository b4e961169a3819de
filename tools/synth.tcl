# Synthesis at the slow corner: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SB_ENTRIES THREADS SDC
lassign $argv out_dir file_list sb_entries threads sdc_file

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries
# LVT comes first and sets the units; SLVT serves the critical paths. RVT is left out, since
# its cells are too slow for this clock at the slow corner with the grade. The macros' views
# are in ns and pF, so they go last.
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
set macros {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Barred cells
# The platform's small-drive cells and scan flops stay out. DFFHQx4 has no scan twin, so only
# DFFHQN flops are mapped, which scan insertion swaps for SDFH. Clock gates come from the RTL.
# The full-adder cell is slow at this corner and its carry chains cross the unit when placed,
# so adders are built from plain gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* FAx1* HAxp5*}

# Sources
set files {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  lappend files [string trim $line]
}
read_rtl -top buxton_iqe -parameter SB_ENTRIES=$sb_entries {*}$files

# Hierarchy
# Modules are kept only for counting cells by unit: logic is optimised across their borders,
# and the netlist is written flat with each cell named under its unit.
set_flatten_separator /
set_keep_hierarchy -all -across

# Registers
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the
# sign-off's register match against the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Layout estimate
# Port budgets count from the mean clock arrival at the registers, which the constraints name
# only once the tree is built. Without a tree depth, ports are timed from the register edge.
set_layout_estimate -figures {latency 0}

set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc_file

# Raw reset pins
# Synthesis does not carry the constant on test_mode through logic, so it would time the test
# bypass of the reset synchronizers from the raw reset pins to every synchronous reset and to
# the outputs. With test_mode low the pins reach only the synchronizers' set and clear pins.
set_false_path -from [get_ports {rst_n lite_rst_n}]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/buxton_iqe.v
