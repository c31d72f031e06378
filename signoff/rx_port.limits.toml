kind = "block"
kit = "asap7"
cells = 32000                     # ceiling: twice the partition's synthesized 16,000 cells at the frozen RTL

[limits]
ir_drop_pct = 0.5                 # partition share of the 3% static drop per rail; the top holds 2.5%

[routing]
top_layer = "M6"                  # partitions route on M1 to M6
top_supply_layer = "M6"           # M7 stays free for the top, M8 and M9 carry the top's power

[power]
macro_mw = { fakeram7_64x256 = 8.0 }   # 8 mW assumed for each SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                 # 1.125 GHz, rounded down to the picosecond
uncertainty_ns = [0.008, 0.025]   # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# OUTLINE
# 54% utilization of the frozen netlist falls between the widths of 89.856 and
# 91.584 um on the 1.728 um grid, at the 198.72 um height of the SRAM column.

[[goal]]
figure = "die_area_um2"
min = 17800
max = 18300
