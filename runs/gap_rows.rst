Gap rows and the top's rebuild (runs 13 and 14)
================================================

Run 13: partition gap rows
--------------------------

Run 11 failed only the static drop (2.19% of VDD against 0.5%), all of it in
the two rows of each 2.88 um gap between the column's SRAMs, where repair
buffers had been placed and the grid has few vias. A placement blockage over
the gaps failed detailed placement on the taps that it covered (``DPL-0033``,
first try of run 13), so the tap step now cuts the gap rows whole
(``row_cut_y`` in the SRAM column script). The ECO also puts placement
estimates under the extracted parasitics, so that the nets it splits are
estimated again, and it routes clock nets again with the rest.

Run 13 was built with ``make THREADS=5 rx_port-abstract`` at ``042ec54`` and
judged at ``d8c669d`` by ``signoff run signoff/rx_port.toml -j 6 --record``::

    PASS  ir           2 of 2 items passed, 681 s
    SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==================  ==================
figure                      run 11              run 13
==========================  ==================  ==================
static drop, VDD / VSS      2.19% / 1.30%       0.40% / 0.37%
setup, slow (sign-off)      +19.5 ps            +16.9 ps
hold, fast (sign-off)       +6.6 ps             +5.3 ps
routing, DRC                0, pass             0, pass
utilization                 55.97%              55.99%
hold buffers                6.13%               6.44%
SLVT                        0.66%               0.41%
insertion, skew             267.7, 40.1 ps      267.0, 40.5 ps
==========================  ==================  ==================

The ECO summaries::

    eco:  before slow setup -39.2 ps hold 13.6 ps, 120 slew misses
    eco:  115 cells new or resized, 232 nets touched, every signal and clock net routed again
    eco:  after slow setup -11.0 ps hold 15.6 ps, fast hold 2.0 ps, 0 slew misses
    eco2: 33 cells new or resized, 65 nets touched, 0 violations after detailed routing
    eco2: after slow setup 16.9 ps hold 22.9 ps, fast hold 5.3 ps

Routing came out 39 ps short at the slow corner (run 11: +19.4), so the first
round repaired setup on extracted parasitics and still ended 11 ps short after
its own extraction; the second round closed it. The re-estimate of split nets
left no slew miss after the first round (run 11 needed the second round for
three scan hold paths). With the partition at 0.40%, the project's IR sum reads
2.39% on VDD (run 13 with the top's 1.99% of run 12) against 3%.

The scan shift and the flat timing were not rerun on run 13.

Run 14: the top on run 11's views
---------------------------------

Run 14 rebuilt the top at ``042ec54`` (``make THREADS=8 bremen_rx-abstract``)
in a scratch build that held run 11's partition views, so that it ran beside
run 13. It carries the H-tree rule at minimum width (run 12's GDS had 12
M4.W.3 markers from the doubled width), the ECO that routes clock nets again
(run 12 left ``htree_west_north_1_out`` open) and a fix to the H-tree leaf
refeed, which had closed a loop between two leaves in the first try (the tree
stage's ``check_setup`` stopped it).

The tree placed the four taps within 0.3 ps at both corners (slow 277.0 to
277.3 ps, spine mean 512.8 ps). Global routing had no overflow. Detailed
routing went from 5,505 violations to 1 by the ninth pass and then stayed at
that one, an M2 short between two signal nets at (97.7, 5.55) um beside the
south pins, through the sixtieth pass (about four hours in all), so run 14 gave
no routed database in this pass. The top's figures in the README are still run 12's.
