Run 27: the lane and north roots, and the credit delay cells
============================================================

Run 27 built release 1.2 with fixes for what run 26 left open: the top's
hold cells over 8% on the PHY inputs, the spine's lag behind the
partitions at the fast corner, and the ECO's stall on the credit inputs. It
took three tries, all at 14 threads:

- a first try of the top on run 26's partition (``make THREADS=14 signoff``
  at ``bd7f866`` in run 26's clone, from the top's clock tree stage on),
  stopped in its first ECO round for the north gates below;
- a first whole build in a fresh clone from synthesis, at ``c9d0af8`` and
  brought to ``5283571`` while the partition was in its ECO rounds (the
  commits between change only the top's clock tree script and documents),
  stopped in the top's first ECO round: the partition ended at -0.9 ps of
  setup and the lanes routed 47.5 ps early at the slow corner;
- the build at ``52f0bf6`` in run 26's clone, with the partition's early
  select reverted, so that the partition's inputs equal run 26's and none of
  its stages ran again, and the top from its clock tree stage on.

The PHY lanes and the top's hold cells
--------------------------------------

Run 26's top took 8.30% of its cell area in hold cells at the clock tree
stage, against 8%, 2,388 of them in front of the PHY capture flops. The PHY
inputs' hold counts from the spine's mean arrival with a minimum input
delay of 0, and the tool's tree fed the lane gates so that their registers
came 0 to 12 ps after the mean at the fast corner.

The clock tree stage now hangs the four lane gates of each south station on
a BUFx8 of their own and the four station buffers on one lane root, whose
feed is chosen by trial: each candidate is connected and the 1,024 lane
registers are measured again (physical plan, Clock). On run 26's placement,
at the clock tree stage:

===========================================  ==========  ==========  ==========
lane feed                                    lanes slow  lanes fast  hold cells
===========================================  ==========  ==========  ==========
run 26, the tool's feeds and the gate check  +15 to +28  -1 to +12   8.30%
one buffer a station, tuned in turn          +8 to +11   -2          7.18%
lane root, aim 12 ps early                   +3.8        -10.5       6.71%
lane root, aim 16 ps early                   -10.1       -18.7       5.46%
lane root and north branch, tuned twice      -21.5       -16.0       5.25%
the same, lanes within 20 ps (slow)          -7.7        -7.9        6.44%
===========================================  ==========  ==========  ==========

Routed in the first whole build, the lanes came 18 to 19 ps earlier at the
slow corner than the estimate that chose their feed (-28.7 ps estimated,
-47.5 to -17.9 ps routed), and the earliest passed the port skew limit of
44.4 ps, which holds at every corner. The lanes are now held within 20 ps of
the mean at the slow corner, which costs about one point of hold cells at
the clock tree stage.

The north gates
---------------

The first try of the top routed with setup +24.3 ps and hold -40.9 ps at
the fast corner, 172 endpoints under 8 ps of hold on ``u_port2/xbar_data``
into ``xbar2_data[*]_reg``. Those registers hang behind station 2's north
gate, which the tool fed from a leaf 260 um down the spine through two
long-wire repeaters; routed, the gate's 256 registers arrived 55.1 ps after
the mean at the fast corner (67.9 ps the latest) and station 0's 46.8 ps,
against the port skew limit of 44.4, where the estimate at the clock tree
stage had put all four north gates within 15 ps. The lanes had pulled the
mean earlier, and run 26 routed the same gates 35.2 ps late at most.

The north gates now hang on a branch of the H-tree from its centre up the
middle of the spine, on M6 and M7, whose last repeater stands at their
centre. The lanes and the north gates are each tuned twice, since each group
holds a third of the spine's registers and moves the mean that the other
aims at. Routed in the first whole build, the north registers lay -29.7 to
-2.3 ps from the mean at the slow corner (the latest +18.3 ps), 20 ps
earlier than estimated.

The partition's select registers
--------------------------------

Every partition path under +11 ps of setup in run 26 ran from
``read_select[2]_reg``, the select of the crossbar data multiplexer, into
the crossbar data registers: the select sat on the free clock's tree at 257
ps and the data registers behind ``u_output``'s gate at 211 ps (slow). Fed
one stage up the tree, the four select registers launched 29 ps earlier at
the clock tree stage. Routed in the first whole build, the added load on
that level-3 net slowed its other leaves: the write data from
``u_buffer.select_low_reg`` to SRAM 0 routed at -21.6 ps, the ECO rounds
brought it to -3.4 and -0.9 ps, and the crossbar data paths kept +4.8 ps.
The spot round repairs only slew, capacitance and fanout, and the partition
ended at -0.9 ps. The change was reverted (``a633d00``).

A spot round that also repairs setup was tried on that partition's second
ECO database: the repair itself took five threshold-voltage swaps and left
+7.3 ps, but routing the nets of the five cells again began with 720
violations and was still at 352 after half an hour, when it was stopped.
A swap that keeps the cell's footprint needs no new route; that is not
built.

The credit inputs
-----------------

Run 26's ECO rounds stalled on the credit inputs' second minimum input
delay. The ECO now puts an HB delay cell between each such input and its
loads while it is short of the ECO's hold margin, one a round, as the
partition's output hold step does. On run 26's second ECO database it put
one HB4 on ``xbar0_credit[2]`` and took its hold on the offset from -9.4 to
+19.6 ps.

The build at 52f0bf6
--------------------

Run 26's partition build stands, with its inputs unchanged (its content
stamps held, and ``SIGNOFF PASS`` on that build in run 26). The top ran from
its clock tree stage on run 26's placement:

