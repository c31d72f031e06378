source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks from one 10 ns strobe, in phase, so they are
# timed together here and the lockup latch covers the chain's step between them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN CONTROL
# Shift holds scan_en at 1, so every scan flop takes SI and every clock gate is
# held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the resets to the tester through the synchronizer bypass.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# TESTER INTERFACE, CORE CLOCK
set core [at_mean_arrival clk]
set core_inputs [get_ports {phy*_data* phy*_valid* xbar*_credit* scan_in*}]
set core_outputs [get_ports {xbar*_data* xbar*_valid xbar*_first xbar*_last xbar*_vc* xbar*_cancel tx* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# TESTER INTERFACE, APB CLOCK
set apb [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Test mode routes both reset pins past their synchronizers into the reset
# pipelines. The tester holds both resets released through shift and changes
# them only with the clocks stopped, so the pins are bounded like an
# asynchronous input, within the 6 ns that the tester's 40% leaves of the
# period. Without a clock they get no removal check, which apb_presetn would
# miss by up to 0.45 ns into the core side's copy of the APB reset, whose clk
# tree arrives after the APB tree.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] 6000
# Release happens with the clocks stopped, so the pins get no hold check.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CORE AND APB CROSSING
# Shift holds scan_en at 1, so every scan flop takes SI; the two-flop
# synchronizers between the clocks are no scan flops and hold no test data.
# A path from an apb_pclk flop into the clk domain therefore carries nothing
# that shift needs: it ends on a D pin that shift deselects or on a
# synchronizer. The clk tree arrives up to 0.45 ns after the APB tree, so
# those paths would miss hold against a strobe that drives both clocks in
# phase. They keep their setup check. The only data that shift passes between
# the clocks is chain 9's step from its apb_pclk flops into its first clk flop,
# which starts at the lockup latch, no edge-triggered register, and keeps both
# checks.
set_false_path -hold -from [all_registers -clock apb_pclk -edge_triggered] -to [get_clocks clk]
