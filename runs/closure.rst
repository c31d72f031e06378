The 54% outline and the closure flow (runs 18 to 20)
====================================================

The locked limits now hold the partition's outline to 17,800 to 18,300 um2,
which at 198.72 um tall is 89.856 or 91.584 um wide. The outline takes 91.584 um, the
step nearer 54% for the frozen netlist, and the die grew to 235.008 um. These
runs rebuilt both levels at that outline, stage by stage, and tried each fix
of the closure flow at the earliest stage that can judge it. None of them is
the clean run from a fresh checkout; that run has not been made.

Run 18: the partition at 91.584 um
----------------------------------

Run 18 was built with ``make THREADS=8 rx_port-abstract`` on the flow of
``de89b35`` as far as the partition is concerned. Its ECO2, final and
abstract stamps were rewritten by hand, and their outputs touched, after an
edit to ``flow/common.tcl`` that was made and taken out again while the run
went on (a layer adjustment that only the top reads). A first routing at the
new outline without the estimate correction was stopped in detailed routing
and is not counted.

The routing stage now reads the capacitance of M3 and M5 and the via
resistance from the partition's own extraction, and bounds fanout at 30 in
its repair on global routes (``runs/estimates.rst`` has the study). The gap
between the global-route estimate and the routed extraction fell from 76 ps
to 18.5 ps, and no slew miss was left after routing::

    global route slow setup -7.1 ps hold 21.5 ps
    routed slow setup -25.6 ps hold 16.6 ps
    routed fast setup 319.7 ps hold 2.3 ps
    detailed route violations 0

The repair on global routes found 119 slew and 90 fanout violations and
inserted 391 buffers in 207 nets and 164 hold buffers. The worst path after
routing is no longer the read mux's select but the write data of SRAM 0
(``u_buffer.hold_index[0]_reg`` to ``wd_in[233]``), which the estimate
already read 7 ps short and the repair did not close.

======================================  ==============  ==============
figure                                  run 13          run 18
======================================  ==============  ==============
outline                                 88.128 um       91.584 um
global route, slow setup                +36.7 ps        -7.1 ps
routed, slow setup                      -39.2 ps        -25.6 ps
estimate less routed                    75.9 ps         18.5 ps
slew and capacitance misses, routed     120             0
ECO round 1, slow setup                 -11.0 ps        -7.9 ps
ECO round 2, slow setup                 +16.9 ps        +2.9 ps
final fast hold (flow)                  +5.3 ps         +6.0 ps
utilization (target script)             55.99%          53.96%
hold buffers                            6.44%           6.13%
SLVT                                    0.41%           0.68%
insertion, skew                         267.0, 40.5 ps  259.6, 30.9 ps
======================================  ==============  ==============

``signoff run -j 3 --out build/signoff/rx_port signoff/rx_port.toml``
passed every check but the record::

    FAIL  record       16 of 18 items passed, 0 s
            fail core_area_um2: 17577, recorded as 16898 (within 338)
            fail die_area_um2: 18200, recorded as 17513 (within 350)
    SIGNOFF FAIL rx_port (not signed off): 28 passed; failed: record

The two areas are the new outline's against the record of run 13, which is
to be taken again from the clean run. The sign-off command read setup
+3.5 ps and hold +6.1 ps, and the die's 18,200 um2 met the locked goal. The
thin setup margin lies on the SRAM's write data, whose view is the kit's
typical one with the SDC's derate, so it is an estimate.

Run 19: the top's flow on run 13's timing views
-----------------------------------------------

Run 19 ran the top's stages by hand in a scratch folder, on the abstract of
run 18's clock tree database and run 13's timing views, while run 18 routed.
It judged each top fix at global route before a detailed route was started.

- Port buffers and scan trees at placement: 78 ports got a buffer and one a
  second one beside its far gates, and ``scan_en`` and ``scan_mode`` got
  their trees in the placement's repair.
- Far registers in the clock tree: clusters of 20 sinks within 30 um left 13
  registers over 60 um from their leaf, against four with the tool's own
  choice of 30 within 50 um, all lone registers at the north edge. With the
  tool's clustering the clock tree stage found one and fed it from a nearer
  leaf of like arrival.
- Holding every clock net that drives no register to M6 and M7 (the router's
  clock layer range) and keeping M3 and M5 free along every pin edge: global
  routing ended with 654 overflow after 250 passes, at the spine's south end.
- The same with a global layer adjustment of 0.15 in place of 0.25: no
  overflow after 97 passes, but detailed routing began with 8,226 violations
  against run 17's 1,074. Stopped.
