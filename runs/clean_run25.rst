Run 25: the release 1.2 candidate
=================================

Run 25 built the fixes of release 1.2 in one piece: ``make THREADS=14`` in a
fresh clone, with ``build/`` a link to an empty folder. The partition's stages
ran first (``make rx_port-final rx_port-abstract`` at ``dcaabbd``), and the
whole ``make signoff`` followed at ``d4ae148``, whose changes after
``dcaabbd`` touch only the top's clock tree stage, the own checks and the
documents, so the partition's content stamps held and none of its stages ran
again. Against run 24 it carries these changes, each at the cause that run
24's paths showed.

Crossbar control
----------------

Run 24's worst control path ran from ``u_port1/sts_cancel_reg`` through a
40 ps delay cell ahead of the ``xbar_cancel`` driver, four repeaters over the
spine and seven gates of the credit counter's adder into
``credit_count[39]_reg`` (+31.0 ps flat, the top's share 644.8 of 645 ps). The
adder took the partition pins' debit and restore at its inputs. The counters
now form the base count and its two neighbours from their own registers, and
debit and restore only select among them (``credit_select``), which synthesis
maps apart so that ABC keeps the select at the flops. At the clock tree stage
of a top trial on run 24's views, the worst path into the counters rose from
+91.5 to +176.3 ps.

The control outputs' hold moved to the top's side. Their hold-critical branch
at the top is the north station's beat register, one register and a wire,
while the setup-critical one is the counter, so hold delay at the top costs
the counter path nothing. The group's minimum went from -26 to -8 ps, the
partition no longer puts a delay cell ahead of those drivers, and the top
repairs the short branch against the budget view.

Partition setup
---------------

Run 24's partition closed at +3.7 ps on SRAM 0's write data: the selects of
the write-data multiplexers were decoded after ``hold_index`` and fanned out
to 256 multiplexers each (130 ps from the register to the fan-out tree). The
selects now have registers of their own, loaded on every edge with what the
decode will read, so the fan-out tree starts at a flop.

Budgets and the allowance
-------------------------

The allowance for cross-level variation was measured on every pin of the
four copies of run 24 (``runs/allowance_run24.txt``) and set to the need plus
a few picoseconds: 30 ps of setup on an input, 27 on an output, 21 ps of hold
on an output and none on an input. The budget view's arcs are now set from
each group's budget and the partition's mean clock arrival, and the output
hold step repairs to 12 ps, again in the ECO below 10 ps, with a setup guard
of 2.0 times the cell's fast delay. Crossbar data setup went from 560 to 550
ps, status from 571 to 560, scan in from 578 to 585.

Scan ports and chains
---------------------

The top's scan ports moved to the south end of the west window, nearest the
partitions, each chain ends at its flop nearest its ``scan_out`` pin, and the
buffer there is a BUFx4f, where a BUFx2 took 106 ps into the top's 24 fF.

Spare cells and the clock tree
------------------------------

Both levels carry spare cells (physical plan, Spare cells). The top's clock
tree stage hangs its spare flops on the register tree once it stands, and
gives any register more than 30 ps before the spine's mean a delay buffer of
its own: in a trial the tool had hung a leaf of reset flops and three south
station flops on the clock gates' tree, 69 and 53 ps early, and the slow
skew at the clock tree stage was 116.4 ps (71.0 ps with the step).

Extraction
----------

Every extraction now sets the kit's via resistances on the cut layers first.
The technology LEF gives none, and run 24's final SPEF, which the views and
the hand-off carry, read up to 0.56 ps off sign-off's own extraction.

What the run gave
-----------------

=====================  ==========================================  =========
step                   what ran                                    time
=====================  ==========================================  =========
partition stages       synthesis to final views, 14 threads        53 min
top stages             synthesis to final views, 14 threads        62 min
sign-off               ``signoff run -j 14`` at each level         40 min
own checks             floorplan, targets, flat timing, flat       16 min
                       budgets, spares, scan, reset
=====================  ==========================================  =========

Stage times in seconds (``reports/runtime.txt`` of each level)::

    rx_port    synth 14, floorplan 10, pdn 20, global 43, place 37, cts 56, route 1354,
               eco 1415, eco2 36, eco3 32, final 109, abstract 23 + 25 + 23
    bremen_rx  synth 11, floorplan 1, pdn 158, global 421, cts 94, route 1174,
               eco 1312, eco2 36, eco3 34, final 312, abstract 45 + 32 + 37

The reports read::

    rx_port  cts: 462 delay cells ahead of output drivers, hold buffers 6.05% of cell area
    rx_port  routed slow setup -5.6 ps (select_low_reg to SRAM 0's wd_in[241]), fast hold 2.1 ps
    rx_port  eco: 173 delay cells ahead of output drivers, after slow setup 5.6 ps, fast hold 5.6 ps
    rx_port  abstract: budget view, 294 outputs, mean 139.4 ps, 0 outputs earlier than their hold budget
    top      cts: slow skew 82.0 ps at the clock tree stage, 23 spare flops, 6 through a buffer halfway
    top      routed slow setup 21.1 ps, fast hold -31.7 ps (scan hops in the north band)
    top      after eco slow setup 32.6 ps, fast hold 7.3 ps; eco2 and eco3: nothing to repair
    top      hold buffers 2,301, 7.20% of the cell area; rx_port 2,399, 6.91%

Sign-off
--------

Run 25 is not signed off. The partition failed one check and the top four::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 65.778 ps (at most 60), spare_12_flop/CLK; 2 of 3880 pins over
    SIGNOFF FAIL rx_port (not signed off): 27 passed; failed: clocks
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/FF/clk: 0.04738 ns (at most 0.0444), xbar3_data[217]_reg/CLK at 0.3511, mean 0.3037
    FAIL  record       17 of 19 items passed
    SIGNOFF FAIL bremen_rx (not signed off): 25 passed; failed: clocks, electrical, levels, record

- **Spare flop clock slew.** The partition's tree gave three spare flops in the
  column beside the SRAM keep-out a leaf of their own, spread over 44 um, and
  the farthest pin reached 65.8 ps of slew at the typical corner (77.8 ps at
  the slow one). The estimate at the clock tree stage was under 41 ps. Two
  fixes were tried on a partition built to routing from the same commit, and
  neither served, so neither is kept:

  - every spare flop on a leaf of its own moved to the nearest register leaf
    after the tree: 74.9 ps at the slow corner on the same pin after routing,
    and 69.6 ps on ``u_buffer.select_last_reg``, which shared the leaf;
  - clusters held to 20 um of diameter: 78.0 ps on the same pin, and the
    clock tree stage's skew rose from 46.5 to 63.4 ps.

  Every spare pin over 65 ps at the slow corner lies in the grid's column at
  x 47.6 um, the logic region's edge beside the SRAM keep-out, so the cause
  lies in that column's routing, which is not examined yet.
- **scan_in[9].** With the scan ports at the south end of the west window,
  the top's last chain began at ``access_address[0]_reg`` without a repeater
  between, and the top's port buffers were given only to ports that meet a
  logic gate. The top now buffers a port that meets a register too.
- **Port skew at the fast corner.** The beat registers of station 3's north
  gate arrived 47.4 ps after the port registers' mean (limit 44.4 ps), 256 of
  2,170 port registers. Run 24 kept 33.4 ps. The gate hangs on a leaf of the
  gates' tree (``clkbuf_leaf_0_clk``) through two long-wire repeaters that the
  tool added after balancing (60.3 and 53.6 ps at the fast corner, and 49.5 ps
  more into the gate), so its clock pin arrives at 283.4 ps against 217.1 to
  242.8 ps at the other three north gates. The tree stage's gate check found
  its registers 20.8 ps late at the fast corner (2.9 ps at the slow one) on
  the placement estimate, and no buffer of the free tree within reach that
  brought them nearer, so it left the gate as it was; station 0's north gate
  stayed 18 to 26 ps late the same way. Not fixed. The next build needs a
  nearer feed for such a gate, ahead of the tool's long-wire repeaters.
- **Record.** The top's figures moved from release 1.1's record, as any
  changed build's do. The partition's figures were recorded from this build
  during the top's stages and passed.

The own checks failed two figures:

- **Cluster skew 101.2 ps** at the slow corner against 100 ps: the spine's
  flops arrived at 438.4 to 539.6 ps. The earliest are station 1's lane 0
  registers behind their gate and the two latest are spare flops fed through
  a buffer halfway, which the tree stage allowed 40 ps and which took up to
  95 ps. Without them the spread is 92.3 ps. The next build allows 80 ps, which
  landed the spare flops on the early side in a trial at the clock tree stage.
- **Flat hold at the fast corner -0.7 ps**, on the top's input
  ``xbar2_credit[2]`` into ``g_station[2].u_north.g_vc[2].u_counter.credit_return_reg``.
  The top alone signs off hold at +9.7 ps. Not fixed.

Every other own check passed: utilization 54.48%, channels 8.64 um, SLVT
0.64% and 0.31%, hold buffers 6.91% and 7.20%, the partition's insertion and
skew 265.8 and 61.1 ps, cluster insertion 539.6 ps, taps 8.5 ps, IR 2.445%,
flat func setup +8.5 ps (slow), flat shift +1,716.9 and +6.8 ps, flat budgets
least margin +10.4 ps (slow) and +11.4 ps (fast), the partition's insertion
within 0.1, 1.7 and 2.2 ps of flat timing, spares, scan shift and four-state
reset.

Sign-off figures: the partition's setup +5.6 ps (slow, func), hold +5.6 ps
(fast, func) and +2.7 ps (fast, shift), the top's setup +32.6 ps and hold
+9.7 ps, power 55.4 and 239.0 mW, static drop 0.39% and 2.06%.

Budgets
-------

The margins of each group on both sides, in ps, from ``make
check-budgets-flat`` (``runs/flat_budgets_run25.txt``) and the partition alone
(``runs/partition_groups_run25.txt``), setup at the slow corner and hold at
the fast one, printed by ``scripts/reports/budget_table.py``:

====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
group                 dir   top      budget   top      part.    top      budget   top      part.
                            setup    max      margin   margin   hold     min      margin   margin
                            (slow)            (worst)  (worst)  (fast)            (worst)  (worst)
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======
PHY                   in    459.8    516      56.2     55.9     11.4     0        10.4     9.5
crossbar control      out   587.5    610      22.5     72.5     12.2     -8       20.2     12.1
crossbar data         out   495.6    550      54.4     13.2     -12.5    -32      19.5     11.7
credit count          in    482.1    556      73.9     84.0     70.2     20       50.2     41.5
ACK, NAK, credits     out   567.4    603      35.6     38.8     22.7     -18      40.7     13.0
configuration         in    576.3    600      23.7     42.3     114.4    0        114.4    25.2
status                out   442.0    560      118.0    38.6     -8.6     -33      24.4     13.6
reset                 in    306.0    484      178.0    216.5    104.7    20       84.7     22.6
scan in               in    493.0    585      92.0     34.4     50.2     26       24.2     47.5
scan out              out   549.1    586      36.9     53.7     99.2     38       61.2     49.1
====================  ====  =======  =======  =======  =======  =======  =======  =======  =======

Against run 24 every group's setup margin holds or rises on the top's side,
the crossbar control group's most (0.2 to 22.5 ps), and every group keeps 20
ps of setup a side but crossbar data on the partition's (13.2 ps, 13.6 in run
24). Every hold margin is 10 ps or more but PHY on the partition's side
(9.5 ps, its repair margin of 7 ps). The crossbar control path of run 24 now
closes at +120.5 ps in flat timing (launch 502.3 ps, capture 424.0 ps, the
partition's part 125.7 ps and the top's 525.0 ps), against +31.0 ps (494.5,
455.4, 162.2 and 604.3).

The allowance measured again on this build (``runs/allowance_run25.txt``)
needs at most 18.4 ps of output hold at the fast corner, against 21 ps, and at
most 24.0 ps of output and 28.6 ps of input setup at the slow corner (scan in
32.2 ps, as before from the top's slow edges at u_port0's pin).

Hand-off SDCs
-------------

``make handoff-collect`` on this build wrote the resolved SDCs and passed its
check: every func figure of both levels at the slow, typical and fast corners
equals sign-off's to the last digit printed (1 fs), now that the final SPEF carries the via
resistance. Shift slack on the kit's views reads up to 12.2 ps above
sign-off's (the top's slow hold), and is printed without a verdict.

