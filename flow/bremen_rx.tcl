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
# Each detailed routing run stops after this many passes. The top's run 14
# was down to one short by the ninth pass and stayed there to the sixtieth,
# about four hours; a short left at the end is a listed miss that the next
# round may clear. One free site beside every cell, tried against that short
# (run 15, first try), spread the south capture flops and their hold buffers
# and overflowed global routing there by 276 (M2, M4 and M6, at x 85 to
# 105 um, y 0 to 10 um), where run 14 had none.
set droute_end_iter 16

# REPAIR MARGINS
# The top repairs hold to 8 ps, since its paths into and out of the partitions
# are timed on the views, and slew and capacitance to 15% inside their limits
# on the global routes, as the partition does.
set hold_margin 8
set slew_margin 15

# CLOCK TREE
# The top's own H-tree from the clock pin to the four partition taps, with the
# stock tree below it for the spine's flops.
set clock_tree_script flow/top/htree.tcl

# ECO
# The ECO stage buffers the ports that meet logic gates and resizes clock
# leaf buffers that reach far registers.
set eco_script flow/top/eco_steps.tcl

# GLOBAL ROUTING
# The top leaves the repair on the global routes to the ECO stage, which
# repairs on the extracted routed design.
set repair_on_global_routes 0
