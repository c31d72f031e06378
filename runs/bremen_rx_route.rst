bremen_rx: the H-tree and the first pass to routing (run 10)
============================================================

Built by ``make bremen_rx-final`` from commit ``7a2980b`` on 12 threads, on
the partition views of run 9. Slack is in ps, setup at the slow corner and
hold at the fast one, on placement parasitics until routing.

Trials that shaped the run
--------------------------

Each trial ran the top's stages by hand in a scratch folder on views written
from the partition's clock tree stage, and was judged after the clock tree
or at global routing.

- The clock tree stage read no partition timing view, so the boundary paths
  were untimed there (``scan_out[0..7]`` unconstrained). Every top stage now
  reads them.
- The tool's tree under the delay chain left a few free leaves 90 ps late:
  spine flops 466 to 580 ps. Feeding late and early leaves from a nearer net
  of the free tree brought them to 465 to 539 ps (run 10: 470 to 546 ps).
- With all 1,040 capture flops in the band at the spine's south end, global
  routing overflowed on 3,322 gcell edges, all below 16 um, at the band's ends
  beside the spine edges; the rows there were 70 to 100% full after the hold
  buffers went in. With only the north pair's flops in the band, three flop
  widths apart, and the station's other cells free in the spine up to 69 um,
  the top routed globally without overflow.
- The repair on the global routes added 168 buffers; the incremental global
  router then ran over 22 minutes in its maze stage, and a second whole global
  route in the same session stopped at once on congestion. The top now leaves
  that repair to the ECO stage.

Clock tree stage (placement parasitics)
---------------------------------------

==========================================  ==============  ==============
figure                                      slow            fast
==========================================  ==============  ==============
four taps                                   255.6 to 255.8  153.2 to 153.4
partition's own mean insertion (its views)  222.5           134.5
spine flops, mean                           497.4           321.8
spine flops, least to most                  470.2 to 545.7  293.1 to 358.8
==========================================  ==============  ==============

The delay chain has one buffer; eight leaves were fed again. Setup +103.7
(slow), hold +8.0 (fast); 2,071 hold buffers, 6.34% of the top's cell area.

``make check-targets-bremen_rx TARGETS_STAGE=5_cts`` on this database, with
placement parasitics and rx_port's figures from run 9: channels 8.64 um,
cluster insertion 545.7 ps and skew 75.4 ps at the slow corner, tap spread
0.2 ps, hold buffers 6.34%, SLVT 1.43% (all within their limits); the IR sum
failed, since the top has no sign-off drop yet.

Routing
-------

Global routing (routing layers M2 to M7, clock nets M4 to M7, three quarters
of every layer) finished without overflow: 16.7% of the resources used, M3 the
busiest at 36.5%. On the global routes, worst setup +82.7 ps and worst hold
-13.3 ps, which the ECO stage is to repair on the extracted design.

Detailed routing started at 02:33 with 6,298 violations after its first pass
and came down slowly: 380 after the fifth, 191 after the tenth, 138 after the
sixteenth and 513 after the seventeenth; it
was still running when this record was written (03:18).
The report after the tenth pass puts 132 of the 191 in the spine's south end
(x 80 to 140 um, y under 20 um), on the PHY nets (172 references) and VSS,
and most of the rest at the north edge on the crossbar nets: spacing, end of
line keep-out and shorts on M3 to M5 at the pins, which the floorplan places
on every second track of M3, M5 and M7 across the spine. The pass did not reach the
ECO, fill and GDS before this record was written; the next floorplan should
give the PHY and crossbar pins room, and the clock wires should be kept in the
ECO. The cause was found in run 12 below.

Run 12: pins clear of the grid
-------------------------------

The violations of run 10 were all spacing, end-of-line keep-out and shorts
between PHY or crossbar nets and VSS or VDD within 0.3 um of the die edge.
The pins had been placed before the grid, on every second track, and the
ones beside an M5 or M7 strap or beside an M2 to M5 via stack on M3 could
only be left by a jog. Pins now go in after the grid and skip every track
that passes a supply shape near the edge less than one pitch away; a check
fails on any pin within the layer's spacing of a supply shape (run 10's pins
fail it with 5 such pins). The groups still take every second free track.

Run 12 was built by ``make bremen_rx-route`` and then ``bremen_rx-final``
from commit ``93a96af`` in a scratch build on 8 threads (7 from the ECO),
on the partition views of run 9, while the partition was rebuilt as run 11.

===========================  ==============  ==============================
stage                        time            result
===========================  ==============  ==============================
grid and pins                135 s           0 pins off track, 0 on the grid
placement                    405 s
clock tree                   70 s            +89.1 / +7.0 ps
global route                 (in routing)    0 overflow; +81.8 / -4.8 ps
detailed route               3,358 s         5,751, 1,208, 901, 151, 78 ...
                                             0 violations; +46.8 / -9.0 ps
ECO, first round             4,967 s         173 cells, 469 clock nets kept;
                                             2 violations, 5 slew misses,
                                             +43.5 / +6.6 ps
===========================  ==============  ==============================

Detailed routing now converges: 5,751 violations after the first pass against
6,298 in run 10, 151 after the fourth against 380 after the fifth, and none
after the 21st pass. The two violations left by the ECO's reroute are an M2
spacing between VDD and the west arm of the H-tree in the channel, and an M6
short of a north station net with ``u_port2``'s blockage beside its pin.

The second ECO round (on the first round's extraction, on run 11's partition
views, commit ``6d47515``) repaired the five slew misses with six buffers and
added seven hold buffers, then stopped after its fourth routing pass::

  [ERROR DRT-0206] checkConnectivity error.
  INSTTERM: htree_west_north_1 BUFx12_ASAP7_75t_L Y htree_west_north_1_out
  INSTTERM: htree_tap_1 BUFx8_ASAP7_75t_L A htree_west_north_1_out

The net is already open in the first round's database, as the sign-off run
below shows; why the first round's routing left it open was not found. The final stage was then run
by hand on the first round's database (copied as the second round's), at
commit ``9fd479f`` on run 11's views, so that the sign-off command could run;
a clean ``make`` rebuilds the top on run 11's views instead, which has not
been done.

Sign-off (``signoff run`` with every check but drc, and drc in a run of its
own that had not finished when this was written): functional slack passes at
every corner (setup +44.0 ps slow, hold +6.6 ps fast), and bench, coverage
(99.6% / 98.6%), mutants (100% / 90%) and the goals pass. Real misses:

===========  ===================================================================
check        miss
===========  ===================================================================
routing      ``htree_west_north_1_out`` open; 41 spacing and minimum area
             violations on M4 and M5 beside the H-tree arms in the channel
lvs,         the same open net
parasitics
slack        shift mode: hold -0.40 ns and removal -0.45 ns on 593 endpoints of
             the APB handshake and reset synchronizers (apb_pclk against clk)
electrical   five slew misses, worst 954 ps at ``_17762_/A``
gatesim      the partition's RTL assertions fire from random starts at the top
crossings    the core reset's held flop to the APB side's reset synchronizer
macros       the top was placed on run 9's abstract, not run 11's
levels       rx_port fails its IR drop
===========  ===================================================================

Project scripts on this database: cluster insertion 529.6 ps, skew 89.6 ps,
tap spread 14.6 ps, hold buffers 6.78%, SLVT 2.04%, channels 8.64 um; the
top's IR drop 1.99% (VDD), so 4.18% with the partition's; the scan shift
passed through all ten chains; flat timing stopped on the open net.
