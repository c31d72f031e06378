Run 30: the top of run 29 from its first ECO round, with the register tree fed up the chain
===========================================================================================

Run 30 rebuilt run 29's top from its first ECO round, in run 29's clone and
build (``build/`` a link to a folder under ``/var/cache``), on run 29's
partition, placement, clock tree and route (commit ``b8f9495``'s RTL). The
clone was fast-forwarded to ``5bc008e``, whose only stage input change is
the top's ECO steps (``flow/top/eco_steps.tcl``), and ``make
bremen_rx-abstract THREADS=12`` reran the top's two ECO rounds, spot round,
final stage and views. After the first sign-off run it was fast-forwarded
to ``490cc3d``, which adds the top's clock spot step to the spot round, and
``make bremen_rx-abstract THREADS=14`` reran the spot round, the final
stage and the views. The partition's build and its sign-off run are run
29's (``SIGNOFF PASS``, recorded), and no partition stage ran again.

The cause of run 29's port skew
-------------------------------

A probe read every clock leaf's registers on run 29's clock tree stage
(placement estimate) and on its route (extraction). The tool hangs its
register tree, the free tree of the spine's flops, on a chain of its own
delay buffers (``delaybuf_13`` to ``delaybuf_16``) below the root, and the
gated trees (lanes, north gates) on other feeds. Routed, the register tree
came 20 to 35 ps later against the gated trees than estimated: its leaves
6 to 59 ps after the mean at the slow corner, and the north gates'
registers 31 ps before to 3 ps after it (estimate: 10 ps before to 22 ps
after). The leaves near the partitions' crossbar and transmit pins were the
latest, but the whole branch had moved, so no leaf move could mend it.

The fix (``5bc008e``): each ECO round measures every port register that the
clock's mean counts and may feed the register tree's root from a net further
up the chain, removing the chain buffers that it skips; the leaf moves then
read the predicted offsets (the physical plan, Clock). A dry run on run 29's
route chose the net two buffers up (-50.2 ps at the slow corner, -31.0 ps at
the fast), with 894 of the mean's 2,964 registers on the tree, and predicted
every port register within 32.0 ps of the mean, where the worst had lain
at +64.4 ps.

The rounds
----------

=============================  ===============  ===============
top, slow / fast               run 29           run 30
=============================  ===============  ===============
route                          +42.2 / -30.7    (run 29's)
first ECO round                +31.7 / +2.4     +38.5 / +4.8
second ECO round               not finished     +46.5 / +6.3
=============================  ===============  ===============

- First round (61 minutes at 12 threads): the register tree's root moved
  from ``delaynet_16_clk`` to ``delaynet_14_clk`` and two chain buffers went;
  no leaf move was needed on the predicted offsets; 208 cells new or
  resized, every net routed again with no violation. On its extraction the
  worst port register lay 37.9 ps after the mean (``xbar2_cancel_reg``, fast
  corner; predicted 32.0), and 7 lay over the 34 ps guard.
- Second round (52 minutes): those 7 fed from nearer leaves; the feed
  stayed; 199 cells; no violation.
- Spot round: nothing to repair. Hold cells 7.54% of the top's cell area.

Sign-off
--------

``signoff run -j 14 --record`` on the top, in the clone at ``5bc008e``, with
the partition's run 29 sign-off under ``build/signoff/rx_port`` (46 minutes
to its last group):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1859 s
           fail slew/func/TT: 77.3 ps (at most 60), g_station[0].u_south.rst_n_reg/CLK; 1 of 3036 pins over
           fail slew/shift/TT: 77.3 ps (at most 60), g_station[0].u_south.rst_n_reg/CLK; 1 of 3036 pins over
   SIGNOFF FAIL bremen_rx (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone lies outside the project's parent folder, so ``lock`` had nothing
to compare there; CI's ``lock`` step compares it. Every other group passed,
``levels`` among them on run 29's partition run. The port skew now passes at
every corner:

================================  ==============  ==============
figure                            run 28          run 30
================================  ==============  ==============
setup, slow, func                 +29.2 ps        +46.5 ps
hold, fast, func / shift          +8.1 ps         +8.5 / +8.5 ps
port skew, slow / typical / fast  36.0 ps (slow)  35.7 / 31.9 /
                                                  32.1 ps
clock slew, typical               passed          77.3 ps, one pin
static IR drop, VDD / VSS         not recorded    2.05 / 1.84%
power (typical, workload)         239.0 mW        238.8 mW
cell area                         3,271.1 um2     3,278.9 um2
================================  ==============  ==============

The latest port registers are ``xbar0_cancel_reg`` (slow, typical) and
``xbar1_cancel_reg`` (fast). The run wrote its figures to
``runs/signoff.csv`` in the clone; since the run failed they were not
copied into the project, whose top rows stay run 28's.

The clock slew miss
-------------------

The pin over the limit is ``g_station[0].u_south.rst_n_reg``. The clock tree
stage's early register step gave the registers of one buffer below
``clknet_leaf_92_clk_regs`` a BUFx4 delay buffer of their own; that buffer
clocks this flop 86 um north of it and its five other loads up to 52 um
south (76 to 97 ps of slew at the slow corner on all six; no flop of another
net over 67 ps). Run 29's clock tree stage built it so, and no step after it
looks at a net that is not a leaf. ``flow/top/clock_spot.tcl`` was written
to feed such flops as the far register step does, and was tried as a step of
the spot round (``490cc3d``, ``4c2255d``): it fed the flop from
``clknet_leaf_91_clk_regs``, 6.9 ps from its own arrival, but the detailed
router then passed over the whole die at about 10 minutes a pass, with 268
violations after its first pass and 263 after its second, where the ECO
rounds had ended with none. The trial was stopped and the step taken out of
the build (``e559c4e``); the top's final database is the one signed off
above.

``runs/bremen_rx_final.png`` is the top's final layout of this run, drawn by
``scripts/layout_picture.py`` from its final DEF with the partition's
abstract.

The project's own checks
------------------------

Run on the final databases of the sign-off run above, in the same clone
(``make ... THREADS=12``), one after another:

- ``check-floorplan-bremen_rx``: 15 passed.
- ``check-targets-rx_port``: run 29's figures again (utilization 54.56%,
  SLVT 0.54%, hold cells 7.57%, insertion 257.3 ps, skew 50.8 ps).
- ``check-targets-bremen_rx``: **failed** on the cluster's skew, 105.9 ps
  against 100 (slow; fast 61.4 ps). Insertion 513.3 ps, taps within 12.7 ps,
  hold cells 7.56%, SLVT 0.41%, channel 8.64 um, IR sum 2.45% passed.
- ``check-targets-flat``: func setup +8.3 ps (slow), hold +5.8 ps (fast);
  shift setup +1,716.2 ps, hold +6.8 ps (fast). Passed.
- ``check-budgets-flat``: **failed** at the slow corner. The top's side of
  crossbar data setup misses its budget by 30.7 ps (``xbar_data[6]`` of
  ``u_port0``, share 580.7 ps against 550) and crossbar control setup by
  13.9 ps (``xbar_vc[0]`` of ``u_port1``). Every hold group and every other
  setup group passed, the fast corner passed (least margin 6.6 ps), and the
  partition's insertion matches the views within 0.6, 2.0 and 2.5 ps. In run
  28, on another placement, neither group was short of 20 ps on the top's
  side. The control group's worst capture register, ``xbar1_vc[0]_reg``,
  hangs on the register tree, whose feed now comes 50 ps earlier at the
  slow corner; the data group's, ``xbar0_data[6]_reg``, hangs behind
  station 0's north gate, off the register tree, and the cause of its miss
  was not examined. Flat timing (+8.3 ps) still covers both from the
  partition's side.
- ``check-spares``: 27 and 23 groups intact, every logic cell within 19.99
  and 59.33 um of one; the bad cases fail as they should.
- ``check-scan``: all ten chains return 1,991 bits as sent (16 passed).
- ``check-reset``: the RTL and the netlists pass (6 passed).

The cluster's skew is the new miss. On the slow corner the top's earliest
flop arrives at 407.5 ps and the latest partition flop, in ``u_port3``, at
513.3 ps (the tap at 256.0 ps plus 257.3 ps of the partition's own
insertion): 105.9 ps against the target of 100 (run 24: 71.7 ps). The
register tree's feed moved the tree's earliest leaves 50 ps earlier, and
the feed was chosen on the port registers alone, with no bound on the
cluster's skew. Feeding it one buffer up (-25 ps or so at the slow corner)
would have kept the earliest flop near 432 ps; it was not tried. The taps
spread 12.7 ps once routed (limit 20; the clock tree stage's estimate 0.4
ps).

Not run
-------

The partition was not built or signed off again (run 29's stands). No
release make, ``signoff run --release`` or hand-off was made. ``make
model`` was not run. The top's figures were not recorded in the project's
``runs/signoff.csv``, since its run failed.
