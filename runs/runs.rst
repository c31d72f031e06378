Runs
====

Every run that decided something, with its figures. Slack is at the slow
corner for setup and the fast corner for hold, with 5% derates and the SDC's
uncertainty, in ps, as the flow's own reports give it (not the sign-off
command's). Before the clock tree, clocks are ideal. Area is standard
cells without taps or SRAMs, in um2 (runs 4 and 8 count their taps). Figures that rest on the SRAMs' abstract
views are estimates.

===  ========================  ========  ===========  =========  ===  ========  ========  ===  =======
#    run                       commit    stage        WNS        TNS  hold      overflow  DRC  area
===  ========================  ========  ===========  =========  ===  ========  ========  ===  =======
1    rx_port, depth 6          9c510ac   placement    +157.2     0    -9.9      n/a       n/a  2,444
2    rx_port, depth 8          3099950   placement    +162.1     0    -9.9      n/a       n/a  2,763
3    rx_port, depth 6 (run 1)  9c510ac   clock tree   +109.6     0    +4.9      n/a       n/a  n/a
4    bremen_rx, stand-in       193d800   placement    +141.4     0    +13.8     n/a       n/a  2,950
     partition views
5    rx_port, depth 8          408ba10   placement    +155.3     0    -9.9      n/a       n/a  2,770
6    rx_port, depth 8          0b37bd3   clock tree   +109.0     0    +5.0      n/a       n/a  n/a
7    rx_port, depth 8          0b37bd3   route, fill  +14.0      0    0.0       0         0    3,112
8    bremen_rx, views of       0b37bd3   placement    +151.1     0    +17.9     n/a       n/a  3,126
     run 7
9    rx_port, depth 8          2787707   route        +7.2       0    +4.5      0         0    n/a
9    rx_port, depth 8          2787707   ECO, fill    +19.6      0    -0.6      0         0    3,161
10   bremen_rx, views of       7a2980b   clock tree   +103.7     0    +8.0      n/a       n/a  3,333
     run 9
10   bremen_rx                 7a2980b   global       +82.7      0    -13.3     0         n/a  n/a
                                         route
11   rx_port, depth 8          93a96af   route        +19.4      0    +1.8      0         0    n/a
11   rx_port, depth 8          6d47515   ECO (two     +19.5      0    +6.6      0         0    3,180
                                         rounds)
12   bremen_rx, views of       93a96af   route        +46.8      0    -9.0      0         0    n/a
     run 9
12   bremen_rx, views of       9fd479f   ECO (first   +44.0      0    +6.6      0         1    3,382
     run 11                              round),
                                         final
13   rx_port, depth 8          042ec54   route        -39.2      n/a  +13.6     0         0    n/a
13   rx_port, depth 8          042ec54   ECO (two     +16.9      0    +5.3      0         0    3,183
                                         rounds)
14   bremen_rx, views of       042ec54   route        n/a        n/a  n/a       0         1    n/a
     run 11                              (stopped)
15   bremen_rx, views of       a6ff80e   global       n/a        n/a  n/a       276       n/a  n/a
     run 13, cell spacing                route
15   bremen_rx, views of       737c524   route        +16.5      n/a  -10.4     0         2    n/a
     run 13
15   bremen_rx, views of       d15bdc6   ECO (two     +19.6      0    +6.4      0         0    3,381
     run 13                              rounds),
                                         final
16   bremen_rx, run 15 with    8c5d7c6   ECO (second  +21.7      0    +5.7      0         2    3,387
     the top's ECO steps                 round),
     (scratch)                           final
17   bremen_rx, views of       82f914d   route        +16.5      n/a  -10.4     0         2    n/a
     run 13
17   bremen_rx, views of       a3897de   ECO (first   +23.9      0    +1.5      0         0    3,387
     run 13, the top's ECO               round;
     steps                               second
                                         passed
                                         through),
                                         final
18   rx_port at 91.584 um,     de89b35   route        -25.6      n/a  +2.3      0         0    n/a
     estimate correction
18   rx_port at 91.584 um      de89b35   ECO (two     +2.9       0    +6.0      0         0    3,197
                                         rounds),
                                         final
19   bremen_rx, scratch, on    scratch   global       n/a        n/a  n/a       654       n/a  n/a
     run 13's views, clocks              route
     on M6 and M7                        (failed)
19   bremen_rx, scratch,       scratch   route (9     -10.9      n/a  -3.0      0         0    n/a
     H-tree guides lifted                of 16
                                         passes)
20   bremen_rx on run 18's     de89b35   global       n/a        n/a  n/a       211       n/a  n/a
     views, band across the              route
     spine                               (failed)
20   bremen_rx on run 18's     de89b35   route        +10.3      n/a  -19.7     0         0    n/a
     views, band centred
20   bremen_rx on run 18's     de89b35   ECO (two     +12.7      0    +11.4     0         0    3,382
     views                               rounds),
                                         final