- Global routing alone, to separate the causes: with the M4 to M7 clock range
  and no keep-out it finished after 33 passes. With the M6 and M7 range and
  no keep-out it had not finished after 61 passes, nor with the keep-out and
  the M4 to M7 range once it began to drop the lane clocks' rules, and both
  were stopped. With M3 and M5 kept free along the crossbar pins alone it
  ended with 5 overflow, and with M5 alone there it finished. Rerouting the
  H-tree nets on M6 and M7 in an incremental pass, with their loads
  reconnected, left their guides unchanged.
- The flow as committed: the H-tree nets' guides moved to M6 and M7 after
  global routing, and M5 alone kept free along the crossbar pins. Global
  routing finished after 49 passes, and detailed routing ended with no
  violation after 9 of its 16 passes (5,847, 1,259, 1,211, 229, 119, 63, 3,
  3, 0), where runs 14, 15 and 17 ended at their bound on the short at
  ``u_port2``'s ``xbar_valid``::

    routed slow setup -10.9 ps hold -3.0 ps
    routed fast setup 245.6 ps hold -2.6 ps
    detailed route violations 0

The H-tree's 15 nets in the routed database (``make report-taps`` section)::

    M2 1.9  M3 3.5  M4 10.0  M5 36.6  M6 109.9  M7 593.0  total 754.9 um

so 93% of the tree lies on M6 and M7, and the rest is the 31 via landings at
its buffer and partition pins. Run 17's tree lay on M5 (629.8 um) and M4
(120.5 um).

Run 20: the top on run 18's views
---------------------------------

Run 20 is the top in the project's build, ``make THREADS=8
bremen_rx-abstract`` at ``de89b35``. Its first global route, with the capture
band across the whole spine, failed with 211 overflow at x 100 to 106 um and
y 0 to 10 um::

    [ERROR GRT-0116] Global routing finished with congestion.

The flops of port 2's first PHY pins stood 12 um west of them, over port 0's
pins, and their wires crossed port 0's climb to its partition there. With the
band spanning the north pair's pins and a column on either side (nine columns
of 58 rows in place of twelve of 44), global routing of the same clock tree
database finished after two extra passes in 13 s. Run 20 was started again
from placement with that band.

Run 20's second routing, from placement with the centred band::

    route: 39 guides of htree_* nets lifted to M6-M7
    global route slow setup 10.8 ps hold 10.3 ps
    global route fast setup 251.9 ps hold -20.6 ps
    routed slow setup 10.3 ps hold -2.0 ps
    routed fast setup 262.9 ps hold -19.7 ps
    detailed route violations 0

Global routing needed two extra passes. Detailed routing ended with no
violation after 7 of its 16 passes (4,686, 680, 524, 14, 1, 1, 0), so the
short at ``u_port2``'s ``xbar_valid`` did not come back, and routed setup
landed 0.5 ps from the global-route estimate. The clock tree stage found no
register over 60 um from its leaf, and placement buffered 78 ports and built
the scan nets' trees. The H-tree's 14 nets in the routed database::

    M2 1.4  M3 2.8  M4 6.9  M5 24.6  M6 99.7  M7 591.4  total 726.7 um

which puts 95% of the tree on M6 and M7.

Run 20's first ECO round found none of its own steps to take, since
placement and the clock tree had taken them, and repaired hold to 12 ps::

    before fast setup 252.6 ps hold -11.5 ps
    before slew, capacitance and fanout violations 83
    eco: 0 port buffers, 0 buffers beside far gates of a port, 0 far registers fed from a nearer clock leaf, 0 driven by a buffer halfway, repair_design on the nets of 2 ports under case analysis
    eco: 542 cells new or resized, 1016 nets touched, every signal and clock net routed again
    eco: 0 violations after detailed routing
    after slow setup 17.7 ps hold 24.1 ps
    after fast setup 252.1 ps hold 8.5 ps
    after slew, capacitance and fanout violations 1

Of the 12 ps that the repair aimed at, 8.5 ps was left after the reroute and
its extraction, where run 17 kept 1.5 ps of 8. The one slew miss left sent
the database to a second round.

The second round repaired that miss and the hold that the first round's
extraction read under 12 ps, and routed clean again::

    eco: 67 cells new or resized, 127 nets touched, every signal and clock net routed again
    eco: 0 violations after detailed routing
    after slow setup 12.7 ps hold 27.2 ps
    after fast setup 252.2 ps hold 11.4 ps
    after slew, capacitance and fanout violations 0

The final stage wrote the GDS with the new merge and the top's abstract with
the notch cut from its obstructions (14 layers). Hold buffers are 6.50% of
the top's cell area (2,152 buffers, 219.6 of 3,381.5 um2).

