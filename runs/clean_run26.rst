Run 26: run 25's misses at their causes
=======================================

Run 26 built release 1.2 again with the fixes for what run 25's sign-off and
own checks missed, in one fresh clone with ``build/`` a link to an empty
folder and 14 threads: the partition's stages first (``make THREADS=14
rx_port-final rx_port-abstract`` at ``1577bb8``), then ``make THREADS=14
signoff`` at ``2b6aa87``, whose changes after ``1577bb8`` touch only the
top's clock tree and ECO steps and the documents, so the partition's content
stamps held and none of its stages ran again. That first try of the top
stopped at its clock tree stage: since release 1.2 the top buffers every
port that meets a register, and ``clk`` got a port buffer at placement, so
the H-tree found no partition clock pin on the port's net. The top's
placement now marks its clock ports as clocks, which the port buffers pass
by, and ``make THREADS=14 signoff`` ran again at ``6a7e9b7`` from the top's
placement on. That second try was stopped at its routing stage, for the
clock tree below (the top's clock gates), and the third ran at ``7e0937b``
from the top's clock tree stage on. Its global routing was still in its
overflow passes half an hour in (pass 32 of 50, where run 25 needed three):
the same release-1.2 change had buffered every port that meets a register,
1,103 port buffers in place of run 25's 77, the 1,024 new ones on the PHY
inputs beside the south stations' capture flops at the spine's south end.
It was stopped. A fourth try, which kept those for inputs and dropped them
for outputs (``11376be``), placed the same 1,103 and was stopped too. In run
25 the PHY inputs met the hold cells of the repair, which sign-off's
electrical check takes for their buffer; only ``scan_in[9]``, whose path
needed no hold cell, met its register bare. Placement now buffers the ports
that meet a logic gate, as in run 25, the ECO buffers any port still bare
in front of a register or a logic gate, and the fifth try ran at ``3553d37``
from the top's floorplan on.

The partition's spare flops
---------------------------

Run 25's partition failed ``clocks`` on one figure: ``spare_12_flop/CLK``
had 65.8 ps of clock slew at the typical corner against 60. Nearly every
register of the partition sits behind a clock gate, so the spare flops, on
the free clock, are lone sinks, and the tree builder gathered three of the
grid's west column into a leaf of their own over 44 um. Beside the SRAM
column the write data to the SRAM pins takes most of the vertical tracks
(in run 25's final routes M3 carried 28 to 40 wires in every 2 um across
that band, of about 55 tracks, and M5 18 to 30, of about 42), and the leaf's route ran 30 um east, north on M5 and back west on
M4, about 110 um of wire for a 44 um span.

The clock tree stage now gives a spare flop on a leaf of spare flops alone,
more than 8 um from the leaf's buffer, a BUFx4 of its own beside it, fed
from the net that feeds the leaf's buffer (physical plan, Clock). It fed 11
of the 27 spare flops; the slack at the clock tree stage was run 25's to the
tenth of a picosecond, and the slow skew there rose from 46.5 to 51.5 ps.

The partition's whole sign-off on run 26's build (``signoff run -j 3`` in the
same clone, during the top's ECO) gave ``SIGNOFF PASS rx_port``: 28 checks
passed, none failed, and lock, frozen, antenna, rebuilt, levels and faults
had nothing to judge there. Its figures: setup +5.69 ps (slow, func), hold
+1.89 ps (fast, shift; +2.54 ps func), clock slew 51.2 ps at the typical
corner, power 55.4 mW, cell area 3,295 um2, 15,918 cells synthesized. The
flow's final report puts 1,819 hold cells, 5.63% of the cell area, in the
partition. ``runs/rx_port_run26.png`` is its final layout, drawn by
``scripts/layout_picture.py`` from run 26's final DEF.

A leaf that also clocks a register is left alone. Run 26's leaf of
``u_buffer.select_last_reg`` took three spare flops of the west column over
43 um, and its far flop and the register had 63.0 and 62.9 ps of clock slew
at the slow corner after routing; sign-off read 51.2 ps at the typical
corner on ``spare_18_flop/CLK``, against 60. That is listed as a weakness.

The top's clock gates behind long-wire repeaters
------------------------------------------------

Run 25's top failed the port skew at the fast corner: the registers behind
station 3's north gate arrived 47.4 ps after the port registers' mean,
against 44.4. The gate hung 121, 109 and 151 um behind a leaf buffer 370 um
to the south, through two repeaters that the tool added after balancing
(a BUFx8, a BUFx12f and a BUFx16f driving the three runs, with 133, 103 and
107 ps of slew at the far ends at the fast corner and 113 ps of wire delay).
Routed, its registers arrived 26.6 ps (slow) and 46.0 ps (fast) after the
mean of all registers, where the north gates of stations 0 to 2, fed from
buffers near them, arrived within -19.9 and +3.9 ps. The placement estimate
at the clock tree stage had put all four north gates 1.0 to 26.4 ps late and
station 3's 2.9 and 20.8 ps late, so no rule on that estimate could tell it
apart.

Four ways were tried at the clock tree stage on run 25's placement and
partition views (runs, T26):

- repeaters every 60 um on every long wire of the free tree: the spine's
  mean arrival went from 519.8 to 575.7 ps at the slow corner, 56 ps after
  the partitions' taps plus insertion, which the delay chain can't take
  back;
- the ten long nets named as the H-tree's, so that the routing stage lifts
  them to M6 and M7: the global-route estimate put station 3's registers
  35.1 and 53.8 ps late (slow, fast) where the same estimate gave 11.1 and
  31.3 ps without it, so it was not kept;
- a gate behind a repeater fed from the nearest buffer that drives no
  register: the north gates of stations 1 and 3 landed on inner buffers of
  the register tree, 78 to 88 ps late at the slow corner;
- a gate behind a repeater fed from the nearest buffer that feeds another
  clock gate and stands not behind the repeater: station 3's north gate
  moved onto the buffer of station 0's, 114 um away, and two south lane
  gates onto leaf buffers 14 and 19 um away. The estimate puts stations 0
  and 3 34.3 to 38.7 ps late at the slow corner and 29.9 to 36.4 ps at the
  fast one; run 25's routing put station 0's gate 18 to 25 ps earlier than
  its estimate.

The last was built in run 26's first clock tree on run 26's own placement,
and there it moved four south lane gates, early ones, onto later leaves;
the gate check then fed ten lane gates again 28 to 49 ps late at the slow
corner, the early-register step delayed 540 registers of the register tree
against the mean that those lanes pulled late, and the spine's mean ended
33.1 ps after the partitions' taps plus insertion at the slow corner and
34.8 ps at the fast one, with 7.47% of the cell area in hold buffers. That
run was stopped at the routing stage. The rule now moves only a gate whose
registers lie more than 15 ps after the mean at the fast corner (kept). On
run 26's placement it then moves none: the tool's tree there feeds the four
north gates through two repeaters each from two leaves 256 and 261 um up
the spine (station 3's feed in run 25 came from 148 um), and the estimate
puts every north gate within 15 ps of the mean but station 1's (+3.4 ps
slow, +15.2 ps fast). The spine's mean ends 17.6 ps after the partitions'
at the slow corner (run 25: 10.9 ps), the slow skew is 62.3 ps, and hold
buffers take 7.21% of the cell area at this stage.

Flat hold on the crossbar credit inputs
---------------------------------------

Run 25's flat timing read -0.7 ps of hold at the fast corner on
``xbar2_credit[2]`` into its north station's ``credit_return_reg``, where the
top alone signed off +9.7 ps. The top counts its input delays from the mean
arrival at its own registers (``tx0_credit[1]_reg/CLK``), flat timing from
the mean over the partitions' registers too (a register of ``u_port0``),
and on run 25's last ECO database the spine's mean arrived 13.3 ps after
the partitions' at the fast corner (303.7 against 290.4 ps). The top's ECO rounds
now give the crossbar's credit inputs, the top's only clock inputs that end
at spine registers, a second minimum input delay from the SDC's own
reference pin, earlier by that lag, and repair their hold against it. On run
25's last ECO database the top then reads -2.84 ps on the same path.

Hold cells on the PHY inputs
----------------------------

The fifth try's clock tree stage put 2,687 hold cells in the top, 8.30% of
its cell area, against run 25's 2,050 (6.47%) at the same stage, and the
limit is 8%. 2,388 of them sit on the PHY inputs in front of the south
stations' capture flops (run 25: 1,747). Those flops hang behind the lane
gates, and the PHY inputs' hold counts from the mean arrival with a minimum
input delay of 0, so every picosecond that the lane gates come after the
mean costs a hold cell's share on 1,024 inputs. In run 25 the gate check
left the lane gates 4 to 17 ps before the mean at the fast corner; on run
26's placement the tool fed them later and the gate check, aiming at the
mean, left them 0 to 12 ps after it.

One trial aimed the lane gates 20 ps before the mean, on the fifth try's
placement. The gate check's choice of a new feed rests on the gate's own
delay to its registers as the placement estimate gives it, and it fed all
sixteen lane gates from one repeater near the root: they landed 143.8 to 234.5
ps before the mean, the slow skew at the clock tree stage rose to 224.5 ps,
and the trial was dropped (runs, T26). Two more trials chose the feed on the
arrival at the feed buffer's output instead. Held to 15 ps of the aim at both
corners, no buffer within reach qualified and nothing moved (8.03% of the
cell area in hold cells, the lanes 13 to 41 ps after the mean at the slow
corner). Allowed any buffer that brought a gate 10 ps nearer, eleven lane
gates all went to ``delaybuf_6_clk``, whose arrival then fell behind under
their load: the lanes ended 11 to 41 ps late at the slow corner and 8.83% of
the cell area went to hold cells. Every choice is made on the tree as it
stood before any gate moved, so the load of the gates moved before it is
not seen. The fifth try goes on as it is, and the hold cells on the PHY
inputs stay open: the lane gates need their feed chosen one gate at a time
with the arrivals measured again between, and the spine's lag behind the
partitions (10.6 ps at the slow corner and 24.0 ps at the fast one at this
stage) adds to the same inputs in flat timing.

The ECO and the credit inputs
-----------------------------

On the fifth try's routed top the spine's mean arrived 30.4 ps after the
partitions' at the fast corner (317.4 against 287.0 ps), and the ECO held
the 16 credit inputs that much earlier for its hold repair. The repair then
stopped at -18.7 ps on that offset on
``g_station[0].u_north.g_vc[2].u_counter.credit_return_reg`` (RSZ-0064, 330
iterations without a gain there, 190 hold cells elsewhere), where the path is a
port buffer, an AND2 and 32.4 ps of wire with 197 ps of setup to spare, and
the SDC alone reads +11.7 ps. Every ECO round then finds the same miss and
routes the whole design again (about 24 minutes a round). The second round
began at -20.6 ps on the same path, stopped at -19.6 ps with 77 hold cells
elsewhere and setup at +29.2 ps, and left two routing violations that a
second pass on their nets did not clear. The build was stopped there, at
the start of the third round, since it could not pass. Why the repair
makes no move on that path is not found; delay cells placed by the flow's
own step, as the partition does ahead of its output drivers, would not
depend on it.
