Run 21: make signoff from a fresh clone
========================================

Run 21 is the closure work's clean run: ``make THREADS=14 signoff`` in a
fresh clone of the project, with ``build/`` a link to an empty folder under
/var/cache, every stage built from committed files, the sign-off command at
both levels and then the project's own checks. It ran in two parts in the
same clone and build.

=====  ===========  =================================================  ========
part   commit       what ran                                           time
=====  ===========  =================================================  ========
1      ``0960704``  every stage of both levels from synthesis, the     181 min
                    sign-off at both levels, every own check
2      ``cb79d01``  the clone fast-forwarded to the spot ECO round:    see below
                    the new stage at both levels, the stages after it
                    whose inputs changed, the sign-off at both levels
                    and every own check again
=====  ===========  =================================================  ========

A first start at ``9926f2a`` with ten threads was stopped after 40 minutes
in the partition's routing, to take the clock gate fix of ``0960704``
(``closure.rst``, clock gate trial), and was not used.

Part 1
------

Stage times in seconds (``reports/runtime.txt`` of each level)::

    rx_port    synth 14, floorplan 8, pdn 22, global 48, place 42, cts 51, route 1302,
               eco 1087, eco2 1051, final 91, abstract 22 + 19 + 19
    bremen_rx  synth 7, floorplan 1, pdn 113, global 339, cts 71, route 1047,
               eco 1147, eco2 1160, final 331, abstract 47 + 32 + 33

The partition repeated run 18 to the tenth of a picosecond at every stage
(routed -25.6 ps, after the two ECO rounds +2.9 ps setup and +6.0 ps hold),
although run 18 had routed with six threads and this run with fourteen. The
top's clock tree and routing repeated the clock gate trial on run 20's
placement exactly::

    clock gates off the mean by more than 15 ps 9, 1 fed again, 8 delay buffers
    slow flops 2941 insertion mean 514.4 min 491.0 max 561.9 skew 70.9 ps
    fast flops 2941 insertion mean 330.7 min 310.2 max 366.3 skew 56.1 ps
    route: 0 violations after detailed routing
    routed slow setup 14.5 ps hold -7.7 ps
    routed fast setup 256.3 ps hold -9.3 ps

The top's ECO rounds (``reports/eco_summary.txt``, ``eco2_summary.txt``)::

    eco: 450 cells new or resized, 839 nets touched, every signal and clock net routed again
    eco: 0 violations after detailed routing
    after slow setup 12.8 ps hold 23.3 ps
    after fast setup 252.8 ps hold 5.3 ps
    after slew, capacitance and fanout violations 1
    eco: 38 cells new or resized, 70 nets touched, every signal and clock net routed again
    eco: 0 violations after detailed routing
    after slow setup 14.8 ps hold 25.2 ps
    after fast setup 251.3 ps hold 11.9 ps
    after slew, capacitance and fanout violations 1

