source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN CONTROL
# Shift is off in functional mode, so every scan flop takes D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, which keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PHY
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 355 [get_ports {phy*_data* phy*_valid*}]
set_input_delay {*}$core -min 0 [get_ports {phy*_data* phy*_valid*}]

# CROSSBAR
set_input_delay {*}$core -max 445 [get_ports xbar*_credit*]
set_input_delay {*}$core -min 0 [get_ports xbar*_credit*]
set crossbar_outputs [get_ports {xbar*_data* xbar*_valid xbar*_first xbar*_last xbar*_vc* xbar*_cancel}]
set_output_delay {*}$core -max 445 $crossbar_outputs
set_output_delay {*}$core -min 0 $crossbar_outputs

# TRANSMIT CLUSTER
set_output_delay {*}$core -max 400 [get_ports tx*]
set_output_delay {*}$core -min 0 [get_ports tx*]

# APB
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CORE AND APB CROSSING
# Address, write data and read data are held until their request or
# acknowledge has passed a two-flop synchronizer, so the handshake needs only a
# bound of one core cycle on each path between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] 888
# Same handshake bound in the acknowledge direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] 888
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# RESETS
# Both resets assert asynchronously and release through two-flop reset
# synchronizers. The bound brings a release to the synchronizers within one
# core cycle, so that the edge count after reset is off by no more than the
# synchronizer's own one edge.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] 888
# Release is synchronized, so the pins get no removal or hold check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# SCAN DATA
# The tester parks the chains in this mode. The ports keep about a tenth of the
# period outside, and the rest goes to the routes between the west edge and the
# partitions' scan pins, which run up to 440 um.
set_input_delay {*}$core -max 90 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 90 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