21   rx_port, clean run        0960704   route        -25.6      n/a  +2.3      0         0    n/a
21   rx_port, clean run        0960704   ECO (two     +2.9       0    +6.0      0         0    3,197
                                         rounds),
                                         final
21   bremen_rx, clean run,     0960704   clock tree   +63.1      0    +8.0      n/a       n/a  n/a
     clock gates fed again
21   bremen_rx, clean run      0960704   route        +14.5      n/a  -9.3      0         0    n/a
21   bremen_rx, clean run      0960704   ECO (two     +14.8      0    +11.9     0         0    n/a
                                         rounds)
21   bremen_rx, clean run,     cb79d01   spot ECO,    +14.9      0    +11.7     0         0    3,389
     part 2                              final
22   rx_port, clean run        3a16ba5   route        -25.6      n/a  +2.3      0         0    n/a
22   rx_port, clean run        3a16ba5   ECO (three   +2.9       0    +6.0      0         0    3,197
                                         rounds),
                                         final
22   bremen_rx, clean run      3a16ba5   route        +14.5      n/a  -9.3      0         0    n/a
22   bremen_rx, clean run      3a16ba5   ECO (three   +14.9      0    +11.7     0         0    3,389
                                         rounds),
                                         final
T24  bremen_rx, counters in    535da86   clock tree   +34.2      0    +7.5      n/a       n/a  n/a
     the spine (trial 24)
23   rx_port, budgets per      535da86   route        -6.3       n/a  +0.4      0         0    n/a
     group, 24 fF
23   rx_port, budgets per      535da86   ECO (three   +15.7      0    -3.0      0         0    3,202
     group, 24 fF                        rounds),
                                         final
23   bremen_rx, counters in    535da86   route        -86.6      n/a  -15.1     0         0    n/a
     the spine (stopped)
23   bremen_rx, part 2         261c5fe   route        +79.8      n/a  -23.2     0         0    n/a
23   bremen_rx, part 2         261c5fe   ECO (three   +95.9      0    +7.7      0         0    3,172
                                         rounds),
                                         final
24   rx_port, budget split     ad1ba0d   route        -1.1       n/a  +0.5      0         0    n/a
     from run 23
24   rx_port, release 1.1      ad1ba0d   ECO (three   +3.1       0    +5.9      0         0    3,250
                                         rounds),
                                         final
24   bremen_rx, budget view    ad1ba0d   route        +29.2      n/a  -19.8     0         0    n/a
24   bremen_rx, release 1.1    ad1ba0d   ECO (three   +37.8      0    +11.5     0         0    3,165
                                         rounds),
                                         final
S24  rx_port, spare cells      6c28a8d   clock tree   +16.2      0    +6.8      n/a       n/a  3,205
     (trial)
S24  bremen_rx, spare cells    6c28a8d   clock tree   +100.7     0    +8.0      n/a       n/a  3,171
     (trial)
T25  rx_port, registered       6b2e054   clock tree   +11.5      0    +7.0      n/a       n/a  n/a
     write selects (trial)
T25  rx_port, registered       6b2e054   route        -0.8       n/a  +2.7      0         0    n/a
     write selects (trial)
T25  bremen_rx, counters'      917887b   clock tree   +84.9      0    +7.9      n/a       n/a  n/a
     select, run 24's views
     (trial)
T25  bremen_rx, spares,        b166288   clock tree   +75.5      0    +7.8      n/a       n/a  n/a
     early registers, run
     24's views (trial)
25   rx_port, release 1.2      dcaabbd   route        -5.6       n/a  +2.1      0         0    n/a
     candidate
25   rx_port, release 1.2      dcaabbd   ECO (one     +5.6       0    +5.6      0         0    3,289
     candidate                           round),
                                         final
25   bremen_rx, release 1.2    d4ae148   route        +21.1      n/a  -31.7     0         0    n/a
     candidate
25   bremen_rx, release 1.2    d4ae148   ECO (one     +32.6      0    +7.3      0         0    3,262
     candidate                           round),
                                         final
T25  rx_port, spare flops      af5034c   route        -15.9      n/a  +0.4      0         0    n/a
     moved to register
     leaves (trial)
T25  rx_port, clusters of      working   route        -10.7      n/a  +2.5      0         0    n/a
     20 um (trial)             copy
