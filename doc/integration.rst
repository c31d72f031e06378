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

Every measured figure below comes from run 22, the release run: one ``make
signoff`` from a clean checkout at ``3a16ba5``, which built both levels at
this outline and passed the sign-off command at both, with ``signoff run
--release`` passing on the same build. Figures that rest on the SRAM's abstract
views are estimates (see the last section). The exceptions are the partition
budgets and the partition's insertion, which come from run 23, a build of the
release 1.1 work at ``261c5fe`` that is not signed off.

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
with the partition's SDCs, into ``build/handoff/``, together with a manifest
that gives each file's size and checksum, the commit and the run, and marks
every file whose figures rest on the SRAM's abstract views. From run 22 it
gathered 18 views.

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
level      share    VDD (run 22)        VSS (run 22)
=========  =======  ==================  ==================
rx_port    0.5%     0.342%              0.293%
bremen_rx  2.5%     2.035%              1.824%
sum        3%       2.376%              2.117%
=========  =======  ==================  ==================

The partition's drop is from its M6 pins to its cells, and the top's from the
bumps to the partition pins and the top's cells. Both were solved at the
typical corner's 0.7 V with the power of the testbench's sustained workload,
237.5 mW for the cluster and 54.8 mW a partition (run 22). They are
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
matches the taps plus the partition's own mean insertion (224.2 ps at the slow
corner, run 22), so that port registers on both sides of a boundary see the
same mean arrival. Run 22's figure was measured from an ideal edge at the
partition's clock pin and read 5 ps short of flat timing. The abstract stage
now gives the pin the tap buffer's slew (17 ps), and in run 23 it wrote 232.1,
174.0 and 140.3 ps at the slow, typical and fast corners, against 231.6 to
231.7, 172.0 and 137.8 to 137.9 ps for the four copies in flat timing. In run 22 the spine flops' mean arrival is 463.1 ps at the
slow corner, 8.0 ps earlier than that sum. In the flat run the mean arrival of
each copy's registers lies between 471.0 and 480.1 ps at the slow corner,
against 474.0 ps for all the cluster's registers (run 22).

.. list-table::
   :header-rows: 1
   :widths: 40 25 20 15

   * - figure (run 22, routed)
     - slow
     - fast
     - limit
   * - tap arrivals, ``u_port0`` to ``u_port3``
     - 241.8, 246.0, 248.9, 251.0 ps
     - 148.1 to 155.8 ps
     -
   * - tap spread
     - 9.2 ps
     - 7.7 ps
     - 20 ps
   * - cluster insertion, latest flop
     - 514.8 ps
     - 338.7 ps
     - 595 ps
   * - cluster skew
     - 81.4 ps
     - 64.6 ps
     - 100 ps
   * - mean arrival over the top's registers (sign-off)
     - 462.8 ps
     - 297.3 ps
     -
   * - port register skew, from that mean (sign-off)
     - 29.7 ps
     - 37.7 ps
     - 44.4 ps

The cluster's timing views carry this insertion. The port budgets below count
from the mean arrival at the port registers, not from the clock pin.

