Run 28: the leaf trim without double leaves, and the port registers in the ECO
================================================================================

Run 28 built the top again on run 26's partition and placement, with the fix
for run 27's one open sign-off miss, the port skew on
``g_station[1].u_north.g_vc[0].u_counter.credit_return_reg``. It ran at 14
threads in run 26's clone, from the top's clock tree stage on; the
partition's inputs equal run 26's, its content stamps held, and none of its
stages ran again. Three commits were built in turn, each from the stage
that it changed:

- ``97da72d``, the leaf trim's fix, from the clock tree stage: stopped in
  its first ECO round, once the route showed six port registers over the
  port skew limit;
- ``475f277``, the ECO's port register step at a target of 24 ps, from the
  first ECO round: stopped in the second round, with one register left at
  +43.5 ps;
- ``f7011c7``, the same step at a target of 28 ps, from the first ECO round
  to the end.

The leaf trim
-------------

Run 27's record put the miss down to the order of the clock tree stage's
steps: the trim of late and early leaves runs before the gate roots move
the mean. Read again on run 27's databases, the cause is the trim's choice
of feed. It fed seven leaves from the nets of other leaves, so that their
flops' clock passed two leaf stages. The placement estimate read the second
stage of ``clkbuf_leaf_78_clk_regs`` as 26.4 ps; routed it took 56.0 ps
behind a 47.0 ps input slew, since its parent leaf drove 13 loads on 23.9 fF
where the estimate had 7.2. The trim now passes over any buffer that drives
a register's clock pin. On run 26's placement (trial, then this build):

===============================  =============  =============
clock tree stage                 run 27         run 28
===============================  =============  =============
leaves fed again by the trim     29             6
leaves fed from another leaf     7              0
lanes, slow / fast               -7.7 / -7.9    -19.8 / -14.8
north registers, slow / fast     +3.0 / -0.1    +12.1 / +5.4
spine mean, slow                 501.0 ps       491.9 ps
hold cells                       6.44%          5.20%
setup (slow) / hold (fast)       +56.0 / +8.1   +56.0 / +6.8
===============================  =============  =============

The lane root's trials stopped at ``delaybuf_11_clk``, where the lanes reach
the 20 ps bound at the slow corner, and the spine's mean moved 9 ps earlier
with fewer leaves trimmed.

The route and the port registers
--------------------------------

