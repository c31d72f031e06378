Spare cells (trial on run 24)
=============================

The spare-cell trial placed the groups of the physical plan's Spare cells
section into run 24's design and ran each level to its clock tree stage with
``make THREADS=4``. The partition started from run 24's stages up to global
placement, and the top from run 24's floorplan and grid with run 24's
partition views, so every difference from run 24 at those stages is the
spares'. Routing, the ECO rounds and sign-off were not run, and the figures of
the final databases below are run 24's plus the spares' area.

The partition's placement stage reports::

    spare groups 27 of 13 cells each, 351 cells, 35.82 um2, 1.28% of 2789.66 um2 cell area
    grid 3 x 9 at 17.71 x 21.84 um
    largest distance from a logic cell to its nearest group 19.74 um (port_buffer_02880)

The partition's clock tree took the 27 spare flops as sinks with the others,
and its hold repair and the output hold step left the spares alone. The spare
flops arrive at 251.8 to 274.1 ps at the slow corner, and the other flops at
222.0 to 269.2 ps (47.3 ps of skew among them, 43.7 in run 24). The top's
clock tree stage hangs its 22 spare flops on the register tree after the
spine's tree is built (see below)::

    slow flops 2963 insertion mean 515.6 min 497.4 max 566.2 skew 68.8 ps
    spare flops 22, 7 through a buffer halfway to an earlier tree buffer

=======================================  ============  ============  ============  ============
figure                                   run 24        trial         run 24        trial
                                         ``rx_port``   ``rx_port``   top           top
=======================================  ============  ============  ============  ============
spare groups, cells                      none          27, 351       none          22, 286
spare area, share of placed cell area    none          35.82, 1.28%  none          29.19, 1.03%
largest distance to a group, placed      n/a           19.74 um      n/a           51.37 um
worst setup at placement (ideal clock)   -30.3         -30.3         +171.1        +171.1
flops on the tree                        3,851         3,878         2,941         2,963
insertion, slow (mean, max)              246.8, 265.9  246.5, 274.1  513.7, 545.3  515.6, 566.2
skew, slow                               43.7          52.1          52.6          68.8
setup (slow), hold (fast) after tree     +12.2, +6.8   +16.2, +6.8   +91.5, +8.0   +100.7, +8.0
hold buffers, share of cell area         6.07%         6.03%         6.69%         6.69%
largest distance, clock tree stage       n/a           20.00 um      n/a           51.37 um
utilization of the final partition       54.26%        54.46% (est)  n/a           n/a
=======================================  ============  ============  ============  ============

Times are in ps. ``make check-spares TARGETS_STAGE=5_cts`` passes both levels
on the trial's databases::

    PASS spare_groups 27 (limit =27)
    PASS spare_distance_um 20.00 (limit <=22)
    PASS spare_groups 22 (limit =22)
    PASS spare_distance_um 51.37 (limit <=55)

The top's first placement moved every grid point that fell on a partition or
the notch to the nearest row within half a pitch. It placed 40 groups (1.86%
of the cell area), several in pairs a few microns apart in the channels and
beside the notch. At its clock tree stage the spine's tree reached the flops
of the two groups in the west channel at 644 and 649 ps, against at most
548 ps for every other flop, through a repeater in the spine, and the slow
skew was 169.7 ps. A group now has to stand at least half a pitch from the
others, with the points on the rows placed first, and a point off the rows
never moves under a soft blockage, which keeps groups out of the channels.
That left 22 groups. The channels held four repeaters in run 24's final top,
all near the spine, and the largest distance did not change.

With the 22 spare flops as sinks, the top's tree still came out worse than
run 24's: slow skew 78.6 ps, the latest flop at 572.9 ps, hold buffers 7.17%
of the cell area. The same placement with the spare flops' clock pins taken
off before the tree gave run 24's tree report exactly (skew 52.6 ps, 2,056
hold buffers), so the top's clock tree stage now takes them off and hangs
them on the register tree once it stands. The tries of that step, slow corner
in ps:

==================================================  =====  ======
spare flops hung on                                 skew   latest
==================================================  =====  ======
sinks of the stock tree                             78.6   572.9
nearest leaf of any tree                            316.5  583.8
nearest register leaf, far ones buffered halfway    98.2   594.1
earliest leaf within 120 um, buffered halfway       86.4   583.8
buffer nearest the mean less 40 ps within 120 um    87.8   585.2
buffer nearest the mean less 40 ps within 180 um    68.8   566.2
==================================================  =====  ======

The second try hung one flop on a leaf of the macro tree, which feeds the
clock gates, at 267 ps. In the next three the latest flop was a spare in a
corner of the band, fed through a buffer halfway.

The flops other than the spares now span 497.4 to 556.9 ps, 11.6 ps later at
the latest than in run 24, because the spares load their leaves.

Other checks on the trial's placed databases: ``make check-floorplan`` passes
at 51.6% placed utilization with its seven bad cases failing,
``make rx_port-modes`` reads both modes' SDCs, ``signoff run --early`` on the
placed partition gives SIGNOFF PARTIAL with sdc, constrained, exceptions and
placement passing, and the top's floorplan check passes. The scan shift check
(``SCAN_STAGE=4_place``) passes every chain at both levels, 3,851 and 18,402
scan stages, with the spare flops on none. The partition's first run stopped in Verilator,
because the tie nets were named like the tie cells::

    %Error: build/checks_sim/rx_port/netlist.v:63064:8: Found definition of 'spare_0_tie' as a CELL but expected a variable

and the tie nets are named ``spare_<group>_low`` since.

Not run: routing, the ECO rounds, the final stage and sign-off at either
level. The equivalence, structure and clock checks have not seen a spare, and
the spare check has not yet judged a routed database.
