bremen-rx integration notes
===========================

These notes are for the chip team that places the cluster. The switch carries
18 clusters, each a hard block of 235.008 x 527.04 um with a notch of 58.752 x
105.57 um at its north-east corner. Four copies of the partition ``rx_port``
(91.584 x 198.72 um) fill the southern 406.08 um in two mirrored pairs,
``u_port0`` and ``u_port2`` placed ``R0`` at x 0 and ``u_port1`` and
``u_port3`` placed ``MY`` at x 143.424. The 51.84 um spine between the pairs
and the north band hold the top's stations, the crossbar credit counters and
the register block. The ports, registers and the rules behind them are in the
bremen-rx interface and the bremen-rx specification, and the floorplan and the
budgets are derived in the bremen-rx physical plan.

Every measured figure below comes from run 24, the release 1.1 run: one
``make signoff`` from a clean checkout at ``ad1ba0d``, which built both levels
at this outline. The sign-off command passed at the partition, and at the top
every check but record, since the top's figures had moved from release 1.0's
record. Once they were recorded, ``signoff run --release`` passed at both
levels on the same build, and so did a second ``make signoff`` there, which
rebuilt nothing. The pin, notch and abstract figures name run 22,
release 1.0: run 24's cluster abstract and bump sources are the same files as
run 22's, and run 24's routed layout inside the notch was not examined again.
Figures that rest on the SRAM's abstract views are estimates (see the last
section).

Views
-----

``make`` builds every view from the repository, under ``build/``:

===========================  =====================================================
view                         file
===========================  =====================================================
partition abstract           ``build/rx_port/rx_port.lef``
partition timing             ``build/rx_port/rx_port_{slow,typical,fast}.lib``,
                             each written with its corner alone
partition layout             ``build/rx_port/7_final.gds``, netlist ``7_final.v``,
                             parasitics ``7_final.spef``
cluster abstract             ``build/bremen_rx/bremen_rx.lef``
cluster timing               ``build/bremen_rx/bremen_rx_{slow,typical,fast}.lib``,
                             each written with its corner alone
cluster layout               ``build/bremen_rx/7_final.gds`` (the partitions'
                             layout merged), netlist ``7_final.v``, parasitics
                             ``7_final.spef``
constraints                  ``constraints/bremen_rx_func.sdc`` and
                             ``constraints/bremen_rx_shift.sdc``
===========================  =====================================================

``make handoff`` builds the same views from a clean checkout and copies them,
with the partition's SDCs and the port budgets that its functional SDC reads
(``constraints/rx_port_budgets.tcl``), into ``build/handoff/``, together with
a manifest that gives each file's size and checksum, the commit and the run,
and marks every file whose figures rest on the SRAM's abstract views. From
run 24 it gathered 19 views.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The SDCs in ``constraints/`` source the sign-off command's own helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` names the register clock
pin nearest the mean clock arrival as the reference of every port delay. The
helper is not part of the hand-off, so the collection also writes each level's
SDCs in a form that stands alone, one for each mode and corner
(``LEVEL/LEVEL_MODE_CORNER.sdc``). An openroad session of one corner reads the
source SDC with the helper on the hand-off's own netlist, SPEF and LEF views,
as sign-off does, and the pin that each call took is written in place of the
call. The partition's budgets are inlined and the clocks are propagated, as
the helper propagates them. The nearest register moves by corner, and on
run 24 no one register lay within 0.5 ps of all three corners' choices (at
best 1.09 ps for the partition in func and 3.68 ps for the top's ``clk``), so
each corner has its own file.

``make check-handoff-sdc`` times every resolved SDC in a fresh sta session
that reads nothing but the kit's libraries and the hand-off folder, and
compares the worst setup and hold slack with the figures of the level's last
sign-off run (``build/signoff/LEVEL/report.json``, by mode at SS, TT and FF).
It fails on a difference over 0.5 ps in func, a missing file or figure, an
unread line or a failed session. ``make handoff-collect`` runs it on the new
folder and swaps that folder in only when it passes.

