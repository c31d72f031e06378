Gap rows and the top's rebuild (runs 13 to 17)
===============================================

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

Run 15: the top on run 13's views
---------------------------------

Run 15 rebuilt the top in the project's build on run 13's partition views with
``make THREADS=12 bremen_rx-abstract`` (the top's synthesis reran for the
reset-wait change: 11,632 cells). Three tries:

- ``a6ff80e``: one free site beside every cell in the top's legalizations,
  against run 14's short between two pins of a south capture flop. It spread
  the south capture flops and their hold buffers, and global routing
  overflowed by 276 (M2, M4 and M6, all at x 85 to 105 um, y 0 to 10 um),
  where run 14 had none. Withdrawn.
- ``737c524``: run 14's placement settings, with detailed routing bounded at
  16 passes. Global routing had no overflow; detailed routing went from 5,466
  violations to 2 and stopped at the bound. The first ECO round then stopped
  on ``GRT-0232`` in the incremental global route after 85 slew buffers and 8
  hold buffers.
- ``d15bdc6``: the incremental global route passes its overflow to the
  detailed router. Both ECO rounds and the final stage ran through.

===================  =======  ==================================================
stage                time     result
===================  =======  ==================================================
clock tree           85 s     taps 276.9 to 277.2 ps slow (0.3 ps apart), spine
                              mean 507.4 ps; 1,951 hold buffers (5.93%)
route                2,193 s  0 overflow; 2 violations after 16 passes (below);
                              slow setup +16.5 ps, fast hold -10.4 ps
ECO, first round     2,045 s  179 cells new or resized, every net routed again;
                              2 violations; +23.0 / +7.0 ps, 5 slew misses
ECO, second round    1,644 s  16 cells; 0 violations; +19.6 / +6.7 ps, the same
                              5 slew misses
final, three views   467 s    fill, GDS, netlist, SPEF, one view a corner
===================  =======  ==================================================

The two violations that routing and the first round left were one short of
``g_station[2].u_north.port_valid`` against the partition's M5 and M6
obstruction at (87.94, 397.9) um: the router reached the partition pin
``xbar_valid`` (M4, on the east edge of ``u_port2``) by a via stack inside the
partition, since the M3 and M5 tracks along that edge carry the boundary nets
north. The second round's routing cleared it.

Sign-off
~~~~~~~~

``signoff run signoff/bremen_rx.toml -j 10 --record`` at ``d15bdc6``::

    SIGNOFF FAIL bremen_rx (not signed off): 21 passed; failed: macros, routing,
    drc, lvs, parasitics, clocks, levels; open: electrical

Six of the failed checks (macros, routing, drc, lvs, parasitics, levels)
failed only because their pending rows from run 12 no longer had a miss under
them; the rows are removed. DRC: no marker on the 244 sampled windows of
1,219. The two real misses:

- clocks: 64.0 ps of clock slew at the typical corner (limit 60) at
  ``g_station[0].u_south.rst_n_reg/CLK``, one of 3,013 pins, which the H-tree
  script fed again from the BUFx8 leaf ``clkbuf_leaf_69_clk_regs`` 81 um away.
- electrical: 38 ports meet a logic gate with no buffer between (APB address
  and read data, four crossbar credits, ``scan_mode``), and five ``scan_mode``
  gate inputs in the north band reach 842 ps of slew (slow), because
  ``repair_design`` passes over a net held by case analysis.

==========================  ============================================
figure                      run 15
==========================  ============================================
setup, slow (sign-off)      +19.6 ps (func); shift +1,746 ps
hold (sign-off)             +6.7 ps (fast, both modes)
static drop                 1.99% of VDD
clock latency, skew         462.9 ps mean, 87.3 ps (sign-off, slow)
power                       237.7 mW
coverage, mutants           99.6% / 98.6%; 100% / 90%
==========================  ============================================

