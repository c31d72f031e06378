Run 31: the top of run 29 from its first ECO round, with late clock gates and a bounded feed
=============================================================================================

Run 31 rebuilt run 29's top from its first ECO round, in run 29's clone and
build (``build/`` a link to a folder under ``/var/cache``), on run 29's
partition, placement, clock tree and route (commit ``b8f9495``'s RTL). The
clone was fast-forwarded to ``cb53c99``, whose only stage input change is
the top's ECO steps (``flow/top/eco_steps.tcl``), and ``make
bremen_rx-abstract THREADS=12`` reran the top's two ECO rounds, spot round,
final stage and views. The partition's build and its sign-off run are run
29's (``SIGNOFF PASS``, recorded), and no partition stage ran again.

The causes of run 30's misses
-----------------------------

A probe read the mean clock arrival at every clock gate's registers and at
the register tree's on run 29's route (extraction, slow corner). The clock
tree stage aims the spine's mean at the taps' mean arrival plus the
partitions' mean insertion, 476.6 ps there. Routed, every gate's registers
came early against it and the register tree late:

==========================================  =========  ================
registers                                   count      slow, ps
==========================================  =========  ================
north station 0 and 3, first stage gates    256 each   420.6 to 426.2
north station 1 and 2, first stage gates    256 each   430.6 to 454.4
south lanes, stations 0 and 1               64 each    441.8 to 445.3
south lanes, stations 2 and 3               64 each    434.2 to 438.2
register tree                               894        448.1 to 515.6
==========================================  =========  ================

- The crossbar data registers of the north stations' first stages capture
  the partitions' outputs. In run 30 ``xbar0_data[6]_reg`` was clocked 59 ps
  before ``u_port0``'s mean, and the top's side of the crossbar data budget
  missed by 30.7 ps.
- Run 30's feed moved the register tree 50 ps earlier, which made its first
  register the top's earliest (407.5 ps): the cluster's skew, to the latest
  partition flop at 513.3 ps, was 105.9 ps.
- The clock slew miss on ``g_station[0].u_south.rst_n_reg``: the clock tree
  stage's early register step hangs early registers on BUFx4 delay buffers
  of their own (``clock_leaf_delay_*``), whose nets the far register step
  did not read.

The changes (``cb53c99``, the physical plan, Clock):

- Each ECO round measures every clock gate's registers and puts up to two
  BUFx4 ahead of a gate's clock pin, as many as bring them nearest the
  target, bounded by the setup of the paths that they launch and the hold
  of the paths that they and the gate's enable capture. The shifts enter the
  round's prediction.
- The register tree's feed may not put the tree's first register before
  the first register off it.
- The far register step also reads the registers on the leaf delay
  buffers' nets.

The rounds
----------

=============================  ===============  ===============
top, slow / fast               run 30           run 31
=============================  ===============  ===============
route                          (run 29's)       (run 29's)
first ECO round                +38.5 / +4.8     +42.3 / +6.3
second ECO round               +46.5 / +6.3     +41.1 / +11.5
=============================  ===============  ===============

- First round (45 minutes at 12 threads): 16 BUFx4 ahead of 14 gates, two at
  each north gate of stations 0 and 3; six of the eight south lanes of
  stations 0 and 1 kept none, their capture hold being 9.4 to 27.6 ps. The
  feed moved one buffer up (-25.1 ps slow, -15.5 ps fast), the three nets
  above it barred; ``rst_n_reg`` got a BUFx4f halfway to its delay buffer,
  since no leaf within 40 um lay within 15 ps of its arrival; no port
  register moved. 212 cells new or resized, every net routed again, no
  violation. On its extraction the worst port register lay 35.2 ps from the
  mean, the top's flops spanned 423.1 to 494.7 ps (mean 462.7) and the
  cluster's skew was 90.3 ps (probe and ``scripts/targets/clock.tcl`` on
  that round).
- One BUFx4 moved a gate's registers 21.1 to 25.8 ps at the slow corner and
  12.4 to 15.2 ps at the fast, against the 30 and 19 ps of the libraries'
  tables that the choice used.
- Second round (50 minutes): three more BUFx4 (south lane 0 of stations 0
  and 1, north gate 1); the feed stayed; 34 cells; no violation.
- Spot round: nothing to repair. Hold cells 7.02% of the top's cell area.

Sign-off
--------

``signoff run -j 11 --record`` on the top, in the clone at ``cb53c99``, with
the partition's run 29 sign-off under ``build/signoff/rx_port`` (62 minutes,
beside the flat checks below and the second trial's first ECO round):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2416 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bremen_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone lies outside the project's parent folder, so ``lock`` had nothing
to compare there; CI's ``lock`` step compares it. The run's figures are in
``runs/signoff.csv``.

