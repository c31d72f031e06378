rx_port: routing, ECO, GDS and the first whole sign-off run (run 9)
====================================================================

Built by ``make rx_port-abstract`` from commit ``2787707`` on 8 threads, then
judged by ``signoff run signoff/rx_port.toml -j 4`` and the project's own
targets (``make check-targets-rx_port``) and scan shift
(``make check-scan SCAN_LEVELS=rx_port``). Slack is in ps at the slow corner
for setup and the fast corner for hold.

Stages
------

=========================  =======  ================================================
stage                      time     result
=========================  =======  ================================================
synthesis to placement     2 min    15,957 cells synthesized; +155 ps placed
clock tree                 50 s     hold margin 7 ps: 1,644 hold buffers (5.41%);
                                    a 12 ps margin had taken 2,701 (8.58%)
routing                    1722 s   routed +7.2 / +4.5 ps, 0 violations, one slew
                                    miss on the extracted wires (327.7 ps at
                                    ``_14199_/C`` against 320 ps)
ECO                        1549 s   29 slew buffers and 64 hold buffers, every
                                    signal net routed again: 0 violations, 0 slew
                                    misses, +19.6 / -0.6 ps
final and three views      2.5 min  fill, GDS, netlist, SPEF; one timing view a
                                    corner in a session of its own
=========================  =======  ================================================

Two ECO attempts failed before this one and shaped the stage. Extracting in
the ECO session dropped the router's patches, and the router then met 956,000
violations; the stage now reads the routing stage's SPEF. Rerouting only the
190 touched nets left 437 spacing violations between untouched wires that the
router could not mend; the stage now routes every signal net again from its
guides. That also rerouted the clock nets, which moved one scan path's hold
from above the 7 ps margin to -0.57 ps.

Sign-off command
----------------

Verdict ``SIGNOFF FAIL`` before the pending list was brought up to date (rows
for checks that had come to pass were still listed); the real misses, now in
``signoff/pending``:

===========  ===================================================================
check        miss
===========  ===================================================================
gatesim      the top's credit counter assertion ``no_wrap`` fires at the first
             edges from random starts (seeds 1 and 2), before the reset pipeline
             has cleared; all-ones and seed 3 pass
slack        hold -0.57 ps at the fast corner, one of 8,796 endpoints
             (``frame_data[66]`` to a scan input of ``entry_data[272]``)
electrical   ``scan_out[0]`` and ``scan_out[1]`` have no buffer before the port
ir           0.64% (VDD) and 0.53% (VSS) against the 0.5% share, at 54.6 mW
record       no signed-off run yet
===========  ===================================================================

Passed: lock, design, bench, coverage (100% lines, 99.2% branches), mutants
(90% / 80%), size, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, drc (0 violations), lvs, corners, parasitics, clocks, sdc,
constrained, exceptions. The structure check's three unread inputs (the
marker period's two low bits and ``scan_mode``) are now listed with reasons.

Figures from the command: utilisation 55.86%, 19,457 placed cells, 3,160.5
um2 of cells, 266,900 um of signal wire, setup +19.6 ps (SS), hold -0.57 ps
(FF), port skew at most 19.8 ps against 44.4 ps, power 54.6 mW on the
workload.

Project targets
---------------

=====================  ==========  ===========
target                 measured    limit
=====================  ==========  ===========
utilization            55.86%      51 to 57%
SLVT share             0.60%       at most 35%
hold buffers           6.09%       under 8%
clock insertion        262.2 ps    at most 595
clock skew             38.4 ps     at most 100
=====================  ==========  ===========

The scan shift passed: chain 0 has 1,926 stages, chain 1 1,925, every one of
the 3,851 scan flops on one chain, 5,906 cycles simulated on the final
netlist; the three bad cases failed as they should.
