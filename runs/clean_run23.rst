Run 23: the budget and insertion build
======================================

Run 23 built the release 1.1 work from a fresh clone with ``build/`` a link
to an empty folder, ``make THREADS=14 signoff``: the partition budgets split
per port group with their allowance, the partition's outputs timed at 24 fF,
and the partition insertion measured as the top sees it. It ran in two parts.
Part 1 (``535da86``) built the partition and the top with the credit
counters moved into the spine, and was stopped in the top's first ECO round,
after routing had read -86.6 ps (the crossbar trials' run record). Part 2
(``261c5fe``, the counters back in the north band) ran the same make in the
same clone, which found the partition's stages up to date by their content
stamps and built the top from global placement on. It is not a release.

Stage times in seconds::

    rx_port    synth 13, floorplan 8, pdn 17, global 78, place 40, cts 55, route 1074,
               eco 1014, eco2 1044, eco3 26, final 78, abstract 19 + 18 + 17
    bremen_rx  global 331, cts 68, route 1185, eco 1011, eco2 1419, eco3 29, final 308,
               abstract 49 + 42 + 31 (part 2)

The reports read::

    rx_port  cts: 1432 hold buffers, 4.70% of cell area (run 22: 1656, 5.44%)
    rx_port  routed slow setup -6.3 ps hold 10.3 ps, fast hold 0.4 ps
    rx_port  after eco2 slow setup 15.7 ps, fast hold -3.0 ps (xbar_first); eco3: nothing to repair
    rx_port  hold buffers 1726 area 176.16 um2 of 3202.00 um2 cell area (5.50%)
    top      slow taps 277.5 277.2 277.4 277.2, partition insertion 232.1, spine mean 511.3 ps
    top      routed slow setup 79.8 ps, fast hold -23.2 ps
    top      after eco3 slow setup 95.9 ps hold 15.5 ps, fast hold 7.7 ps
    top      hold buffers 2458 area 250.86 um2 of 3172.46 um2 cell area (7.91%)

Insertion
---------

The partition's abstract stage wrote 232.1, 174.0 and 140.3 ps at the slow,
typical and fast corners. Flat timing of both final netlists reads each
copy's mean register arrival less its clock pin's arrival as 231.6 to 231.7,
172.0 and 137.8 to 137.9 ps, so the written figures lie within 0.5, 2.0 and
2.5 ps, and the flat check passes at all three corners. In run 22 the slow
figure was 5.1 ps short (224.2 against 229.2 to 229.4 ps). The top's tree was
balanced to the new figure: the spine's mean came out 1.9 ps after its target
at the clock tree stage (run 22: 10.3 ps).

Budgets
-------

Run 22 against run 23, the worst pin of each group over the four copies, in
ps. The top's shares come from flat timing, the partition's margins from the
partition alone against its SDC, after the allowance. Setup is at the slow
corner and hold at the fast one. Run 22's columns give its shares, against
which the budgets were split:

==================  ========  ========  ========  ========  ========  ========  ========  ========
group               top       top       part.     part.     top       top       part.     part.
                    setup 22  setup 23  setup 23  budget    hold 22   hold 23   hold 23   budget
                              margin    margin    max                 margin    margin    min
==================  ========  ========  ========  ========  ========  ========  ========  ========
PHY                 445.5     91.8      58.6      516       16.4      16.3      7.4       0
crossbar control    704.9     44.1      34.4      663       -15.5     2.1       -2.5      -18
crossbar data       532.0     68.7      37.4      603       -26.6     -26.8     11.3      5
credit count        452.2     54.7      98.6      556       54.1      40.8      36.5      20
ACK, NAK, credits   513.0     63.4      81.6      603       24.0      -5.3      16.5      8
configuration       545.7     56.7      144.1     600       99.7      72.8      18.5      43
status              454.4     139.4     78.3      571       17.2      -16.7     11.0      4
reset               358.8     127.2     207.5     484       80.3      119.6     28.8      20
scan in             543.2     25.4      66.1      578       82.9      50.1      46.5      26
scan out            586.0     47.5      14.4      602       135.3     118.8     74.7      38
==================  ========  ========  ========  ========  ========  ========  ========  ========

Every setup budget holds on both sides. The crossbar control group's top share
fell from 704.9 to 618.9 ps, with the counters in the north band as before:
its worst path is now ``u_port1/sts_cancel_reg`` to ``credit_count[24]_reg``
at +90.1 ps flat (launch 495.7 ps, capture 455.7 ps, the partition's part
154.0 ps), where run 22's ``u_port0/xbar_first_reg`` to ``credit_count[9]_reg``
closed at +6.7 ps (launch 499.3, capture 449.4). The partition's output
drivers, sized for 24 fF, and the later spine are the two changes on this
path, and their shares were not separated.

Hold fails against the budgets at the fast corner on four groups. The top's
share is what its repair leaves against the partition's actual output times
(crossbar data, status, ACK), and the partition's hold repair stopped 2.8 ps
short on ``xbar_first``.

Sign-off and own checks
-----------------------

The make's sign-off of ``rx_port`` failed three checks:

- slack: output hold at the fast corner, -2.5 ps on ``xbar_first`` (5 of 294
  endpoints), and hold in the shift mode at every corner, -24.5 ps from
  ``cfg_ack_timer[2]`` (43 endpoints). The flow repairs the functional mode
  only, where the configuration group's minimum input delay is now 43 ps,
  while the shift SDC keeps 0, so its inputs most likely got no hold delay.
- electrical: the same 43 configuration inputs meet logic with no buffer
  between. In run 22 they passed, most likely through the hold buffers that
  they then had.
- record: the figures differ from run 22's record, as expected of a new
  build.

Flat timing (func, fast) misses hold by 0.4 ps on ``u_port3/xbar_data[229]``
to ``xbar3_data[229]_reg`` (run 22: +13.5 ps on the same kind of path).

The make's sign-off of ``bremen_rx`` passed every check but two: levels,
because the partition's run failed, and record, whose cell area (3,172.5
against 3,389.4 um2) and setup slack (+97.1 against +15.0 ps) moved with the
build. The project's own checks passed but two: flat timing (func, fast hold
-0.4 ps) and the flat budget check at the fast corner (least margin
-26.8 ps). The make ended with status 2 after 119 minutes for part 2.