Run 20 was judged with ``signoff run -j 9 --out build/signoff/bremen_rx
signoff/bremen_rx.toml`` at ``27b2c5e``::

    FAIL  clocks       14 of 16 items passed, 1165 s
            fail port_skew/func/TT/clk: 0.049269 ns (at most 0.0444), g_station[0].u_south.g_lane[0].word[1]_reg/CLK at 0.4021, mean 0.3528; 64 of 2169 port registers over
            fail port_skew/func/FF/clk: 0.056022 ns (at most 0.0444), g_station[0].u_south.g_lane[0].word[1]_reg/CLK at 0.3502, mean 0.2942; 64 of 2169 port registers over
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL bremen_rx (not signed off): 27 passed; failed: clocks, levels, record

Setup was +12.8 ps and hold +11.4 ps, the clock slew 39.2 ps, the drop
2.03% on VDD and 1.82% on VSS, and power 237.5 mW. ``levels`` fails because
the partition's report fails its record, and ``record`` on the new areas.

The port skew miss is the 64 capture flops of station 0's lane 0. The tool
takes the 20 clock gates as macro sinks and clusters them in groups of four
up to 397 um across, and the gate of that lane, at (95.8, 9.7) um, hangs on a
leaf at y 378.8 um through three repeaters 370 um long. The far-register step
does not see it, because the gate's driver is a repeater, not a leaf. A macro
clustering diameter of 50 um gave that gate a local leaf at the clock tree
stage, but the leaf was then fed from the north through the same chain, and
the spine's mean arrival moved 25 ps past its target (535.4 against 510.0
ps), which the delay chain cannot take back. That change was not kept. The
fix is open: the south gates want a branch of their own from the root.

The project's own checks on run 20 at ``27b2c5e``:

=========================  ============================  ==============
check                      figure                        verdict
=========================  ============================  ==============
floorplan (top)            15 of 15                      pass
flat, func                 setup +4.5 ps, hold +6.0 ps   pass
flat, shift                setup +1,707.7 ps, hold       pass
                           +8.2 ps
scan shift                 ten chains, 1,990 bits as     pass
                           sent
four-state reset           RTL and netlist               pass
insertion, skew            515.7 ps, 94.8 ps             pass
taps                       8.6 ps                        pass
SLVT, hold buffers         2.75%, 6.50%                  pass
IR sum                     2.376% (VDD)                  pass
=========================  ============================  ==============

Clock gates fed again (trial on run 20's placement)
---------------------------------------------------

The clock tree stage of ``0960704`` adds a step after the late and early
leaves: a clock gate whose registers' mean arrival lies more than 15 ps from
the spine's mean at the slow or the fast corner is fed again. A late gate is
fed from the free tree's buffer within 60 um whose arrival brings its
registers nearest the mean without leaving them late; an early one then gets
one BUFx4 beside it a round while each brings it nearer at the slow corner.

It was run on run 20's placed database (``flow/cts.tcl`` then
``flow/route.tcl``, 4 and 5 threads, in a scratch folder), and the figures
below come from the flow's reports and from the project's arrival script on
the databases (estimated parasitics at the tree stage, the route stage's SPEF
after routing). Offsets are the mean of a gate's registers less the spine's
mean, in ps::

    clock gates off the mean by more than 15 ps 9, 1 fed again, 8 delay buffers
    clock gate g_station\[0\].u_south.g_lane\[0\].u_gate fed from clkbuf_leaf_2_clk (was wire19957)

=====================================  ================  ================  ================
gate                                   run 20, routed    trial, tree       trial, routed
                                       slow / fast       slow / fast       slow / fast
=====================================  ================  ================  ================
station 0 lane 0 (was on a repeater    +35.3 / +54.2     +13.9 / -2.2      +5.1 / -5.2
144 um north)
the eight early lane gates (range)     -28.2 to -24.8 /  -6.2 to -1.5 /    -8.2 to -5.5 /
                                       -25.5 to -23.7    -13.9 to -10.7    -12.6 to -10.4
every lane and stage gate (range)      -28.2 to +35.3 /  n/a               -11.7 to +17.0 /
                                       -25.5 to +54.2                      -12.6 to +18.1
=====================================  ================  ================  ================

At the tree stage the flops' skew fell from 81.1 to 70.9 ps (slow) and from
65.1 to 56.1 ps (fast); the latest flops are still the reset synchronisers on
one leaf (+47.8 ps slow), as in run 20, which no nearer buffer can bring
closer. Global routing had no overflow, setup +18.5 ps and hold +0.16 ps
before any repair (run 20: +10.8 ps and -20.6 ps). Detailed routing ended
with 0 violations after 7 of 16 passes, at setup +14.5 ps and hold -7.7 ps
(slow) and -9.3 ps (fast), which the ECO stage repairs (run 20: +10.3,
-2.0 and -19.7 ps). The sign-off command was not run on the trial; the fix
went into run 21.
