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
# The top's side of every boundary path is one register and up to 350 um of
# route, as derived in the bremen-rx physical plan, Partition budgets.

[[timing.port]]
name = ["rst_n", "phy_*", "xbar_*", "cfg_*", "tx_*", "sts_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.360]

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