On run 24's build every resolved SDC gave exactly the slack of the helper's
SDC on the same views, but 10 of the 24 figures missed sign-off's, for two
reasons:

- Run 24's ``7_final.spef`` was extracted without via resistance, since the
  technology LEF gives none, while sign-off extracts afresh with the kit's via
  resistances. With sign-off's own SPEF in its place, every func figure of
  both levels matched to 0.001 ps. Every extraction of the flow now sets the
  kit's via resistances on the cut layers first.
- Sign-off reads the kit's sequential libraries with the ``when`` condition
  of the clock gates' clock-to-output arcs removed. With the libraries as
  installed, shift slack reads up to 8.2 ps more than sign-off's. With
  sign-off's copies of those libraries as well, the three shift sessions that
  we tried (rx_port at slow and typical, the top at fast) matched within
  0.002 ps. The check therefore prints the shift figures and does not judge
  them, and a chip flow that times shift on the kit's views should expect
  the same optimism.

On run 25's build, whose final SPEF carries the via resistance, every func
figure of both levels at the three corners equals sign-off's to the last
digit printed (1 fs), and the collection passed. Shift slack read up to
12.2 ps above sign-off's there (the top's hold at the slow corner).

Run 24's misses, before the extraction was changed:

======================  ========  =============  =============  ==========
level, mode, corner     check     hand-off (ns)  sign-off (ns)  difference
======================  ========  =============  =============  ==========
rx_port func slow       setup     0.003146       0.003704       -0.56 ps
rx_port shift slow      setup     5.717514       5.715591       +1.92 ps
rx_port shift slow      hold      0.025527       0.019788       +5.74 ps
bremen_rx func slow     hold      0.026247       0.024083       +2.16 ps
bremen_rx shift slow    hold      0.032243       0.024083       +8.16 ps
bremen_rx shift fast    hold      0.012039       0.011530       +0.51 ps
======================  ========  =============  =============  ==========

rx_port's shift figures at the typical and fast corners missed too, by 1.0 to
3.1 ps. The other 14 figures lay within 0.21 ps. The full table is written to
``build/reports/handoff_sdc.txt``.

The check was seen to fail on two bad inputs. In a copy of the collected
folder whose top func SDC at the fast corner named
``u_reset.g_top[5].stage[0]_reg/CLK`` in place of the helper's
``xbar1_data[185]_reg/CLK``, it read setup 33.2 ps and hold 10.0 ps below
sign-off there, where the right pin gives -0.13 and -0.01 ps. With
``rx_port/rx_port_slow.lib`` deleted, the four slow sessions stopped on the
missing file and every one of their figures failed.

Pins
----

Signals route on M1 to M7, and M8 and M9 carry only power. Every pin sits on a
track of its layer. Within its span a group takes every k-th track that the
supply shapes leave free, so the exact pin positions are those of the
cluster abstract. The spans below are those that the pin placement assigns at
this outline, and the pin counts per layer are those of run 22's abstract.

=============  ===================================  ==========  ================================  ===================
edge           ports                                layers      span (um)                         run 22 pins
=============  ===================================  ==========  ================================  ===================
south          ``clk``, ``rst_n``                   M7          x 117.004 to 118.004              2 (on M7)
south          ``phy0*``, ``phy2*`` west of the     M3, M5, M7  x 92.584 to 116.504               1,040 in all:
               clock, ``phy1*``, ``phy3*`` east     M3, M5, M7  x 118.504 to 142.424              459, 340, 241
north          ``xbar2*``, ``xbar0*``               M3, M5, M7  x 59.752 to 117.004               1,064 in all:
               ``xbar1*``, ``xbar3*``               M3, M5, M7  x 118.004 to 175.256              472, 348, 244
