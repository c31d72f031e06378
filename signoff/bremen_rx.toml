include = ["signoff/bremen_rx.limits.toml", "signoff/bremen_rx_bumps.toml"]
design = "designs/bremen_rx.json"

[files]
synth = "build/bremen_rx/1_synth.v"
odb = "build/bremen_rx/7_final.odb"
gds = "build/bremen_rx/7_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/bremen_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bremen_rx_shift.sdc"]

# SCAN PORTS
# The specification budgets the chain ports only in shift. In func the tester
# parks them, and they keep about a tenth of the period outside, so that most
# of it goes to the long routes between the west edge and the partitions.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.090]
output_ns = [0.0, 0.090]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "rx_port"
lef = "build/rx_port/rx_port.lef"
gds = "build/rx_port/7_final.gds"
lib = { slow = "build/rx_port/rx_port_slow.lib", typical = "build/rx_port/rx_port_typical.lib", fast = "build/rx_port/rx_port_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the lockup latch and the top's two chains are stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "the lockup latch between the apb_pclk flops at the head of chain 9 and the clk flops behind them"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "an access is taken in its setup phase, every register is word aligned and none is wider than 16 writable bits"

# CROSSINGS
# In shift the tester drives both reset pins straight into the reset pipelines
# through the synchronizer bypass, so that mode takes its own entry first.

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets through shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous assert, release through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg", "u_apb.core_ready_reg", "u_reset.u_sync.held_noscan"]
reason = "request and acknowledge of the four-phase APB handshake, and the core reset state that the APB side watches, each through a two-flop synchronizer"

# Synthesis names the APB side's held address, write data and direction after
# the nets that they drive at the top.
[[crossing]]
scheme = "qualified"
from = ["access_address*", "access_write_data*", "access_write_reg", "u_apb.held_read_data*", "u_apb.held_error_reg"]
reason = "held from the setup phase until the acknowledge falls, and read by the core only behind the synchronized request and by the APB side only behind the synchronized acknowledge"
