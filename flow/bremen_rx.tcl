set top bremen_rx
set black_boxes {rx_port}
# The stages that repair timing read the partition's fast view taken down to
# its hold budgets, so that the top's side of each output group keeps its
# budget however much hold the partition gives (Partition budgets).
set budget_views {rx_port}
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
# The H-tree's nets (trunk, arms, runs to the taps and to the spine tree's
# roots) route on M6 and M7, and come down only at buffer and partition
# pins. The global router gives one layer range to every clock net that
# drives no register. Held to M6 and M7, the gated lane trees of the south
# station left overflow at the spine's south end, where the PHY pins of
# ports 0 and 2 meet the north pair's capture flops (654 after 250 passes,
# run 19's first route). With a tenth of every layer given back to the
# global router there, it finished, but the detailed router began with
# 8,226 violations against run 17's 1,074 (run 19's second route). The
# tree's guides are therefore lifted after global routing instead.
set max_route_layer M7
set tree_net_pattern htree_*
set tree_route_layers M6-M7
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
# The ECO repaired hold to 8 ps on the routed extraction in run 17, and the
# reroute that followed left 1.5 ps (xbar0_last_reg to xbar0_data[254]_reg
# at the fast corner), since every net is routed again. It therefore repairs
# to 12 ps, and a round that finds less than 4 ps repairs again. In run 17's
# final database 207 endpoints lay under 12 ps, which bounds the cost.
set eco_hold_margin 12
set eco_hold_floor 4
# The crossbar's credit inputs are the top's only inputs on clk that end at
# spine registers (the north stations' counters). The ECO repairs their hold
# against the partitions' earlier clock (flow/top/eco_steps.tcl).
set cluster_hold_inputs {xbar*_credit*}

# CLOCK TREE
# The top's own H-tree from the clock pin to the four partition taps, with the
# stock tree below it for the spine's flops.
set clock_tree_script flow/top/htree.tcl
# A register further than this (um) from the buffer of its clock leaf had
# too slow a clock edge: one, 81 um from its leaf's BUFx8, had 64.0 ps of
# clock slew at the typical corner, against 60 (run 15,
# g_station[0].u_south.rst_n_reg). The tool chose clusters of 30 sinks
# within 50 um for itself and left four registers beyond the reach (run 17).
# Clusters of 20 within 30 um left 13 (run 19's first clock tree), all lone
# registers at the north edge lumped into a cluster further south, so the
# clock tree stage feeds such registers again itself.
set clock_leaf_reach 60.0

# ECO
# The ECO stage buffers any port that still meets a logic gate and feeds
# far registers again, where a repair after placement undid either.
set eco_script flow/top/eco_steps.tcl

# GLOBAL ROUTING
# The top leaves the repair on the global routes to the ECO stage, which
# repairs on the extracted routed design.
set repair_on_global_routes 0
