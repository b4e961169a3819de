# Scan shift mode: every chain shifts on clk at 100 MHz

# Test clock
# test_mode selects clk for the register domain too, so no divided clock is declared.
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source [file join [file dirname [info script]] grade.tcl]

# Test inputs
# test_mode is high through shift and capture: clk clocks both domains and the reset synchronizers
# are bypassed. scan_en stays a timed input, so that its tree to every scan flop and clock gate is
# checked, with the shift cycles (scan_en high) and the capture cycles (scan_en low) both at the
# test clock's period.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival clk]

set timed_inputs [get_ports -filter "direction == input && name != clk && name != test_mode" *]
set_input_delay {*}$test_edge -max 2500 $timed_inputs
set_input_delay {*}$test_edge -min 0 $timed_inputs
set_output_delay {*}$test_edge -max 2500 [all_outputs]
set_output_delay {*}$test_edge -min 0 [all_outputs]

# Reset inputs
# With the synchronizers bypassed, rst_n and lite_rst_n reach the synchronous resets directly.
# They stay asynchronous inputs, held by the tester while the chains shift, and must arrive within
# one shift cycle after the outside budget wherever the clock tree stands.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# The resets do not change while the chains shift, so they need no hold check.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
