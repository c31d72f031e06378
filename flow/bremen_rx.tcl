set top bremen_rx
set black_boxes {rx_port}
# The partition views sit beside this level in the same build folder.
set block_lefs [list [file dirname $::env(BUILD_DIR)]/rx_port/rx_port.lef]
set clock_period_ps 888

# SCAN
# Chains 8 and 9 are the top's; chains 2p and 2p+1 pass through port p.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 2
set scan_first_chain 8
set scan_head_clock apb_pclk

# ROUTING
set max_route_layer M7
