kind = "block"
kit = "asap7"
cells = 24000                     # ceiling: twice the top's own 12,000 synthesized cells at the frozen RTL

[limits]
ir_drop_pct = 2.5                 # top share of the 3% static drop per rail; each partition holds 0.5%

[routing]
top_layer = "M7"                  # the top routes on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                 # core, 1.125 GHz rounded down to the picosecond
uncertainty_ns = [0.008, 0.025]   # hold, setup

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0                  # APB, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz, both clocks
uncertainty_ns = [0.008, 0.025]

# PORTS

[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_ns = [0.0, 0.355]           # PHY lanes and valids

[[timing.port]]
name = ["xbar*"]
modes = ["func"]
input_ns = [0.0, 0.445]           # crossbar credit returns
output_ns = [0.0, 0.445]          # crossbar beats and cancels

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_ns = [0.0, 0.400]          # ACK, NAK and link credits to the transmit cluster

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]           # tester budget at the 10 ns shift period
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_port_gbps"        # FIGURE port_gbps: slowest port, back-to-back flits between markers
min = 288

[[goal]]
figure = "bench_cluster_gbps"     # FIGURE cluster_gbps: four ports together, over at least two marker periods of 1,024 words
min = 1150

[[goal]]
figure = "bench_max_bypass_latency_cycles"   # FIGURE bypass_latency_cycles: latest lane at the south pins to the north pins
max = 11

[[goal]]
figure = "bench_max_cancel_latency_cycles"   # FIGURE cancel_latency_cycles: after the flit's last beat at the north pins
max = 3

[[goal]]
figure = "die_area_um2"           # bounding box: two partitions of the 54% outline, the spine, 527.04 um tall
min = 121800
max = 124000