Every timing run, at each level and flat, used the SDC's derates of 5% early
and late on cells and nets (10% on the SRAM), 25 ps of setup and 8 ps of hold
uncertainty, and removal of common-path pessimism. In the flat reports the
launch and capture clocks of a boundary path share only the root buffer, so
the derates act on nearly the whole insertion on both sides. In run 22, hold
across the partition boundary closed with at least 13.5 ps at the fast corner
(the crossbar beats group, below). The worst hold of the cluster is +6.0 ps
at the fast corner inside every copy of the partition, on the scan path from
``u_deskew.g_lane[0].u_aligner.entry_data[234]_reg`` to
``entry_data[346]_reg/SI`` of the same aligner (flat, and +6.1 ps in the
partition's sign-off). The top's worst hold in its sign-off is +11.7 ps, from
``phy0_data[69]`` to ``g_station[0].u_south.g_lane[1].word[5]_reg/D``. A chip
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
(30 ps on every maximum, 25 ps off every output minimum), and ``make
check-budgets-flat`` holds the top to them on flat timing of both final
netlists, pin by pin over the four copies. The bremen-rx physical plan,
Partition budgets, derives the split from run 22's needs.

====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
group                 dir   top      budget   top      part.    top      budget   top      part.
                            setup    max      margin   margin   hold     min      margin   margin
                            (slow)            (worst)  (worst)  (fast)            (worst)  (worst)
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
PHY                   in    424.2    516      91.8     58.6     16.3     0        16.3     7.4
crossbar control      out   618.9    663      44.1     34.4     -15.9    -18      2.1      -2.5
crossbar data         out   534.3    603      68.7     37.4     -21.8    5        -26.8    11.3
credit count          in    501.3    556      54.7     98.6     60.8     20       40.8     36.5
ACK, NAK, credits     out   539.6    603      63.4     81.6     2.7      8        -5.3     16.5
configuration         in    543.3    600      56.7     144.1    115.8    43       72.8     18.5
status                out   431.6    571      139.4    78.3     -12.7    4        -16.7    11.0
reset                 in    356.8    484      127.2    207.5    139.6    20       119.6    28.8
scan in               in    552.6    578      25.4     66.1     76.1     26       50.1     46.5
scan out              out   554.5    602      47.5     14.4     156.8    38       118.8    74.7
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======

The table gives run 23's figures, a build of these budgets that is not
signed off (below), from ``make check-budgets-flat`` for the top's side and
the partition alone against its SDC for the partition's side. A share is the
worst pin of the group over the four copies, setup at the slow corner and
hold at the fast one. Each margin is the worse of the slow and fast corners,
the partition's after the allowance. The table is printed by
``scripts/reports/budget_table.py`` from those reports.

Every setup budget holds on both sides, with at least 14.4 ps (the
partition's scan out). Hold does not:

- The top's hold share is whatever its own repair leaves, because the top is
  repaired against the partition's timing views, which carry the partition's
  actual output times, not its budget. Where the partition gives more hold
  than its budget asks, the top takes it, and its share of the crossbar data
  (-26.8 ps), status (-16.7 ps) and ACK, NAK and credits (-5.3 ps) groups
  falls below the budget at the fast corner. The whole paths close, by the
  top's own margin.
- The partition's crossbar control outputs miss their hold budget by 2.5 ps
  at the fast corner (``xbar_first``). The flow's hold repair stopped 2.8 ps
  short there in both ECO rounds (RSZ-0064). Why it found no move was not
  examined.
- PHY hold keeps 16.3 ps on the top's side and 7.4 ps on the partition's,
  because more hold inside the partition costs hold buffers on its 260 PHY
  inputs.

Until these close, a change on either side must be followed by flat timing
of both final netlists.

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

The lengths are run 22's, as the scan shift check measured them on the final
netlists. In shift, both clocks are driven in phase from one 10 ns tester
strobe, with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` passes both resets around their synchronizers to the tester. The
tester holds both resets released while it shifts, and changes them only with
the clocks stopped. Every port has 40% of the period outside in each
direction, and the paths from the reset pins are bounded at 6 ns.

``make check-scan`` shifts 1,990 bits (a walking one, its complement and a
pseudo-random stream) through every chain of the final netlists. On run 22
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
  write-data pin (+3.5 ps at ``wd_in[237]``, run 22), and so do the four
  worst paths of the flat run, one into each copy (+5.2 to +5.4 ps, run 22).
- Power. Sign-off counts every SRAM at the assumed 8 mW plus the 3.2 mW that
  the kit's view gives for the workload, 11.2 mW in all (run 22). The power
  figures and the static drop above rest on that.
- Layout. The SRAM cells in the GDS are the kit's abstract, with outline,
  pins and obstructions only. The sign-off LVS check holds each cell's
  layout to its library's and traces metal and vias to every pin, with no
  device extracted, and DRC on sampled windows (40 of 200 in the partition and 255 of
  1,272 at the top, run 22). The SRAM's size and pins, on which the
  partition outline and the SRAM column rest, come from the same abstract,
  so a characterized SRAM of another size or pin plan means a new partition
  outline.
