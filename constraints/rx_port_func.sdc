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
# The top's wires load the outputs with 1.6 to 23.2 fF (run 22), against the
# first plan's 4 fF. Setup is timed at the heaviest and hold at the lightest.
set_load -max 24 [all_outputs]
set_load -min 1.5 [all_outputs]

# SPINE INTERFACE
# Each port group has a budget of its own, the top's share of its paths, with
# an allowance for the variation that the partition alone cannot see.
source constraints/rx_port_budgets.tcl
set spine [at_mean_arrival clk]
foreach group_budget $partition_budgets {
  lassign $group_budget group_name group_direction group_patterns group_latest group_earliest
  set group_ports [get_ports $group_patterns]
  set group_latest [expr {$group_latest + [dict get $budget_allowance ${group_direction}_setup]}]
  if {$group_direction eq "input"} {
    set group_earliest [expr {$group_earliest - [dict get $budget_allowance input_hold]}]
    set_input_delay {*}$spine -max $group_latest $group_ports
    set_input_delay {*}$spine -min $group_earliest $group_ports
  } else {
    set group_earliest [expr {$group_earliest - [dict get $budget_allowance output_hold]}]
    set_output_delay {*}$spine -max $group_latest $group_ports
    set_output_delay {*}$spine -min $group_earliest $group_ports
  }
}
