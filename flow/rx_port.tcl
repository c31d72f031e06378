set top rx_port
set black_boxes {}
set block_lefs {}
set clock_period_ps 888

# CLOCK PIN
# The top's tap buffer (BUFx8) gives clk 13 ps of slew at the fast corner, 17
# at the typical and 23 at the slow one (run 22). The insertion that the top
# balances its spine to is measured with the typical figure there, in place of
# the SDC's BUFx4, whose delay the top already counts in the tap's arrival.
# Flat timing of run 22 then reads within 3 ps of it at every corner.
set clock_pin_transition 17

# PORT BUDGETS
# The budgets that the SDC sets on the ports, from which the abstract stage
# also writes the fast view that the top's own flow reads (Partition budgets).
set budget_file constraints/rx_port_budgets.tcl
# The budget view counts from the top's clock at the partition's pin, 147.8 to
# 150.9 ps after the clock port at the fast corner (run 24), which the top
# derates by 0.95 with the view's arcs.
set top_clock_arrival_fast 148
set top_early_derate 0.95

# INPUT PORT BUFFERS
# Each input that meets a logic gate gets a buffer beside its pin at
# placement, since sign-off's electrical check wants one at each port.
set buffer_input_ports 1

# OUTLINE
# Width is a multiple of 1.728 um and height of 8.64 um, so that mirrored
# copies keep their pins on the top's tracks. The height follows from the
# SRAM column and the width from 54% utilization of the routed design's
# cells, taps and SRAMs.
set die_width 91.584
set die_height 198.72
set core_margin 1.08

# MACROS
# Keep-outs are from the SRAM edge to the nearest row, 56 sites on the pin
# side and four rows above and below.
set macro_placement flow/sram_column.tcl
set sram_master fakeram7_64x256
set macro_keepout_x 3.024
set macro_keepout_y 1.08

# PINS
# Each group is given as name patterns and a span along the east edge, as
# fractions of the die height from the bottom.
set pin_groups {
  {phy_*}                        0.02 0.33
  {rst_n cfg_*}                  0.36 0.49
  {clk}                          0.50 0.50
  {sts_* tx_* scan_*}            0.51 0.64
  {xbar_*}                       0.67 0.98
}
set pin_layers {M4}
set max_route_layer M6

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 2

# PLACEMENT
set place_density 0.45

# REPAIR MARGINS
# Hold is repaired to 7 ps inside the partition, because flat timing across
# the levels reads hold inside a block 4 to 6 ps worse than the block alone.
# A margin of 10 ps took 2,769 hold buffers after the tree, 8.4% of the cell
# area against the 8% target, most of them one a path on the PHY inputs.
# Slew and capacitance are repaired on the global routes to 15% inside their
# limits, because the extracted capacitance of the long nets beside the SRAM
# column came out near twice the global-route estimate.
set hold_margin 7
# The outputs' hold is repaired by delay cells ahead of their drivers
# (flow/output_hold.tcl), chosen from these by their fast delay in ps at a
# light load.
set output_hold_cells {
  {HB1xp67_ASAP7_75t_L 10} {HB2xp67_ASAP7_75t_L 15} {HB3xp67_ASAP7_75t_L 21} {HB4xp67_ASAP7_75t_L 28}
}
# They are repaired to 12 ps, since the cells stop at their margin (run 24
# ended at 6.6 to 10.5 ps with 7), and again in the ECO below 10 ps.
set output_hold_margin 12
set output_hold_floor 10
set slew_margin 15