T26  bremen_rx, repeaters      working   clock tree   +56.0      0    +5.6      n/a       n/a  n/a
     every 60 um on long       copy
     clock wires, run 25's
     placement (trial)
T26  bremen_rx, long clock     working   clock tree   +69.7      0    +7.8      n/a       n/a  n/a
     wires named for M6 and    copy
     M7, run 25's placement
     (trial)
T26  bremen_rx, gates behind   working   clock tree   +78.2      0    +7.0      n/a       n/a  n/a
     repeaters fed from the    copy
     nearest buffer without
     registers (trial)
T26  bremen_rx, gates behind   45a5530   clock tree   +77.8      0    +7.8      n/a       n/a  n/a
     repeaters fed from a
     gate's buffer (trial)
T26  bremen_rx, lane gates     working   clock tree   +32.5      0    +7.0      n/a       n/a  n/a
     aimed 20 ps before the    copy
     mean, run 26's
     placement (trial)
T26  bremen_rx, lane gates     working   clock tree   +56.0      0    +7.1      n/a       n/a  n/a
     aimed early, feed on      copy
     its output arrival
     within 15 ps (trial)
T26  bremen_rx, lane gates     working   clock tree   +56.0      0    +8.0      n/a       n/a  n/a
     aimed early, any feed     copy
     10 ps nearer (trial)
26   rx_port, spare flop       1577bb8   route        +2.6       n/a  -0.9      0         0    n/a
     feeds
26   rx_port, spare flop       1577bb8   ECO (two     +5.7       0    +2.5      0         0    3,295
     feeds                               rounds),
                                         final
26   bremen_rx, fifth try      3553d37   clock tree   +56.0      0    +7.1      n/a       n/a  n/a
26   bremen_rx, fifth try      3553d37   route        +20.7      n/a  -17.4     0         0    n/a
26   bremen_rx, fifth try,     3553d37   ECO (first   +24.9      0    -19.4     0         0    n/a
     credit inputs held                  round)
     30.4 ps early
26   bremen_rx, fifth try,     3553d37   ECO (second  +29.2      0    -19.6     0         2    n/a
     credit inputs held                  round),
     30.4 ps early                       stopped
T27  bremen_rx, lane gates     working   clock tree   +56.0      0    +7.8      n/a       n/a  n/a
     of each station on a      copy
     buffer, feed by trial,
     run 26's placement
     (trial)
T27  bremen_rx, lane root,     working   clock tree   +56.0      0    +8.0      n/a       n/a  n/a
     aim 12 ps early (trial)   copy
T27  bremen_rx, lane root,     12521f8   clock tree   +56.0      0    +7.8      n/a       n/a  n/a
     aim 16 ps early (trial)
T27  bremen_rx, north gates    working   clock tree   +56.6      0    +7.9      n/a       n/a  n/a
     on a root fed from the    copy
     free tree (trial)
T27  bremen_rx, north root     working   clock tree   +56.0      0    +7.9      n/a       n/a  n/a
     on an H-tree branch,      copy
     each group tuned twice
     (trial)
T27  bremen_rx, the branch's   5283571   clock tree   +56.0      0    +7.8      n/a       n/a  n/a
     last repeater as the
     north root (trial)
T27  bremen_rx, lanes held     52f0bf6   clock tree   +56.0      0    +8.1      n/a       n/a  n/a
     within 20 ps at the
     slow corner (trial)
T27  rx_port, read_select on   working   clock tree   +19.1      0    +7.0      n/a       n/a  n/a
     a buffer of its own       copy
     (trial)
T27  rx_port, read_select      c9d0af8   clock tree   +19.1      0    +7.0      n/a       n/a  n/a
     one stage up (trial)
27   bremen_rx, first try on   bd7f866   route        +24.3      n/a  -40.9     0         0    n/a
     run 26's partition,
     stopped in the ECO
27   rx_port, first whole      c9d0af8   route        -21.6      n/a  +1.9      0         0    n/a
     build
27   rx_port, first whole      c9d0af8   ECO (two     -0.9       n/a  +1.5      0         0    3,293
     build                               rounds),
                                         final
27   bremen_rx, first whole    5283571   route        +54.5      n/a  -30.8     0         0    n/a
     build, stopped in the
     ECO
27   bremen_rx, lanes within   52f0bf6   clock tree   +56.0      0    +8.1      n/a       n/a  n/a
     20 ps, run 26's
     partition
27   bremen_rx, lanes within   52f0bf6   route        +26.2      n/a  -28.5     0         0    n/a
     20 ps
27   bremen_rx, lanes within   52f0bf6   ECO (first   +26.7      0    +1.5      0         102  n/a
     20 ps                               round)