Before and after
----------------

=========================================  =====================  =====================
figure                                     run 24 (release 1.1)   run 25
=========================================  =====================  =====================
rx_port setup, hold (sign-off)             +3.7, +5.9 ps          +5.6, +2.7 ps (shift)
top setup, hold (sign-off)                 +37.9, +11.5 ps        +32.6, +9.7 ps
flat func setup (slow), hold (fast)        +5.4, +6.1 ps          +8.5, -0.7 ps
flat shift hold (fast)                     +7.0 ps                +6.8 ps
flat budgets, least margin slow / fast     +0.2 / +10.6 ps        +10.4 / +11.4 ps
crossbar control path, flat                +31.0 ps               +120.5 ps
rx_port insertion, skew                    251.0, 46.1 ps         265.8, 61.1 ps
cluster insertion, skew                    505.3, 71.7 ps         539.6, 101.2 ps
tap spread                                 4.3 ps                 8.5 ps
port skew at the top (sign-off)            33.4 ps (slow)         47.4 ps (fast)
hold buffers, rx_port / top                6.69 / 7.41%           6.91 / 7.20%
spare cells, rx_port / top                 none                   351 in 27 groups, 35.8 um2
                                                                  (1.09%) / 299 in 23, 30.5 um2
                                                                  (0.94%)
