set top bremen_rx
set black_boxes {rx_port}
set block_lefs {build/rx_port/rx_port.lef}
set clock_period_ps 888

# SCAN
set scan_chains 2
