Run 29: both levels from synthesis with the verdict-cycle mend
==============================================================

Run 29 built commit ``b8f9495`` from synthesis at both levels, at 14
threads, in a fresh clone with ``build/`` linked to an empty folder
(``make THREADS=14 rx_port-final rx_port-abstract bremen_rx-final
bremen_rx-abstract``). The sign-off runs and the own checks then ran in
the same clone at ``24be918``, whose later commits add the testbench's
``verdicts`` run and change the documents, and none of them is an input
of any stage.

The defect
----------

A header that reaches the framing logic in the cycle in which the flit
before it gets its verdict is framed one cycle after that verdict, so the
receiver rules judge it against the committed ``E`` and ``D`` (the
specification, Receiver rules). The RTL read the registered state from
before the verdict at five points:

- the speculative number still assumed that the previous flit passed, so
  after a failing flit ``E + 1`` was taken and its good resend ``E``
  refused;
- the header marked the new flit for dropping on a reject in that cycle;
- the slot check ignored the slot that the verdict releases;
- the queue's tail ignored the removal of a failed buffered flit, so the
  new flit was written one slot past its queue entry and the removed copy
  left in its place;
- the bypass's emptiness test ignored that removal too.

The mend (``b8f9495``, ``rtl/flit_framing.sv`` and
``rtl/input_buffer.sv``) takes the verdict's accept or reject for the
speculative number, starts every flit unmarked, and reads the queue's slot
count, tail and emptiness after that cycle's release and removal. No
pipeline stage or latency changed.

The test
--------

The testbench's ``verdicts`` run (``24be918``) sends, on port 0 alone, a
flit A of VC 2 with a bad CRC and, two idle slots later, a flit B framed
one cycle after A's verdict, in five cases: B numbered ``E + 1``; B as A's
good resend with the port idle; the same with A buffered; the same with
A in its VC's last slot; and the same with the crossbar's credit back
while A awaits its verdict. It checks every flit's first beat and data at
the north pins, cancels, the ACK and NAK messages with their numbers and
cycles, and all eight port counters. The reference model frees a failed
flit's slot for exactly the decisions framed after its verdict, and counts
a good flit of another number while ``D`` is set as one sequence error.

On the RTL before the mend every case failed (23 errors); on a copy with
each of the five changes undone alone, each was caught by at least one
case (the emptiness test by the fifth case only). ``make sim`` passes 11
of 11 at ``24be918``.

The partition
-------------

The mend adds the verdict to the beat-0 decision's logic. On the final
database (scratch probe, slow corner, extracted) the endpoints of that
decision close with room: the framing register's forward bits at +205.9
and +211.7 ps, ``flit_forward_reg`` +210.8 ps, ``frame_write_reg``
+267.4 ps, ``u_framing.flit_taken_reg`` +279.0 ps, ``flit_take_reg``
+292.2 ps, the slot registers +362.9 ps or more.

The partition's worst paths are the known ones, from ``read_select[2]_reg``
through its fan-out into the crossbar data registers:

.. code-block:: text

   Startpoint                           Endpoint                               Slack
   read_select[2]_reg/QN (SDFHx1_ASAP7_75t_L) xbar_data[52]_reg/D (SDFHx1_ASAP7_75t_L)   -3.25
   read_select[2]_reg/QN (SDFHx1_ASAP7_75t_L) xbar_data[38]_reg/D (SDFHx1_ASAP7_75t_L)   -2.09

=============================  ===============  ===============
partition, slow / fast         run 26           run 29
=============================  ===============  ===============
route                          +2.6 / -0.9      -3.3 / +3.0
first ECO round                n/a              -0.1 / +6.0
second ECO round, final        +5.7 / +2.5      +5.6 / +5.8
=============================  ===============  ===============

The first round put in 74 delay cells ahead of output drivers and changed
197 cells, the second 3 and 28, each routing every net again with no
violation; the spot round had nothing to repair. Route and the two rounds
took 54, 58 and 51 minutes at 14 threads, the whole partition 2 hours 55
minutes.

