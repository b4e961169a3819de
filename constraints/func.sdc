# Functional mode: core clock at 1.1 GHz, register domain at half of it

# Core clock
create_clock -name clk -period 909 [get_ports clk]

# Register-domain clock
# Declared on the buffer behind the divide-by-2 register, since the tree builder can't start a
# clock on a register's own output. The clock select after it passes it while test_mode is low.
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 [get_pins u_clk_div/u_div_buf/Y]

# The clock network search does not see the constant on test_mode, and would also take clk
# through the select's test input to every register-domain flop. That input is cut here.
set_disable_timing -from A1 -to Y [get_cells u_clk_div/u_clk_select]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] grade.tcl]

# Test inputs
# test_mode is tied low in functional use: the divided clock runs the register domain and the
# reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use and changes only between shift and capture, at the tester's
# pace, so its paths to the scan flops' and clock gates' enables are not timed at the core clock.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival clk_lite]

proc set_port_budget {edge budget ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# AXI4 master, north edge
set_port_budget $core_edge 410 m_axi_*

# AXI4-Lite slave, north edge, on the register clock
set_port_budget $lite_edge 910 s_axil_*
set_port_budget $core_edge 410 lite_phase

# Lookup port, west edge
set_port_budget $core_edge 320 lk_*

# IOTLB slices, west edge
set_port_budget $core_edge 365 iotlb_*

# Root ports, east edge
set_port_budget $core_edge 500 rp_*

# Scan ports, south edge
set_port_budget $core_edge 410 {scan_en scan_in* scan_out*}

# Reset inputs, south edge
# rst_n and lite_rst_n are asynchronous and reach only the set and clear pins of their two-stage
# synchronizers, so they get no budget against a clock edge. Their wire from the pin must stay
# within one core cycle; an input delay from the mean clock arrival would add the tree's latency
# to a bound that ignores it.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# Release is asynchronous to the clock and the synchronizers absorb it, so their set and clear
# pins need no removal check.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
# The engine reset reaches the register domain through its own two-stage synchronizer, whose
# set and clear pins take it asynchronously to clk_lite, so they need no removal check either.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_core_reset_lite_sync/u_stage1/RESETN u_core_reset_lite_sync/u_stage2/SETN}]
