Run 24: the release 1.1 build
=============================

Run 24 built the budgets split from run 23's needs in one piece: ``make
THREADS=14 signoff`` in a fresh clone of ``ad1ba0d``, with ``build/`` a link
to an empty folder. Against run 23 it carries four changes, all in the flow
and the partition's constraints (the physical plan, Partition budgets):

- the top's stages that repair timing read a budget view of the partition at
  the fast corner, whose clock-to-output is taken down to the hold budget;
- the partition puts delay cells ahead of its output drivers where an output
  is short of hold, at the clock tree, global route and ECO stages;
- the partition buffers every input that meets a logic gate at placement;
- the budgets are split again, the configuration inputs' minimum is 0, and the
  crossbar control, crossbar data and scan out setup budgets move down.

=====================  ==========================================  =========
step                   what ran                                    time
=====================  ==========================================  =========
make, stages           both levels from synthesis to final views   140 min
make, sign-off         ``signoff run -j 14`` at each level         32 min
make, own checks       floorplan, targets, flat timing, flat       15 min
                       budgets, scan, reset
record                 ``signoff run --only ... --record``, the    10, 17 min
                       partition with 3 cores during the top's
                       stages, the top with 6 after the make's
                       sign-off
release                ``signoff run --release``, the partition    28, 25 min
                       with 3 cores during the top's stages, the
                       top with 14 after the make
=====================  ==========================================  =========

Stage times in seconds (``reports/runtime.txt`` of each level)::

    rx_port    synth 13, floorplan 10, pdn 18, global 45, place 36, cts 61, route 1182,
               eco 1044, eco2 1066, eco3 32, final 88, abstract 22 + 25 + 20
    bremen_rx  synth 7, floorplan 1, pdn 115, global 344, cts 85, route 1382,
               eco 1289, eco2 1062, eco3 28, final 315, abstract 38 + 31 + 29

The reports read::

    rx_port  placement: 67 input port buffers
    rx_port  output_hold: 468 delay cells, 0 outputs still missing hold (clock tree)
    rx_port  cts: hold buffers 2018, 6.07% of cell area (run 23: 4.70%)
    rx_port  routed slow setup -1.1 ps hold 11.0 ps, fast hold 0.5 ps
    rx_port  eco: 98 delay cells ahead of output drivers; eco2: 6
    rx_port  after eco2 slow setup 3.1 ps, fast hold 5.9 ps; eco3: nothing to repair
    rx_port  abstract: budget view, 294 outputs, clock-to-output taken down by up to 108.6 ps
    top      slow taps 277.4 277.2 277.3 277.1 spread 0.3 ps, partition insertion 227.5, spine mean 512.6 ps
    top      routed slow setup 29.2 ps, fast hold -19.8 ps (against the budget view)
    top      after eco2 slow setup 37.8 ps hold 31.2 ps, fast hold 11.5 ps; eco3: nothing to repair
    top      hold buffers 2299 area 234.64 um2 of 3164.88 um2 cell area (7.41%)

Sign-off
--------

The make's sign-off of ``rx_port`` passed: ``SIGNOFF PASS rx_port: 28
passed``. Its record check passed because the partition's figures had been
recorded from this build during the top's stages. The make's sign-off of
``bremen_rx`` passed every check but record, whose cell area (3,164.9 against
3,389.4 um2) and setup slack (+37.9 against +15.0 ps) had moved from release
1.0's record, as any changed build's do until its figures are recorded::

    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 3164.9, recorded as 3389.4 (within 67.8)
            fail setup_slack_ns: 0.037911, recorded as 0.014973 (within 0.0178)
    SIGNOFF FAIL bremen_rx (not signed off): 28 passed; failed: record

