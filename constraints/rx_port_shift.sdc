source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has one typical view for every corner, so it takes 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# SCAN CONTROL
# Shift holds scan_en at 1, so every scan flop takes SI and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the tester through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The top's wires load the outputs with 1.6 to 23.2 fF (run 22), against the
# first plan's 4 fF. Setup is timed at the heaviest and hold at the lightest.
set_load -max 24 [all_outputs]
set_load -min 1.5 [all_outputs]

# TESTER INTERFACE
set tester [at_mean_arrival clk]
set tester_inputs [get_ports {rst_n phy_data* phy_valid* xbar_credit_count* cfg_* scan_in*}]
set tester_outputs [get_ports {xbar_data* xbar_valid xbar_first xbar_last xbar_vc* xbar_cancel tx_* sts_* scan_out*}]
set_input_delay {*}$tester -max 4000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 4000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