notch west     ``tx0*``, ``tx1*``                   M4, M6      x 176.256, y 422.47 to 474.255    19, 13
notch south    ``tx2*``, ``tx3*``                   M3, M5, M7  y 421.47, x 177.256 to 205.632    14, 10, 8
west           ``apb_*``, ``scan_*``                M4, M6      x 0, y 407.08 to 526.04           46, 59
=============  ===================================  ==========  ================================  ===================

The PHY pins lie under the spine and the crossbar pins west of the notch,
with the north ports in the outer places. Run 22's pin report finds no pin off
its track or edge and none on a supply shape, and all 2,500 partition signal
pins of the four copies lie on the top's tracks.

Notch
-----

The notch spans x 176.256 to 235.008 and y 421.47 to 527.04. It belongs to the
transmit cluster, whose corner is placed in it and which takes the ``tx*``
pins on its west and south edges. Inside the cluster the notch is a hard
blockage on every layer. It holds no rows or cells, the M7 to M9 straps stop
at it, and no bump is placed where its pad would reach into it. Run 22's
routed layout has no wire, signal or supply, and no cell, row or pin inside
the notch. The top keeps the 15.39 um between ``u_port3`` and the notch for
the transmit station. In run 22 that gap holds 52 rows under the notch
(y 407.16 to 421.2 um).

Run 22's cluster abstract opens the notch. It declares the 235.008 x
527.04 um rectangle, and its obstruction on M1 to M9 (and on the pad and
threshold-voltage layers) is the outline less the notch, as two rectangles:
y 0 to 421.47 over the full width, and x 0 to 176.256 above it. No pin or
supply shape of the abstract lies in the notch, so a placer or router that
reads it sees the notch free for the transmit cluster.

Power
-----

The partition has M1 and M2 rails, M5 straps (0.12 um on a 2.7 um pitch) and
M6 straps (0.288 um on 5.4 um), and its M6 straps are its supply pins. The top
adds its own rails and M5 and M6 straps in the spine and the north band, and
M7 (0.544 um), M8 and M9 (1.6 um) straps over the die outside the notch, each
rail every 10 um. The M7 straps drop onto the partitions' M6 pins. The
cluster's supply pins are its M9 straps, VDD on x = 10 + 10k um and VSS on
x = 15 + 10k um. Run 22's abstract also lists as supply pin shapes the ends
of M1, M2, M6 and M8 supply shapes where they meet the west and east edges,
none reaching more than 0.04 um into the die.

The mesh expects bumps of each rail on a 50 um grid, VDD from (25, 25) um and
VSS from (50, 50) um, with 16 um pads that each cover two M9 straps of their
own rail. At this outline that gives 46 VDD and 38 VSS bumps, and run 22's
analysis used all of them (460 and 380 source points). The analysis takes
every bump as an ideal source, so drop in the bumps, the package and the
chip's grid is not part of the figures below.

The 3% static drop per rail is shared between the levels, because their drops
add:

=========  =======  ==================  ==================
level      share    VDD (run 24)        VSS (run 24)
=========  =======  ==================  ==================
rx_port    0.5%     0.360%              0.357%
bremen_rx  2.5%     2.050%              1.837%
sum        3%       2.410%              2.195%
=========  =======  ==================  ==================

The partition's drop is from its M6 pins to its cells, and the top's from the
bumps to the partition pins and the top's cells. Both were solved at the
typical corner's 0.7 V with the power of the testbench's sustained workload,
238.0 mW for the cluster and 55.3 mW a partition (run 24). They are
estimates, because the SRAM power is assumed (see the last section).

Clock
-----

``clk`` enters at the middle of the south edge on M7 and runs at 0.888 ns.
``apb_pclk`` enters on the west edge, runs at 10 ns and is asynchronous to it.