cell area, rx_port / top                   3,250 / 3,164.9 um2    3,288.5 / 3,262.3 um2
synthesized cells, rx_port / top           15,957 / 11,632        15,918 / 12,054
utilization, rx_port                       54.26%                 54.48%
IR drop, rx_port + top                     0.36 + 2.05%           0.39 + 2.06% (2.445%)
power (sign-off, typical)                  238.0 mW               239.0 mW
=========================================  =====================  =====================

What failed or went unchecked
-----------------------------

- The four sign-off items and two own-check figures above. The fixes for the
  scan port buffer, the top's far spare flops and the allowance report are in
  the flow for the next build; the partition's spare flop slew, the port skew
  at the fast corner and the flat hold on ``xbar2_credit[2]`` are not.
- The partition's own setup stays thin: +5.6 ps at the slow corner, now on
  ``select_low_reg`` to SRAM 0's write data, where the select still fans out
  to 256 multiplexers along the SRAM column, and next on the read select into
  ``xbar_data``. The aim of +20 ps is not reached.
- The partition's shift hold at the fast corner is +2.7 ps (run 24: +5.9).
- ``signoff run --record`` was taken for the partition alone in the build's
  clone, and those figures were not committed; ``runs/signoff.csv`` keeps
  release 1.1's. No ``--release`` run was made, since run 25 is not a
  release.