The route ended at setup +31.3 ps and hold -39.1 ps with no violation. Read
on its extraction by a scratch probe, which gave the sign-off command's port
skew figures on run 27's final database to 0.1 ps (2,167 port registers
against its 2,170), the port registers lay -29.1 to +48.5 ps from the mean at the slow corner, and six
``credit_return_reg`` of stations 0 and 2 lay 45.8 to 48.5 ps after it,
over the port skew limit of 44.4 ps at the slow corner and up to 44.4 at the
fast one. They hang on the leaves at the end of the branch
``clkbuf_1_1_0`` to ``clkbuf_3_5_1``, whose nets extracted at about twice
their estimated capacitance (25.4 fF against 11.9 on ``clkbuf_3_5_1``'s).
At the clock tree stage the estimate had put every port register within
-24.1 and +40.9 ps.

The top's ECO therefore measures the port registers on the free tree's
leaves on the extraction (every register on a ``clknet_leaf_*`` net that a
port reaches through logic, clocks and ports held by case analysis left
out: 1,161 on this route) and feeds each one more than 34 ps from the mean
at the slow or the fast corner from the leaf within 60 um whose output
arrival, plus the register's own wire from its present leaf, puts it
nearest the mean, where that lies within the target, at most three a leaf,
latest first (the physical plan, Clock). The choices are made before any
edit of the round and the moves come last. A dry run on the route found 368
registers over the guard, nearly all behind ``scan_en``, until the ports
under case analysis were left out (26 over the guard, 16 of them sent to
one leaf until a leaf took three at most).

At a target of 24 ps the first round moved 20 registers and left six. The
moved ones came out 10 to 14 ps later than predicted (+18.1 to +30.3 ps at
the slow corner, against +7.0 to +18.6 predicted), since the prediction
leaves out the longer wire to the new leaf, 40 to 55 um away. The six left
moved by 0.2 ps at most, and ``xbar0_vc[0]_reg`` stayed at +43.5 ps, its
best leaf predicting +27.1. At a target of 28 ps:

===============================  =================  =================
top                              slow               fast
===============================  =================  =================
clock tree stage                 setup +56.0        hold +6.8
route                            setup +31.3        hold -39.1
first ECO round                  setup +29.1        hold +3.2
second ECO round, final          setup +29.2        hold +8.1
===============================  =================  =================

The first round moved 23 port registers and left three, put in 246 hold
buffers and 18 delay cells on the credit inputs, and routed every net again
with no violation. Its port registers then lay -29.0 to +36.8 ps from the
mean at the slow corner and -24.4 to +34.3 ps at the fast one. The second
round found four still over the guard and no leaf better for any of them,
put in 43 hold buffers and routed every net again with no violation. The
spot round had nothing to repair.

The spine's south edge routed clean in both rounds. Run 27's first round
had left 102 violations there among 419 hold cells on the PHY inputs; with
the lanes earlier at the clock tree stage, the rounds put in 246 and 43
hold buffers in all, against 443 and 4. Hold cells take 7.34% of the cell
area on the second round's database (counted as the own check counts them),
under the 8% limit by 0.66 points.

``runs/bremen_rx_run28.png`` is the top's final layout of this build, drawn
by ``scripts/layout_picture.py`` from its final DEF.

Sign-off and the record
-----------------------

Once the top's views were written, the make was stopped ahead of its own
sign-off loop, and ``signoff run -j 14 --record`` ran in the build's clone on
the partition and then on the top, so that the top's ``levels`` check read
the partition's run from the same folder. Both ended ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bremen_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``record`` wrote 16 and 17 figures to ``runs/signoff.csv`` and compared
none. The sign-off command's figures of this build:

================================  ==============  ==============
figure                            rx_port         bremen_rx
================================  ==============  ==============
setup, slow, func                 +5.7 ps         +29.2 ps
hold, fast, func / shift          +2.5 / +1.9 ps  +8.1 / +8.1 ps
port skew, slow / typical / fast  18.6 / 13.7 /   36.0 / 34.3 /
                                  12.0 ps         33.8 ps
clock skew                        46.6 ps         80.4 ps
clock slew, typical               51.2 ps         49.6 ps
cell area                         3,295.0 um2     3,271.1 um2
synthesized cells                 15,918          12,054
utilization                       54.52%          n/a
static IR drop                    0.39%           2.06%
power (typical, workload)         55.4 mW         239.0 mW
================================  ==============  ==============

The top's latest port register is ``xbar2_last_reg``, 36.0 ps after the
mean at the slow corner, one of the four that the ECO's second round left
for want of a better leaf.

Then every own check of ``make signoff`` ran on the build (``make
check-floorplan-bremen_rx`` and the seven after it) and passed: floorplan
15 of 15; the partition's utilization 54.52%, SLVT 0.64%, hold cells 7.06%,
insertion 250.3 ps and skew 46.6 ps; the top's SLVT 0.40%, hold cells
7.34%, the cluster's insertion 500.1 ps, skew 85.7 ps and tap spread 8.5
ps, and the summed drop 2.448% against 3%; flat timing at setup +8.6 ps
(func, slow) and hold +3.5 ps (func, fast) and +7.5 ps (shift, fast); every
budget group on the top's side at +3.1 ps or more (PHY hold, slow; +3.2 ps
fast) with ACK, NAK and credits setup at +5.1 ps and the partition's
insertion within 2.3 ps of its abstract's; the spare cells (27 and 23
groups, 20.09 and 59.28 um); every scan chain flushed; and the four-state
reset at both levels, each check with its bad cases failing as they should.

Budgets
-------

On the top's side (``make check-budgets-flat``, setup at the slow corner
and hold at the fast one) two groups fall short of 20 ps of setup or 10 ps
of hold, where run 25 kept both:

====================  ============  =======  =======
group                 check         run 25   run 28
====================  ============  =======  =======
PHY                   hold          10.4     3.2
ACK, NAK, credits     setup         35.6     5.1
====================  ============  =======  =======

The PHY inputs' hold counts from the spine's mean, which now comes before
the partitions' mean at the fast corner, since the lane root is tuned early
to save hold cells; the top's share at the partitions' PHY pins falls with
it. The ACK, NAK and credits path from ``u_port0/tx_credit[1]`` to
``tx0_credit[1]_reg`` runs about 500 um: an INVx2 at the pin drives 22.9 fF
at 114.6 ps of slew into the first of three long-wire BUFx12 repeaters (127.6,
90.0 and 115.4 ps), and three BUFx3 in series (64.4, 32.3 and 30.1 ps) come
before the NOR2 at the register. The top alone reads +96.3 ps on that path
against the partition's true view, so no repair of the top acts on its
budget. Every other group keeps its margins on the top's side. The
partition's side was not measured again; it is run 26's build.

This build is the record, not the release: its partition and its top's
stages before the clock tree come from run 26's clone. The release is one
``make THREADS=14 signoff`` from a fresh clone of the commit that carries
this record.