A root buffer at the clock pin drives the H-tree up the middle of the spine to
a centre in the channel between the pairs (117.504, 203.04 at the current
outline), then out to both spine edges and north and south along them to one
tap buffer beside each partition's clock pin. The spine's own flops hang from
the root through a chain of delay buffers, set so that their mean arrival
matches the taps plus the partition's own mean insertion (227.5 ps at the slow
corner, run 24), so that port registers on both sides of a boundary see the
same mean arrival. The abstract stage measures that insertion with the tap
buffer's slew at the partition's clock pin (17 ps). In run 24 it wrote 227.5,
170.5 and 137.4 ps at the slow, typical and fast corners, against 227.0,
168.5 and 135.0 ps for each of the four copies in flat timing. The spine
flops' mean arrival is 462.5 ps at the slow corner, 7.5 ps before the taps'
mean plus that insertion. In the flat
run the mean arrival of each copy's registers lies between 467.2 and 471.5 ps
at the slow corner (run 24).

.. list-table::
   :header-rows: 1
   :widths: 40 25 20 15

   * - figure (run 24, routed)
     - slow
     - fast
     - limit
   * - tap arrivals, ``u_port0`` to ``u_port3``
     - 239.9, 242.3, 244.2, 243.6 ps
     - 147.3 to 150.5 ps
     -
   * - tap spread
     - 4.3 ps
     - 3.1 ps
     - 20 ps
   * - cluster insertion, latest flop
     - 505.3 ps
     - 329.8 ps
     - 595 ps
   * - cluster skew
     - 71.7 ps
     - 60.0 ps
     - 100 ps
   * - mean arrival over the top's registers (sign-off)
     - 462.2 ps
     - 297.2 ps
     -
   * - port register skew, from that mean (sign-off)
     - 33.4 ps
     - 29.4 ps
     - 44.4 ps

The cluster's timing views carry this insertion. The port budgets below count
from the mean arrival at the port registers, not from the clock pin.

Every timing run, at each level and flat, used the SDC's derates of 5% early
and late on cells and nets (10% on the SRAM), 25 ps of setup and 8 ps of hold
uncertainty, and removal of common-path pessimism. In the flat reports the
launch and capture clocks of a boundary path share only the root buffer, so
the derates act on nearly the whole insertion on both sides. In run 24, hold
across the partition boundary closed with at least 35.5 ps at the fast corner
(``u_port3/xbar_data[205]_reg`` to ``xbar3_data[205]_reg``,
``runs/flat_boundary_run24.txt``). The worst hold of the cluster is +6.1 ps
at the fast corner, from ``phy0_data[94]`` to
``g_station[0].u_south.g_lane[1].word[30]_reg`` (flat). Inside the partition
its sign-off reads +5.9 ps, on the scan path from ``beat_data[9]_reg`` to
``u_deskew.g_lane[0].u_aligner.candidate_reg/SI``, and the top's sign-off
+11.5 ps, on the scan path from ``xbar0_data[134]_reg`` to
``xbar0_data[131]_reg/SI``. A chip
flow that uses larger derates or another OCV model must time the boundary
paths flat again.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers at the top. The partitions take the synchronized core reset
through a reset pipeline as a synchronous input, and the top's own registers
through a pipeline of the same depth, so every core register leaves reset on
the same edge.

=================  ===============  ========================================================
reset              minimum low      after release
=================  ===============  ========================================================
``rst_n``          50 ns            inputs accepted from the sixth rising ``clk`` edge,
                                    counting the first edge that samples ``rst_n`` high
                                    as edge 1
``apb_presetn``    20 ns            the APB side is idle, and an access whose setup phase
                                    falls in the release is taken once it has left reset
=================  ===============  ========================================================

Either reset alone returns both sides of the APB handshake to idle, and the
register values survive ``apb_presetn``. While the core is in reset every
output is 0 and every input is ignored, and an APB access completes at once
with ``apb_pslverr`` and read data 0. In the functional mode the paths from
both reset pins to their synchronizers are bounded at 888 ps, and the pins get
no removal or hold check.