=========================================  =====================  =====================
figure                                     run 22 (release 1.0)   run 23
=========================================  =====================  =====================
rx_port setup, hold (sign-off)             +3.5, +6.1 ps          +14.5, -24.5 ps (shift)
rx_port output hold, func fast             passed                 -2.5 ps (``xbar_first``)
top setup, hold (sign-off)                 +15.0, +11.7 ps        +97.1, +7.8 ps
flat func setup (slow), hold (fast)        +5.2, +6.0 ps          +24.7, -0.4 ps
flat shift setup, hold                     +1,709.1, +8.2 ps      +1,724.3, +7.9 ps
insertion written, slow / typ / fast       224.2 / 167.7 / 135.4  232.1 / 174.0 / 140.3
insertion in context, slow / typ / fast    229.2 / 170.5 / 136.9  231.6 / 172.0 / 137.8
tap spread                                 9.2 ps                 7.1 ps
cluster insertion, skew                    514.8, 81.4 ps         508.3, 71.8 ps
rx_port insertion, skew                    259.6, 30.9 ps         252.3, 46.8 ps
port skew at the top (sign-off)            37.7 ps of 44.4        35.5 ps of 44.4
IR drop, rx_port + top                     0.34 + 2.03%           0.42 + 2.05% (sum 2.46%)
power (sign-off, typical)                  237.5 mW               237.8 mW
hold buffers, rx_port / top                6.13 / 6.76%           5.50 / 7.91%
utilization, SLVT rx_port / top            53.96%, 0.68 / 2.74%   53.99%, 0.46 / 0.37%
=========================================  =====================  =====================

The partition's own setup margin grew from +3.5 to +14.5 ps (the write data
of SRAM 0 before), and the top's from +15.0 to +97.1 ps, where run 22's worst
path was the crossbar counters'. The partition's skew rose from 30.9 to
46.8 ps, which was not examined.

What was not run: ``signoff run --record`` and ``--release``, and ``make
handoff-collect``, since the build is not a release.
