source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 888 [get_ports clk]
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
# Shift is off in functional mode, so every scan flop takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, which keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SPINE INTERFACE
set spine [at_mean_arrival clk]
set spine_inputs [get_ports {rst_n phy_data* phy_valid* xbar_credit_count* cfg_* scan_in*}]
set spine_outputs [get_ports {xbar_data* xbar_valid xbar_first xbar_last xbar_vc* xbar_cancel tx_* sts_* scan_out*}]
set_input_delay {*}$spine -max 420 $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max 360 $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