The core reset is a port reset, and the chip must drive the same ``rst_n`` to
the link partners' transmitters and to the crossbar ingress of the four ports:

- The crossbar ingress drops any flit that it holds open and then announces
  its depth by credit pulses on ``xbar{p}_credit``. The cluster's credit
  counters reset to 0 and gain credit only from those pulses.
- The link partners' transmitters reset with the port, so that they start,
  like the receiver, from sequence number 0 with 16 link credits a VC.
- A synchronizer may resolve one edge late, so the crossbar ingress and the
  link partners must hold their first credit and their first word until edge 7.

Cluster port budgets
--------------------

All budgets are against the mean clock arrival at the port registers, with
minimum delays of 0. Every input is taken as driven by ``BUFx4_ASAP7_75t_L``
and every output as loaded by 4 fF.

===========================  ===========  ==============
ports                        direction    budget outside
===========================  ===========  ==============
``phy*``                     in           355 ps
``xbar*``                    in and out   445 ps
``tx*``                      out          400 ps
``apb_*``                    in and out   4 ns
``scan_in``, ``scan_out``    in and out   90 ps
every port, shift            in and out   40% of 10 ns
===========================  ===========  ==============

The scan ports keep only 90 ps outside in the functional mode, where the
tester parks the chains, because their routes to the partitions take most of
the period.

Partition budgets
-----------------

Every ``rx_port`` input and output is registered at the partition boundary,
so each boundary path starts and ends at a register, one in each level. The
budget of each port group is the top's share of its paths in the functional
mode, against the mean clock arrival at the partition's registers, one figure
for every corner (``constraints/rx_port_budgets.tcl``). For an input it bounds
the latest and the earliest arrival that the top delivers at the pin. For an
output it bounds the time that the top's side takes after the pin, and the
hold that the top asks of the partition. The partition signs off against the
budgets with an allowance for the derated top clock that it cannot see alone
(30 ps on an input's maximum, 27 ps on an output's, 21 ps off an output's
minimum), and ``make
check-budgets-flat`` holds the top to them on flat timing of both final
netlists, pin by pin over the four copies. The bremen-rx physical plan,
Partition budgets, derives the split. The top's flow is repaired against a
fast view of the partition whose clock-to-output is set to the hold budgets,
so that the top's side keeps them whatever the partition gives. That view lies in the build beside the timing views
(``rx_port_fast_budget.lib``) and is not part of the hand-off, which carries
the true views.

====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
group                 dir   top      budget   top      part.    top      budget   top      part.
                            setup    max      margin   margin   hold     min      margin   margin
                            (slow)            (worst)  (worst)  (fast)            (worst)  (worst)
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
PHY                   in    459.8    516      56.2     55.9     11.4     0        10.4     9.5
crossbar control      out   587.5    610      22.5     72.5     12.2     -8       20.2     12.1
crossbar data         out   495.6    550      54.4     13.2     -12.5    -32      19.5     11.7
credit count          in    482.1    556      73.9     84.0     70.2     20       50.2     41.5
ACK, NAK, credits     out   567.4    603      35.6     38.8     22.7     -18      40.7     13.0
configuration         in    576.3    600      23.7     42.3     114.4    0        114.4    25.2
status                out   442.0    560      118.0    38.6     -8.6     -33      24.4     13.6
reset                 in    306.0    484      178.0    216.5    104.7    20       84.7     22.6
scan in               in    493.0    585      92.0     34.4     50.2     26       24.2     47.5
scan out              out   549.1    586      36.9     53.7     99.2     38       61.2     49.1
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======

The table gives run 25's figures, from ``make check-budgets-flat`` for the
top's side and the partition alone against its SDC for the partition's side.
A share is the worst pin of the group over the four copies, setup at the slow
corner and hold at the fast one. Each margin is the worse of the slow and fast
corners, the partition's after the allowance. The table is printed by
``scripts/reports/budget_table.py`` from those reports. Run 25 is not signed
off (its run record). Release 1.1, at ``ad1ba0d``, carries run 24's split and
views.