27   bremen_rx, lanes within   52f0bf6   ECO (second  +25.5      0    +11.2     0         7    3,289
     20 ps                               round),
                                         final
T28  bremen_rx, no leaf fed    working   clock tree   +56.0      0    +6.8      n/a       n/a  n/a
     from a leaf, run 26's
     placement
28   bremen_rx, no leaf fed    97da72d   clock tree   +56.0      0    +6.8      n/a       n/a  n/a
     from a leaf, run 26's
     partition
28   bremen_rx, no leaf fed    97da72d   route        +31.3      n/a  -39.1     0         0    n/a
     from a leaf
28   bremen_rx, port           475f277   ECO (first   +35.8      0    +3.2      0         0    n/a
     registers, target 24                round)
28   bremen_rx, port           f7011c7   ECO (first   +29.1      0    +3.2      0         0    n/a
     registers, target 28                round)
28   bremen_rx, port           f7011c7   ECO (second  +29.2      0    +8.1      0         0    3,271
     registers, target 28                round),
                                         final
29   rx_port, verdict-cycle    b8f9495   clock tree   +18.8      0    +7.0      n/a       n/a  n/a
     mend, from synthesis
29   rx_port                   b8f9495   route        -3.3       n/a  +3.0      0         0    n/a
29   rx_port                   b8f9495   ECO (first   -0.1       n/a  +6.0      0         0    n/a
                                         round)
29   rx_port                   b8f9495   ECO (second  +5.6       0    +5.8      0         0    3,303
                                         round),
                                         final
29   bremen_rx, views of the   b8f9495   clock tree   +55.0      0    +8.0      n/a       n/a  n/a
     mended partition
29   bremen_rx                 b8f9495   route        +42.2      n/a  -30.7     0         0    n/a
29   bremen_rx, 24 port        b8f9495   ECO (first   +31.7      n/a  +2.4      0         0    n/a
     registers left late                 round)
30   bremen_rx, register tree  5bc008e   ECO (first   +38.5      n/a  +4.8      0         0    n/a
     fed up the chain                    round)
30   bremen_rx                 5bc008e   ECO (second  +46.5      n/a  +6.3      0         0    3,279
                                         round),
                                         final
31   bremen_rx, late clock     cb53c99   ECO (first   +42.3      n/a  +6.3      0         0    n/a
     gates, bounded feed                 round)
31   bremen_rx                 cb53c99   ECO (second  +41.1      n/a  +11.5     0         0    3,263
                                         round),
                                         final
32   bremen_rx, capture        c561f72   ECO (first   +40.4      n/a  +5.4      0         0    n/a
     registers on later                  round)
     leaves
32   bremen_rx                 c561f72   ECO (second  +38.4      n/a  +11.0     0         0    3,264
                                         round),
                                         final
===  ========================  ========  ===========  =========  ===  ========  ========  ===  =======

Records: the first placement and the outline (``rx_port_first_place.rst``), the
buffer depth (``cell_count.rst``), the top's trial placement
(``bremen_rx_trial_place.rst``), the bench bring-up (``bench_bringup.rst``),
the model runs (``model_checking.rst``), the partition's first whole sign-off
run (``rx_port_signoff.rst``) and the top's first pass to GDS
(``bremen_rx_route.rst``, runs 10 and 12), the partition's pins, grid,
port buffers and second ECO round (``rx_port_eco.rst``, run 11), and the
partition's gap rows and the top's rebuilds (``gap_rows.rst``, runs 13 to 17),
the estimate study on run 13 (``estimates.rst``), the 54% outline with
the closure flow (``closure.rst``, runs 18 to 20), the clean run
in two parts (``clean_run21.rst``, run 21) and the clean sign-off run in one
piece with the release (``clean_run22.rst``, run 22), the crossbar counter
trials (``crossbar_trial.rst``, trials 23 to 25 and run 23's first part) and
the budget and insertion build (``clean_run23.rst``, run 23), the release
1.1 build (``clean_run24.rst``, run 24) and the spare-cell trial on it
(``spare_cells.rst``), the release 1.2 build with its trials
(``clean_run25.rst``, run 25), its second build (``clean_run26.rst``,
run 26), its third (``clean_run27.rst``, run 27), the recorded build
(``clean_run28.rst``, run 28), the build of the verdict-cycle mend from
synthesis (``clean_run29.rst``, run 29), its top again from the first ECO
round with the register tree's feed (``clean_run30.rst``, run 30), with
the late clock gates and the bounded feed (``clean_run31.rst``, run 31),
and with the capture registers of the partitions' outputs on later leaves
(``clean_run32.rst``, run 32).