The project's own checks on run 15 (``make THREADS=4`` of each, log excerpts)::

    check-floorplan-bremen_rx  every item passes; channels 8.64 um
    check-targets-bremen_rx    SLVT 1.54%, hold buffers 6.20%, insertion 518.2 ps,
                               skew 91.4 ps, taps 7.8 ps apart
    check-targets-flat         func slow  setup +13.5 ps  hold +23.3 ps
                               func fast  setup +260.8 ps hold +1.8 ps
                               shift slow setup +1746.2 ps hold +25.7 ps
                               shift fast setup +1854.4 ps hold +6.7 ps
    check-scan                 all ten chains shift 1,990 bits as sent
                               (rx_port 1,926 and 1,925 stages, top 1,499 and 1,499)
    check-reset                RTL and netlist: every control output known after reset

Flat timing's worst hold, +1.8 ps at the fast corner, is on the PHY inputs of
the south capture flops (``g_station[2].u_south.g_lane[0].word[30]_reg/D``),
not inside a partition; sign-off on the partition views reads +6.7 ps. The
input delays count from the mean clock arrival, which the flat run takes over
both levels' flops.

Run 16: the top's ECO steps (scratch)
-------------------------------------

The top's ECO steps (``flow/top/eco_steps.tcl``, ``8c5d7c6``) were tried as a
second ECO round on run 15's first round, in a scratch build at 14 threads,
then the final stage; ``signoff run --only clocks,electrical,slack`` judged
the result (a partial run, no sign-off)::

    eco: 39 port buffers, 1 buffers beside far gates of a port, 4 clock leaf buffers resized
    eco: 60 cells new or resized, 115 nets touched, every signal and clock net routed again
    eco: 2 violations after detailed routing
    eco: after slow setup 21.7 ps, fast hold 5.7 ps, 1 slew miss

    OPEN  electrical   7 of 13 items passed
          fail slew (every mode and corner): 1 pin over; worst port_gate_buffer_022866/A 1.079 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 61.833 ps (at most 60), g_station[0].u_south.rst_n_reg/CLK

What it shows:

- The port-buffer item passes: no port meets a logic gate.
- ``scan_mode``'s miss moves from the five gates to the input of the buffer
  beside them (1.08 ns): the port's buffer at the west edge drives the four
  partitions' pins and that buffer over several hundred um, and
  ``repair_design`` still passes over the net, which case analysis holds.
  The net needs a tree of its own, or its case analysis lifted for
  ``repair_design``.
- BUFx12 at the far leaf takes the register's clock slew from 64.0 to 61.8 ps
  (typical), still over 60: the 81 um wire sets it. The H-tree script's
  refeed must keep a register within reach of its leaf, or the register
  needs a clock buffer of its own.
