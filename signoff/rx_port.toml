include = "signoff/rx_port.limits.toml"
design = "designs/rx_port.json"

[files]
synth = "build/rx_port/1_synth.v"
odb = "build/rx_port/7_final.odb"
gds = "build/rx_port/7_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/rx_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_port_shift.sdc"]

# PARTITION BUDGETS
# One entry for each port group of constraints/rx_port_budgets.tcl, with the
# figures that the SDC sets there in ns as [minimum, maximum] delay: the top's
# share plus the allowance for cross-level variation. The split is derived in
# the bremen-rx physical plan, Partition budgets.

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.000, 0.546]

[[timing.port]]
name = ["xbar_valid", "xbar_first", "xbar_last", "xbar_vc*", "xbar_cancel"]
modes = ["func"]
output_ns = [-0.029, 0.637]

[[timing.port]]
name = ["xbar_data*"]
modes = ["func"]
output_ns = [-0.053, 0.577]

[[timing.port]]
name = ["xbar_credit_count*"]
modes = ["func"]
input_ns = [0.020, 0.586]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [-0.039, 0.630]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.000, 0.630]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [-0.054, 0.587]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.514]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.026, 0.615]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.017, 0.613]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the two chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_marker_period[0]", "cfg_marker_period[1]", "scan_mode"]
reason = "the marker period is a multiple of four words (bremen-rx specification, Flits and the link, Alignment markers), so its two low bits are never read; scan_mode serves the top's reset bypass and has no use inside the partition, whose reset arrives synchronized"