The make therefore ended with status 2. The top's figures were then recorded
(``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions
--record``), and the release runs followed on the same build::

    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` was then run again in the same clone at ``2e1b5a1``, whose
commits after ``ad1ba0d`` change no stage input. Every stage's content stamp
held, so no stage was rebuilt, and the sign-off and the own checks ran on the
same build against the recorded figures::

    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks gave the same figures as in the first make, and the make ended
with status 0 after 50 minutes (06:25 to 07:15, ten threads).

``make handoff-collect``, run at ``2e1b5a1`` before the second make, gathered
19 views from this build with a
manifest. The partition's port budgets (``constraints/rx_port_budgets.tcl``),
which its functional SDC reads, are among them: the first collection from run
24 at ``ad1ba0d`` gathered 18 and left that file out, and the collector now
adds every project file that an SDC sources (seen to fail on an SDC that
sources a missing file).

The figures: setup +3.7 ps (partition) and +37.9 ps (top) at the slow corner,
hold +5.9 ps and +11.5 ps at the fast corner, port skew at the top 33.4 ps
against 44.4 ps, static drop 0.36% and 2.05% (VDD), and 55.3 mW and 238.0 mW
in the sustained workload. The partition passes hold in the shift mode at
every corner (+5.9 ps at the fast one, on a scan path inside it).

Own checks
----------

Every check of the project's own passed in the make, each with its bad cases:

=========================  ==========================================  =======
check                      figure                                      verdict
=========================  ==========================================  =======
floorplan (top)            15 of 15                                    pass
utilization, rx_port       54.26% (54 within one point)                pass
channels                   8.64 um                                     pass
SLVT                       rx_port 0.64%, top 0.36%                    pass
hold buffers               rx_port 6.69%, top 7.41%                    pass
insertion, skew            rx_port 251.0 and 46.1 ps; cluster 505.3    pass
                           and 71.7 ps
taps                       4.3 ps                                      pass
IR sum                     2.410%                                      pass
flat, func                 setup +5.4 ps (slow), hold +6.1 ps (fast)   pass
flat, shift                setup +1,715.8 ps, hold +7.0 ps             pass
flat budgets               least margin +0.2 ps (slow), +10.6 ps       pass
                           (fast), no untimed pin
partition insertion        within 0.5, 2.0 and 2.5 ps (slow, typical,  pass
                           fast)
scan shift                 all ten chains; three bad cases caught      pass
four-state reset           RTL and netlist; two bad cases caught       pass
=========================  ==========================================  =======

Budgets
-------

Run 23 against run 24, the worst pin of each group over the four copies, in
ps. The top's margins come from flat timing (``runs/flat_budgets_run24.txt``),
the partition's from the partition alone against its SDC
(``runs/partition_groups_run24.txt``), after the allowance. Setup is at the
slow corner and hold at the fast one:

==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
group               budget  top     top     part.   part.   budget  top     top     part.   part.
                    max     setup   setup   setup   setup   min     hold    hold    hold    hold
                    24      23      24      23      24      24      23      24      23      24
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
PHY                 516     91.8    56.1    58.6    62.3    0       16.3    15.0    7.4     8.8
crossbar control    645     44.1    0.2     34.4    5.5     -26     2.1     17.8    -2.5    10.5
crossbar data       560     68.7    37.3    37.4    13.6    -32     -26.8   10.6    11.3    6.6
credit count        556     54.7    60.2    98.6    80.2    20      40.8    47.1    36.5    47.8
ACK, NAK, credits   603     63.4    45.9    81.6    43.0    -18     -5.3    24.5    16.5    7.0
configuration       600     56.7    71.2    144.1   41.9    0       72.8    108.5   18.5    22.1
status              571     139.4   71.7    78.3    27.6    -33     -16.7   23.0    11.0    8.3
reset               484     127.2   134.3   207.5   208.1   20      119.6   91.0    28.8    27.7
scan in             578     25.4    17.9    66.1    49.0    26      50.1    65.2    46.5    47.4
scan out            586     47.5    14.9    14.4    23.0    38      118.8   82.9    74.7    80.1
==================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Run 23's margins are against run 23's budgets. Every hold budget now holds on
both sides, and every setup budget, but the crossbar control group's setup has
almost nothing left on either side (+0.2 ps on the top's, +5.5 ps on the
partition's). Its worst flat path runs from ``u_port1/sts_cancel_reg`` to
``credit_count[39]_reg`` at +31.0 ps (launch 494.5 ps, capture 455.4 ps, the
partition's part 162.2 ps with a 40.0 ps delay cell ahead of the
``xbar_cancel`` driver), where run 23's closed at +90.1 ps (launch 495.7,
capture 455.7, the partition's part 154.0). Two of this build's changes spent
the group's spare: the partition's output hold delay, which its 26 ps hold
budget asks of it, and the top's hold repair against the budget view, which
raised the top's hold share at the fast corner from -15.9 to -8.2 ps and its
setup share from 618.9 to 644.8 ps.

The partition's hold margins sit at its repair margin (6.6 to 10.5 ps on the
output groups), since the delay cells stop at 7 ps. Its setup margin on the
crossbar data is 13.6 ps, and the top's on scan in and scan out 17.9 and
14.9 ps.

Before and after
----------------

=========================================  =====================  =====================  =====================
figure                                     run 22 (release 1.0)   run 23                 run 24 (release 1.1)
=========================================  =====================  =====================  =====================
rx_port setup, hold (sign-off)             +3.5, +6.1 ps          +14.5, -24.5 ps        +3.7, +5.9 ps
                                                                  (shift)
top setup, hold (sign-off)                 +15.0, +11.7 ps        +97.1, +7.8 ps         +37.9, +11.5 ps
flat func setup (slow), hold (fast)        +5.2, +6.0 ps          +24.7, -0.4 ps         +5.4, +6.1 ps
flat shift setup, hold                     +1,709.1, +8.2 ps      +1,724.3, +7.9 ps      +1,715.8, +7.0 ps
flat budgets, least margin slow / fast     not measured           +14.4 / -26.8 ps       +0.2 / +10.6 ps
crossbar control path, flat                +6.7 ps (launch        +90.1 ps (495.7,       +31.0 ps (494.5,
                                           499.3, capture 449.4)  455.7)                 455.4)
insertion written, slow / typ / fast       224.2 / 167.7 / 135.4  232.1 / 174.0 / 140.3  227.5 / 170.5 / 137.4
insertion in context, slow / typ / fast    229.2 / 170.5 / 136.9  231.6 / 172.0 / 137.8  227.0 / 168.5 / 135.0
tap spread                                 9.2 ps                 7.1 ps                 4.3 ps
cluster insertion, skew                    514.8, 81.4 ps         508.3, 71.8 ps         505.3, 71.7 ps
rx_port insertion, skew                    259.6, 30.9 ps         252.3, 46.8 ps         251.0, 46.1 ps
port skew at the top (sign-off)            37.7 ps of 44.4        35.5 ps of 44.4        33.4 ps of 44.4
IR drop, rx_port + top                     0.34 + 2.03%           0.42 + 2.05%           0.36 + 2.05% (2.41%)
power (sign-off, typical)                  237.5 mW               237.8 mW               238.0 mW
hold buffers, rx_port / top                6.13 / 6.76%           5.50 / 7.91%           6.69 / 7.41%
utilization, SLVT rx_port / top            53.96%, 0.68 / 2.74%   53.99%, 0.46 / 0.37%   54.26%, 0.64 / 0.36%
=========================================  =====================  =====================  =====================

The partition's skew stays at 46 ps (30.9 in run 22), which was not examined.

What failed or went unchecked
-----------------------------

- The first make's sign-off of the top failed its record check, as described
  above; the second passed it.
- The partition's record was taken during the top's stages, before the make's
  sign-off of the partition, so that check compared the build with its own
  figures.
- The shift mode's hold of the credit count, reset and scan in groups rests on
  their natural paths (the design review, Review of the second split, finding
  4); run 24 passes it.
- The budget view's arithmetic was not compared against flat timing on every
  pin; the second review sampled seven.
