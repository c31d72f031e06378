Run 22: the clean sign-off run
==============================

Run 22 is the closure work's clean run in one piece: ``make THREADS=14
signoff`` in a fresh clone of ``3a16ba5``, with ``build/`` a link to an empty
folder under /var/cache. It built both levels from synthesis to their final
views, ran the sign-off command at each level and then every check of the
project's own, with no stage built or rerun by hand. The release run and the
record followed on the same build.

=====================  ==========================================  =========
step                   what ran                                    time
=====================  ==========================================  =========
make, stages           both levels from synthesis to final views   178 min
make, sign-off         ``signoff run -j 14`` at each level         43 min
make, own checks       floorplan, targets, flat timing, scan,      11 min
                       reset
release                ``signoff run --release``, rx_port with 3   25 min,
                       cores during the top's stages, the top      38 min
                       with 6 during the make's sign-off
record                 ``signoff run --only ... --record``, one    4, 18 min
                       level at a time after the make
=====================  ==========================================  =========

Stage times in seconds (``reports/runtime.txt`` of each level)::

    rx_port    synth 22, floorplan 15, pdn 29, global 63, place 52, cts 71, route 1730,
               eco 1378, eco2 1380, eco3 36, final 105, abstract 30 + 28 + 26
    bremen_rx  synth 11, floorplan 2, pdn 149, global 410, cts 76, route 1265,
               eco 1302, eco2 1100, eco3 949, final 351, abstract 56 + 44 + 34

The stages took about a quarter longer than run 21's, with the same thread
count, while other work shared the machine. Every stage gave the same result
as run 21 (part 2): both final netlists, both abstracts and the partition's
timing views are byte for byte the same, and the SPEF files differ only in
their date line. The reports read::

    rx_port  routed slow setup -25.6 ps hold 16.6 ps, fast hold 2.3 ps
    rx_port  after eco2 slow setup 2.9 ps, fast hold 6.0 ps; eco3: nothing to repair
    top      clock gates off the mean by more than 15 ps 9, 1 fed again, 8 delay buffers
    top      route: 0 violations after detailed routing
    top      eco: 450 cells new or resized, 839 nets touched; eco2: 38 and 70; eco3: 5 and 10
    top      after eco3 slow setup 14.9 ps hold 25.1 ps, fast hold 11.7 ps
    top      after slew, capacitance and fanout violations 0
    top      hold buffers 2244 area 229.02 um2 of 3389.40 um2 cell area (6.76%)

Sign-off
--------

The make's own calls of the sign-off command, against the committed
``runs/signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both calls compared their figures with the committed record, which still
held the figures of runs 13 and 17 and the areas of runs 18 and 20. ``lock``
is not applicable in the clone, where the command finds nothing to compare
with; in the working tree ``signoff lock`` passes (2 locked files). The
figures: setup +3.5 ps (partition) and +15.0 ps (top) at the slow corner,
hold +6.1 ps and +11.7 ps at the fast corner, port skew at the top 37.7 ps
(fast) against 44.4 ps, static drop 0.34% and 2.03% (VDD), and 54.8 mW and
237.5 mW in the sustained workload.

The release runs on the same build (``signoff run --release``)::

    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record (``runs/signoff.csv``) was then written from run 22 after the
make, the partition first and the top after it (``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``).
It replaces the slack, power and wire length of runs 13 and 17 and the top's
cell area of run 20 (3,381.5 um2, now 3,389.4 um2).

Own checks
----------

Every check of the project's own passed in the make, each with its bad cases
caught:

=========================  ==========================================  =======
check                      figure                                      verdict
=========================  ==========================================  =======
floorplan (top)            15 of 15                                    pass
utilization, rx_port       53.96% (54 within one point)                pass
channels                   8.64 um                                     pass
SLVT                       rx_port 0.68%, top 2.74%                    pass
hold buffers               rx_port 6.13%, top 6.76%                    pass
insertion, skew            rx_port 259.6 and 30.9 ps; cluster 514.8    pass
                           and 81.4 ps
taps                       9.2 ps                                      pass
IR sum                     2.376%                                      pass
flat, func                 setup +5.2 ps (slow), hold +6.0 ps (fast)   pass
flat, shift                setup +1,709.1 ps, hold +8.2 ps             pass
scan shift                 all ten chains, 1,990 bits as sent; its     pass
                           three bad cases caught
four-state reset           RTL and netlist; its two bad cases caught   pass
=========================  ==========================================  =======

What was not run
----------------

The sign-off drc check ran the kit's deck on sampled windows (40 of the partition's 200 windows and 255 of the top's 1,272).
Scan capture is not timed and no test patterns were generated. The SRAM's
views are the kit's abstract, typical-only ones, so the partition's worst
setup path, the power and the static drop are estimates.