``signoff run -j 4 --record`` on the partition (64 minutes, beside the top's
flow):

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
figure                            run 28          run 29
================================  ==============  ==============
setup, slow, func                 +5.7 ps         +5.6 ps
hold, fast, func / shift          +2.5 / +1.9 ps  +5.8 / +1.1 ps
port skew, slow / typical / fast  18.6 / 13.7 /   31.1 / 24.6 /
                                  12.0 ps         21.5 ps
clock slew, typical               51.2 ps         23.4 ps
cell area                         3,295.0 um2     3,302.5 um2
synthesized cells                 15,918          15,944
static IR drop                    0.39%           0.40%
power (typical, workload)         55.4 mW         55.4 mW
coverage, lines / branches        99.4 / 98.5%    99.4 / 98.6%
mutants, all / control            90 / 85%        90 / 85%
================================  ==============  ==============

``make check-targets-rx_port``: utilization 54.56%, SLVT 0.54%, hold cells
7.57% (run 28: 7.06%), insertion 257.3 ps, skew 50.8 ps, every one within
its limit. The hold cells rose by half a point and stand 0.43 points from
the 8% limit.

``runs/rx_port_run29.png`` is the partition's final layout of this build,
drawn by ``scripts/layout_picture.py`` from its final DEF.

The top
-------

The top started from the partition's views at 15:45 and had reached its
second ECO round when this record was written; it has no sign-off run, flat
timing or own checks, and its build stops with the session.

=============================  ===============  ===============
top, slow / fast               run 28           run 29
=============================  ===============  ===============
clock tree stage               +56.0 / +6.8     +55.0 / +8.0
global route                   n/a              +31.7 / -5.6
route                          +31.3 / -39.1    +42.2 / -30.7
first ECO round                +29.1 / +3.2     +31.7 / +2.4
=============================  ===============  ===============

At the clock tree stage the lanes lay -13.8 / -10.3 ps from the mean (slow /
fast; run 28: -19.8 / -14.8) and the north gates' registers within -8.8 and
+10.7 ps. The route ended with no violation.

The routed port registers are the open item. On the route's extraction the
first ECO round found 69 port registers more than 34 ps from the mean,
against 26 in run 28, the latest ``xbar2_cancel_reg`` at +64.4 ps (slow)
on ``clknet_leaf_12_clk_regs``. It fed 45 from leaves nearer the mean and
left 24, for want of a leaf within 60 um predicted within 28 ps; 23 of
those lay over the port skew limit of 44.4 ps before the round:

.. code-block:: text

   xbar2_cancel_reg/CLK +64.4/+53.7 ps left on clknet_leaf_12_clk_regs, the best leaf within reach 39.9 ps
   xbar2_first_reg/CLK +61.1/+50.6 ps left on clknet_leaf_12_clk_regs, the best leaf within reach 53.8 ps
   xbar0_vc\[1\]_reg/CLK +61.1/+50.6 ps left on clknet_leaf_30_clk_regs, the best leaf within reach 55.7 ps
   xbar1_cancel_reg/CLK +55.6/+45.5 ps left on clknet_leaf_79_clk_regs, the best leaf within reach 49.2 ps
   tx1_ack_seq\[8\]_reg/CLK +54.8/+44.7 ps left on clknet_leaf_79_clk_regs, the best leaf within reach 33.4 ps

They sit on the partitions' crossbar and transmit pins, on leaves 12, 30,
31, 79 and 80, whose whole neighbourhood routed late; the best leaf within
reach of most of them is itself over the limit. The ECO's leaf moves
cannot close this, so the top of this placement would miss the port skew
limit at sign-off by up to about 20 ps. The cause lies in the clock tree
stage's choice of the free tree's leaves near the partitions' north-east
pins, which its placement estimate put within the limit; it has not been
examined further.

Not run
-------

The top's sign-off, flat timing, budgets, spares, scan shift and four-state
reset of this RTL; the release make, ``signoff run --release`` and the
hand-off. ``make model`` was not run again. CI (``.ci/run`` with an empty
HOME, on a clean clone of ``24be918``) passed 9 of 9 in 37 minutes, niced
beside this build.