============================  =================  =================
top                           slow               fast
============================  =================  =================
clock tree stage              setup +56.0        hold +8.1
route                         setup +26.2        hold -28.5
first ECO round               setup +26.7        hold +1.5
second ECO round, final       setup +25.5        hold +11.2
============================  =================  =================

At the clock tree stage the lanes lay -7.7 and -7.9 ps from the mean (slow,
fast) and the north registers +3.0 and -0.1 ps, and hold cells took 6.44% of
the cell area. Routed, the lanes came +0.3 to +11.0 ps (slow) and -2.3 to
+4.8 ps (fast), 8 to 19 ps later than estimated, where the first whole
build's lanes came 18 to 19 ps earlier than estimated: the placement
estimate of these trees errs by up to 20 ps either way. The north
registers came -33.0 to -13.4 ps from the mean at the slow corner and -26.2
to -13.8 ps at the fast one, within the port skew limit. The spine's mean
arrived 10.0 ps before the partitions' at the fast corner (run 26: 30.4 ps
after), so the credit inputs' second minimum input delay was 0.

The first ECO round found 440 hold endpoints on the routed extraction,
among them the lanes' scan inputs (``g_station[0].u_south.g_lane[2].word[55]_reg/SI``
the worst), put in 443 hold buffers and 13 delay cells on the credit inputs,
and routed every net again. The router left 92 violations, and 102 after a
second pass on their 56 nets, all within x 100 to 110 um and y 0 to 5 um at
the spine's south edge, where the PHY pins of ports 0 and 2 come in beside
station 2's lane gates and their hold cells (shorts and end-of-line
spacing on M2 to M4). That box of 14 by 6 um holds 416 of the PHY pins,
72 lane flops and 419 HB4 hold cells on the first round's database. Hold
cells then took 7.75% of the cell area (counted as the own check counts
them, on the first round's database), 2,093 of them on the lanes.

The second round found 26 hold endpoints, put in 4 hold buffers and no
credit delay cell, and routed every net again: the router ended at 7
violations, and a second pass on their 5 nets left 7, in the same box (a
short between ``phy2_data[12]`` and a hold cell's net on M2, end-of-line
spacing on M2, and a lane clock net against VDD on M3). The spot round had
no slew, capacitance or fanout miss to repair, and the final database keeps
the 7 violations. Hold cells take 7.82% of the cell area on the final
database, under the 8% limit but not half a point under it.

``runs/bremen_rx_run27.png`` is the top's final layout of this build, drawn
by ``scripts/layout_picture.py`` from its final DEF.

Sign-off of the top
-------------------

``signoff run`` on this build's top alone (in its clone, ``-j 14``; the
partition's sign-off was not run again in that folder) ended ``SIGNOFF FAIL
bremen_rx``: 26 groups passed, among them slack (36 of 36), electrical,
``drc`` (the 7 router violations are not errors under the sign-off deck),
LVS, IR, routing and the bench groups. Three failed. ``levels`` found no
partition run in the same build folder, since only the top was run there.
``record`` found the figures moved from release 1.1's record (cell area
3,288.7 against 3,164.9 um2, 12,054 against 11,632 synthesized cells, and
power 17.4 mW against 238.0, the partitions' power being read from the
partition's own run, which was absent). ``clocks`` failed on the port skew
at every corner, on one register of 2,170:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.088439 ns (at most 0.0444), g_station[1].u_north.g_vc[0].u_counter.credit_return_reg/CLK at 0.5384, mean 0.4499; 1 of 2170 port registers over
   fail port_skew/func/TT/clk: 0.07304 ns (at most 0.0444) ...
   fail port_skew/func/FF/clk: 0.065054 ns (at most 0.0444) ...

That register hangs on ``clkbuf_leaf_78_clk_regs``, which the clock tree
stage's trim of late and early leaves had fed from the net of another leaf,
``clkbuf_leaf_13_clk_regs``, so that its clock passes two leaf stages (42.5
and 56.0 ps at the slow corner). The trim runs before the gate roots, on
the mean as it stood before the lanes moved it, and nothing checks the
leaves again afterwards. The fix is to tune the gate roots before the trim
and the early-register step, so that both see the mean that the roots
leave; it is not built.

The project's own checks were not run on this build.