Every budget holds on both sides, with at least 20 ps of setup and 10 ps of
hold a side, except in two places:

- Crossbar data setup keeps 13.2 ps on the partition's side. Its outputs
  carry delay cells ahead of their drivers for the 32 ps hold budget, since
  the north station's beat registers are clocked late at the fast corner.
- PHY hold keeps 9.5 ps on the partition's side, its repair margin of 7 ps
  after routing. A margin of 10 ps took 8.4% of the cell area in hold buffers
  in a trial.

A change on either side must be followed by flat timing of both final
netlists and the flat budget check.

In the shift mode every port has 40% of the 10 ns period on each side.

Crossbar and link partner
-------------------------

- The crossbar announces its depth per VC by credit pulses after each reset,
  at most 31 flits a VC, and drops a flit whose cancel pulses two cycles after
  its last beat, returning no credit for it.
- The link partner spends a link credit on a flit's first transmission only,
  keeps at most 512 flits unacknowledged and replays on a NAK or on its own
  timer. Markers are sent on all four lanes together every ``MARKER_PERIOD``
  data words, 1,024 after reset. The cluster's 1.15 Tb/s needs at least 576.
- ACKs and NAKs must reach the link partner in the order sent.

Scan
----

Ten scan chains enter on ``scan_in[9:0]``. Chains ``2p`` and ``2p+1`` are
port ``p``'s, and chains 8 and 9 are the top's, with the ``apb_pclk`` flops at
the head of chain 9 behind a lockup latch. Every flop except the reset and
crossing synchronizers is a scan flop. Scan flops have only an inverting
output, so a chain of odd length delivers its data inverted.

========================  ============  ============
chains                    stages        data out
========================  ============  ============
0, 2, 4, 6                1,926         as sent
1, 3, 5, 7                1,925         inverted
8, 9                      1,499         inverted
========================  ============  ============

The lengths are run 24's, as the scan shift check measured them on the final
netlists. In shift, both clocks are driven in phase from one 10 ns tester
strobe, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` passes both resets around their synchronizers to the tester. The
tester holds both resets released while it shifts, and changes them only with
the clocks stopped. Every port has 40% of the period outside in each
direction, and the paths from the reset pins are bounded at 6 ns.

``make check-scan`` shifts 1,990 bits (a walking one, its complement and a
pseudo-random stream) through every chain of the final netlists. On run 24
all ten chains returned them as sent, inverted where the table says so.
Capture, with ``scan_en`` at 0 and ``scan_mode`` at 1, is not a constrained
mode and was not timed, and no test patterns have been generated.

SRAM abstract views
-------------------

Each partition holds four ``fakeram7_64x256`` from the kit, and what the kit
provides for it is an abstract. The following figures rest on it and are
estimates:

- Timing. The SRAM has one typical view, used at every corner, and the
  partition's constraints and the flat run derate its cells by 10% each way
  instead of 5%. The worst setup path of the partition ends at an SRAM
  write-data pin (+3.7 ps at ``wd_in[245]``, run 24), and so do the four
  worst paths of the flat run, one into each copy (+5.4 to +5.5 ps, run 24).
- Power. Sign-off counts every SRAM at the assumed 8 mW plus the 3.2 mW that
  the kit's view gives for the workload, 11.2 mW in all (run 24). The power
  figures and the static drop above rest on that.
- Layout. The SRAM cells in the GDS are the kit's abstract, with outline,
  pins and obstructions only. The sign-off LVS check holds each cell's
  layout to its library's and traces metal and vias to every pin, with no
  device extracted, and DRC on sampled windows (40 of 200 in the partition and 255 of
  1,272 at the top, run 24). The SRAM's size and pins, on which the
  partition outline and the SRAM column rest, come from the same abstract,
  so a characterized SRAM of another size or pin plan means a new partition
  outline.