================================  ==============  ==============
figure                            run 30          run 31
================================  ==============  ==============
setup, slow, func                 +46.5 ps        +41.1 ps
hold, fast, func / shift          +8.5 / +8.5 ps  +11.5 / +11.5
                                                  ps
port skew, slow / typical / fast  35.7 / 31.9 /   32.5 / 31.3 /
                                  32.1 ps         32.9 ps
clock slew, typical               77.3 ps, one    57.1 ps
                                  pin over 60
static IR drop, VDD / VSS         2.05 / 1.84%    2.05 / 1.84%
power (typical, workload)         238.8 mW        238.8 mW
cell area                         3,278.9 um2     3,262.7 um2
coverage, lines / branches        99.63 / 98.64%  99.63 / 98.64%
mutants, all / control            100 / 95%       100 / 95%
================================  ==============  ==============

The earliest port register at the slow corner is
``g_station[0].u_south.port_valid[1]_reg`` (-32.5 ps), on one of the leaf
delay buffers' nets; the latest at the typical and fast corners is
``xbar2_cancel_reg``. The highest clock slew is 57.1 ps, on
``g_station[3].u_south.port_valid[3]_reg``.

The project's own checks
------------------------

Run on that final database in the same clone, at 4 threads for flat timing
and the budgets (beside the sign-off run) and at 3 for the rest:

- ``check-floorplan-bremen_rx``: 15 of 15.
- ``check-targets-rx_port``: run 29's figures again (utilization 54.56%,
  SLVT 0.54%, hold cells 7.57%, insertion 257.3 ps, skew 50.8 ps, spares).
- ``check-targets-bremen_rx``: passed. Cluster insertion 513.5 ps, skew
  90.5 ps (run 30: 105.9), taps within 12.4 ps, hold cells 7.03%, SLVT
  0.41%, the summed drop 2.452% against 3%, channels 8.64 um, spares 23
  groups within 59.33 um.
- ``check-targets-flat``: passed. Func setup +8.3 ps (slow), hold +5.8 ps
  (fast); shift setup +1,719.2 ps, hold +6.8 ps (fast).
- ``check-budgets-flat``: **failed** at the slow corner on one group.

  ====================  =====  ==========  ==========
  group, top's side     check  run 30      run 31
  ====================  =====  ==========  ==========
  crossbar data         setup  -30.7       +37.0
  crossbar control      setup  -13.9       **-7.6**
  ACK, NAK, credits     setup  +20.2       +25.4
  configuration         setup  +45.8       +23.0
  PHY                   hold   +7.8        +7.0
  ====================  =====  ==========  ==========

  At the fast corner every group passes, the least margin +5.8 ps (PHY
  hold, ``u_port1/phy_data[151]``); the partition's insertion in context
  lies within 0.6, 2.0 and 2.5 ps of its abstract's.
- ``check-spares``, ``check-scan`` and ``check-reset``: passed, each with
  its bad cases failing.

The crossbar control miss is on ``u_port1/xbar_vc[0]``, captured by
``credit_count[23]_reg`` on the register tree at 416.3 ps (slow, early
arrival), 55 ps before ``u_port1``'s mean: 544 ps of the top's path runs
through two long-wire repeaters and the credit counter's adder, and the
feed one buffer up took the register 25 ps earlier. A probe of the top's
own timing on the final database (the partition's true view) found the
group's worst paths all ending at port 1's credit counter registers,
``credit_count[20]_reg`` to ``credit_count[39]_reg``: 18 of them on leaves
60, 61, 62, 74 and 75 at 443.4 to 446.3 ps (slow, midway between early and
late), and two on leaf 73 at 466 ps.

Trial: the feed only over the port skew limit
---------------------------------------------

``525b6c1`` took the feed only where the present one would leave a port
register over the 44.4 ps limit, and used the BUFx4's measured shift (23
and 13.5 ps) in the choice of gate buffers. Run in a second clone with a
copy of run 29's build (``make bremen_rx-abstract THREADS=12``), its first
round put 23 BUFx4 ahead of 16 gates, kept the feed and moved four port
registers. Its extraction put the top's mean at 475.5 ps (slow), and
``g_station[0].u_south.port_valid[1]_reg``, on a leaf delay buffer's net that
no ECO step moves, 42.0 ps before it, 2.4 ps inside the limit. A dry run of
the second round's choices on that extraction put five more buffers at
south lanes of stations 2 and 3 and predicted that register at -45.3 ps,
over the limit, with every feed up the chain barred; the trial was stopped
in its second round, and the code went back to ``cb53c99``'s.

``runs/bremen_rx_final.png`` is the top's final layout of run 31, drawn by
``scripts/layout_picture.py`` from its final DEF with the partition's
abstract.