The sign-off command's verdicts::

    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   11 of 13 items passed, 932 s
            fail slew/func/SS: 1 pins over; worst place12302/A 0.3221 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place12302/A 0.3221 ns (at most 0.32)
    SIGNOFF FAIL bremen_rx (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone, where the command finds nothing to
compare with; in the working tree it passes (2 of 2). The clocks check now
passes at the top: port skew 29.6 ps (slow), 32.9 ps (typical) and 37.9 ps
(fast) against 44.4, where run 20 read 49.3 and 56.0 ps on station 0's lane
0. The record check passed at both levels against the areas recorded from
runs 18 and 20.

The one miss is the pin ``place12302/A``, a repair buffer at the north
station fed from ``u_port3``'s ``xbar_data[91]`` over 246 um. The first ECO
round's extraction read 215 ps there; the second round routed every net
again and left it at 322.3 ps (the flow's own reading), over the 320 ps
limit. Every own check passed:

=========================  ==========================================  =======
check                      figure                                      verdict
=========================  ==========================================  =======
floorplan (top)            15 of 15                                    pass
utilization, rx_port       53.96% (54 within one point)                pass
channels                   8.64 um                                     pass
SLVT                       rx_port 0.68%, top 2.74%                    pass
hold buffers               rx_port 6.13%, top 6.76%                    pass
insertion, skew            rx_port 259.6 and 30.9 ps; cluster 514.3    pass
                           and 81.4 ps
taps                       9.4 ps                                      pass
IR sum                     2.376%                                      pass
flat, func                 setup +5.2 ps (slow), hold +6.0 ps (fast)   pass
flat, shift                setup +1,709.1 ps, hold +8.2 ps             pass
scan shift                 all ten chains, 1,990 bits as sent; its     pass
                           three bad cases caught
four-state reset           RTL and netlist; its two bad cases caught   pass
=========================  ==========================================  =======

Part 2
------

The spot ECO round (``flow/eco_spot.tcl``) follows the second full round at
both levels: it repairs the slew, capacitance and fanout misses left on the
last extraction, legalizes only the new and resized cells and routes again
only the nets that touch them. The clone was fast-forwarded from
``0960704`` to ``cb79d01`` (the spot round, and report scripts that the
stages do not read) and ``make THREADS=14 signoff`` ran again in the same
build. Because each stage reruns only when the content of its inputs
changes, it ran the new stage at both levels and the stages downstream whose
inputs changed, and left the rest as part 1 built them.

Stage times of part 2 in seconds: rx_port eco3 37 (nothing to repair),
final 112 (the partition's abstract views were not written again: the final
database came out with the same content); bremen_rx eco3 1005, final 395,
abstract 47 + 35 + 36. The make took 95.5 minutes in all. The partition's
spot round copied its input, and the copy kept its source's date, so make ran
that round again (50 s) when the floorplan check asked for the top's
placement; ``5d7b8f9`` dates the copies.

The top's spot round (``reports/eco3_summary.txt``)::

    before slew, capacitance and fanout violations 1
    eco3: 5 cells new or resized, 10 nets touched and routed again: g_station\[2\].u_north.port_data\[249\] g_station\[3\].u_north.port_data\[91\] ...
    eco: 0 violations after detailed routing
    after slow setup 14.9 ps hold 25.1 ps
    after fast setup 251.3 ps hold 11.7 ps
    after slew, capacitance and fanout violations 0

The detailed router did not keep the other nets' wires untouched: its first
pass over the whole die read 414 violations, and the third optimization pass
0 (1005 s for the round at 14 threads).

The sign-off command's verdicts in part 2::

    SIGNOFF PASS rx_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  electrical   13 of 13 items passed, 1076 s
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 237.5, recorded as 18.127 (within 0.363)
    SIGNOFF FAIL bremen_rx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The record file that the top's sign-off compared with was not the committed
one. A post-run script written for part 1, meant to be stopped before part
2, was still waiting on part 1's make; when that ended it ran ``signoff run
--only ... --record`` at both levels in the clone, and at the top it did so
while part 2's final stage was rewriting the database, which gave a power of
18.127 mW and wrote it to the clone's ``runs/signoff.csv``. The same script
also ran the report, hand-off and ``--release`` steps on a build in flux;
none of their output is used. The record file was restored from the commit
and the top's sign-off was run again on the unchanged build.

The top's sign-off repeated on part 2's build with the committed record file
(``signoff run -j 10 --out build/signoff/bremen_rx_repeat
signoff/bremen_rx.toml``, 42 minutes beside the reports)::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed, 1487 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bremen_rx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +15.0 ps (slow), hold +11.7 ps (fast), port skew 37.7 ps (fast), IR
2.03% (VDD) and 1.82% (VSS), power 237.5 mW. Part 2's own checks, run by the
make: floorplan 15 of 15; utilization 53.96%; SLVT 0.68% and 2.74%; hold
buffers 6.13% and 6.76%; insertion 259.6 ps and 514.8 ps, skew 30.9 and
81.4 ps, taps 9.2 ps; IR sum 2.376%; flat func setup +5.2 ps and hold
+6.0 ps, shift setup +1,709.1 ps and hold +8.2 ps; all ten scan chains; the
four-state reset on RTL and netlist. Every one passed, with its bad cases
caught.

Still to do: one uninterrupted ``make signoff`` from a fresh clone at
``cb79d01`` or later, the record taken from it, and ``signoff run
--release`` at both levels.