- The second round's routing left the short at ``u_port2``'s ``xbar_valid``
  pin again (2 violations; run 15's second round had cleared it), so the
  router's result at that pin depends on the nets around it.

Run 16 is a scratch result only; the project's build holds run 15.

Run 17: the top from a clean build with its ECO steps
-----------------------------------------------------

Three changes since run 16, each from one of its findings:

- ``scan_mode``: the ECO steps free the ports that the SDC holds by case
  analysis (``scan_en``, ``scan_mode``) for one ``repair_design`` and hold
  them again after it (``fd04cf1``).
- The far clock register: a register over 60 um from its leaf buffer is fed
  again from a leaf of the same clock within 40 um whose slow arrival lies
  within 15 ps of its own, or else from a BUFx4f halfway along its wire
  (``fd04cf1``). The leaf nearest ``g_station[0].u_south.rst_n_reg`` lay 36
  ps early, so that register got the buffer.
- The ECO routes again, once, the nets that the router's report names in
  violations left at its bound (``a3897de``). Its first try, on run 16's
  database at four threads, was stopped after the first pass (19 minutes,
  275 violations) to free memory, and was not judged; in run 17 the ECO's
  own routing ended clean, so this pass did not run.

Run 17 rebuilt the top in the project's build from placement on
(``make THREADS=10 bremen_rx-abstract`` at ``82f914d`` through routing,
``a3897de`` from the first ECO round on), on run 13's views. Synthesis and
floorplan were unchanged and not rerun. Routing came out as in run 15
(+16.5 ps slow, -10.4 ps fast hold before the ECO, two violations at the
16-pass bound: the short at ``u_port2``'s ``xbar_valid`` pin). The first
ECO round (2,019 s), from ``reports/eco_summary.txt``::

    before slow setup 16.5 ps hold -0.7 ps
    before fast setup 252.4 ps hold -10.4 ps
    before slew, capacitance and fanout violations 75
    eco: 48 port buffers, 1 buffers beside far gates of a port, 3 far registers fed from a nearer clock leaf, 1 driven by a buffer halfway, repair_design on the nets of 2 ports under case analysis
    eco: 224 cells new or resized, 419 nets touched, every signal and clock net routed again
    eco: 0 violations after detailed routing
    after slow setup 23.9 ps hold 20.1 ps
    after fast setup 250.8 ps hold 1.5 ps
    after slew, capacitance and fanout violations 0

The second round found nothing to repair and passed the database through.

Judged at ``a3897de`` by ``signoff run -j 10 --record --out
build/signoff/bremen_rx signoff/bremen_rx.toml``, with no pending row::

    PASS  electrical   13 of 13 items passed, 1239 s
    PASS  slack        36 of 36 items passed, 1240 s
    PASS  clocks       16 of 16 items passed, 1467 s
    PASS  ir           2 of 2 items passed, 1663 s
    PASS  drc          3 of 3 items passed, 2141 s
    PASS  routing      6 of 6 items passed, 2165 s
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ============================================
figure (sign-off)           run 17
==========================  ============================================
setup, slow                 +23.9 ps (``u_port1/xbar_valid`` to
                            ``credit_count[24]_reg/D``)
hold, fast                  +1.5 ps (``xbar0_last_reg`` to
                            ``xbar0_data[254]_reg/SI``, both modes)
clock slew, typical         49.9 ps (limit 60), 0 of 3,013 pins over
port skew, slow             37.4 ps (limit 44.4)
slew, slow                  303.3 ps worst (limit 320)
port buffers                0 ports meet logic with no buffer between
routing, DRC                0 violations; 0 on 244 of 1,219 windows
static drop, VDD / VSS      1.99% / 1.61% (limit 2.5%)
power, typical              237.7 mW
cell area                   3,386.6 um2
coverage, mutants           99.6% / 98.6%; 100% / 90%
==========================  ============================================

The project's own checks on run 17 (``make THREADS=4`` of each, log excerpts)::

    check-floorplan-bremen_rx  15 passed, 0 failed; channels 8.64 um
    check-targets-flat         func slow  setup +17.7 ps  hold +22.0 ps
                               func fast  setup +259.1 ps hold +1.5 ps
                               shift slow setup +1763.3 ps hold +22.0 ps
                               shift fast setup +1863.1 ps hold +2.0 ps
    check-scan                 all ten chains shift 1,990 bits as sent
                               (rx_port 1,926 and 1,925 stages, top 1,499 and 1,499)
    check-reset                RTL and netlist: every control output known after reset
    check-targets-bremen_rx    SLVT 1.53%, hold buffers 6.14%, insertion 520.2 ps,
                               skew 92.8 ps, taps 7.9 ps apart, IR sum 2.393%
                               (on run 13's sign-off, rerun at a3897de with the
                               same figures)

The partition's sign-off was run again at ``a3897de`` (``signoff run -j 8
--record --out build/signoff/rx_port signoff/rx_port.toml``) on run 13's
build, so that both levels stand judged at one commit: ``SIGNOFF PASS
rx_port: 27 passed``, every recorded figure as before.

