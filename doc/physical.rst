bremen-rx physical plan
=======================

The cluster is one die of 235.008 x 527.04 um. Four copies of ``rx_port`` fill
its southern 406.08 um in two mirrored pairs, west and east of a 51.84 um
spine that holds the top's stations. The north band above them holds the
north station, the register block and the transmit station, and a notch at its
north-east corner is left to the transmit cluster. Signals run from south to
north. PHY words enter under the spine and turn into the partitions, and the
crossbar beats come back to the spine and leave on the north edge.

Figures that rest on the SRAM's abstract view (its size, pins and the 8 mW
assumed for each) are estimates until a characterized view replaces it.

Grid
----

Partition widths and x origins are multiples of 1.728 um, and heights and y
origins multiples of 8.64 um. 1.728 um is 32 sites and a whole number of M3, M5
and M7 pitches (48, 36 and 27), and 8.64 um is 32 rows and a whole number of M4
and M6 pitches (180 and 135), so the pins of every copy, mirrored or not, fall
on the top's tracks. One step in width moves the partition's utilization by
1.0 point and one step in height by 2.4 points.

Partition
---------

=========================  ================  ==========================================
item                       size              from
=========================  ================  ==========================================
outline                    91.584 x 198.72   53 x 1.728 um by 23 x 8.64 um
core                       89.424 x 196.56   1.08 um margin (four rows) on every side
SRAM                       33.25 x 46.80     ``fakeram7_64x256``, 1,556 um2 each
SRAM column                195.84 tall       four SRAMs on a 49.68 um pitch
logic region               53.15 wide        core less the column and its keep-out
=========================  ================  ==========================================

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The partition is sized to 54% utilization of the routed design, counted as
standard cells, taps and SRAMs over the core. The height is set by the SRAM
column (195.84 um) and the two margins, rounded up to 198.72 um, and the width
follows from the area.

The frozen netlist ends routing and the ECO with 9,460 um2 of cells, taps and
SRAMs (run 13), 6,224 um2 of it in the SRAMs. At 54% that needs 17,519 um2
of core, 89.13 um wide at 196.56 um, for an outline of 91.29 um. The grid's
steps on either side are 89.856 um (54.9%) and 91.584 um (53.8%), and the outline takes
91.584 um, the nearer one. One step of 1.728 um moves utilization by one
point, so the check holds the routed partition to 54% within one point. The
placed design lies 2.7 points lower, because the clock tree, the hold buffers
and the ECO repairs add 468 um2 after placement (run 13).

Standard cells see a lower density, because the column and its keep-out take
41% of the core. 3,236 um2 in the 10,447 um2 logic region is 31%, which leaves
the 256-bit buses room to route on M2 to M6.

The plan's first estimate was 22,000 cells a partition in 3,900 um2, for an
outline of 95.04 um. The RTL synthesized to about 16,000 cells a partition and
12,000 at the top, 76,000 in all, and the planned size is corrected to that.
The outline is set again whenever a synthesis moves the routed utilization
out of the check's window.

SRAM column
~~~~~~~~~~~

The four SRAMs stand in one column against the west edge of the core, placed
``MY`` so that their M4 pins face east, towards the logic and the spine. Their
origins sit on a 2.16 um step, eight rows and 45 M4 pitches, which puts every
SRAM pin on an M4 track. The pitch of 49.68 um leaves 2.88 um between SRAMs.

Keep-outs are measured from the SRAM's edge to the nearest row or cell:

- 3.024 um (56 sites) on the pin side, for the M4 pin escapes and the M5 straps
  that cross the pins
- 1.08 um (four rows) above and below, so that no short row is left in the gaps

Hold buffers on the SRAM inputs go just outside the pin-side keep-out.

Pins
~~~~

Every signal pin sits on M4 on the east edge, which faces the spine in the west
copies and, mirrored, in the east copies too. The groups follow the data flow.

==================================  ====  ================  ==========
group                               pins  span of height    mean pitch
==================================  ====  ================  ==========
``phy_*``                           260   0.02 to 0.33      0.237 um
``rst_n``, ``cfg_*``                46    0.36 to 0.49      0.56 um
``clk``                             1     0.50
``sts_*``, ``tx_*``, ``scan_*``     36    0.51 to 0.64      0.72 um
``xbar_*``, with the credit count   282   0.67 to 0.98      0.218 um
==================================  ====  ================  ==========

The densest group uses one M4 track in 4.5. The PHY group in the lower third
meets the south station's wires, and the crossbar group in the upper third
faces the north station.

Top
---

============================  =================  =======================================
item                          size (um)          from
============================  =================  =======================================
die                           235.008 x 527.04   partitions, spine, channel and band
spine                         51.84 wide         30 x 1.728 um
channel between the pairs     8.64               one y step, within the 12 um limit
partition pair                406.08 tall        2 x 198.72 + 8.64
north band                    120.96 tall        see below
notch                         58.752 x 105.57    a quarter of the width by a fifth of
                                                 the height, on sites and rows
============================  =================  =======================================

``u_port0`` is placed ``R0`` at (0, 0), ``u_port1`` ``MY`` at (143.424, 0),
``u_port2`` ``R0`` at (0, 207.36) and ``u_port3`` ``MY`` at (143.424, 207.36).
The die's bounding box is 123,860 um2.

The north band must hold the notch, which is a fifth of the die height, and
keep its south edge 15 um clear of ``u_port3`` for the transmit station's rows.
From band >= (406.08 + band) / 5 + 15 the band is at least 120.27 um, which
rounds up to 120.96 um. The notch's corner is a quarter of the width in from
the east edge on the site grid and a fifth of the height down on the row grid,
so it spans x 176.256 to 235.008 and y 421.47 to 527.04, and clears
``u_port3`` by 15.39 um. It is a hard blockage on every
layer.

The spine carries the PHY words of the north pair (520 wires) and the crossbar
beats of the south pair (524) north, with credit counts and configuration, about
1,130 wires in all. Its vertical tracks on M3, M5 and M7 number 1,440, 1,080 and
810, so the buses take about a third of them and the stations get the rest.

Top pins are placed by group:

- ``phy*`` on the south edge under the spine, on M3, M5 and M7, with ``clk`` and
  ``rst_n`` at the middle
- ``xbar*`` on the north edge, west of the notch
- ``tx*`` on the notch's west and south edges
- ``apb_*`` and ``scan_*`` on the west edge within the north band

Within its span a group takes every k-th free track of its layers, with k the
largest stride that still holds the group (two for the PHY and crossbar
groups). Pins are placed after the power grid, and a track is free when it
passes every supply shape near the edge at least one track pitch away. In run
10 the pins were placed before the grid on every second track, and the
detailed router could not leave those beside an M5 or M7 strap or an M2 to M5
via stack without a jog: its last 150 to 500 violations were all spacing to
VSS and VDD within 0.3 um of the south and north edges.

The south station's capture flops of the north pair are placed by script in
a band at the south end of the spine, in columns three flop widths apart,
sorted by the position of the PHY pin that feeds each one: left to the placer
they went beside their partition, 220 um from the pins. The band spans the
north pair's PHY pins and one column on either side (nine columns of 58
rows), which leaves the spine's edges to the south pair's PHY wires as they
climb to their partitions. Spread across the whole spine (twelve columns of
44 rows), it put the flops of port 2's first pins 12 um west of them, over
port 0's pins, and global routing overflowed where those wires crossed
(run 20's first route). The south pair's capture flops, the hold buffers of
all PHY inputs and the repeaters are left to the placer in the spine up to
the top of the south partitions' PHY pin group (69.12 um). With all 1,040
capture flops in a band below 16 um, global routing overflowed on 3,322 gcell
edges at the band's ends beside the spine edges, where the south pair's 520
PHY wires climb to their pins.

Along the span of each partition's crossbar pins, M5 is kept free in a strip
as wide as the halo, so that those M4 pins leave on their own layer and
change layer in the spine. Without it the router reached ``u_port2``'s
``xbar_valid`` from above, through the partition's obstruction, and ended
runs 14, 15 and 17 at its bound on that short.

Routing layers are M1 to M6 in the partition and M1 to M7 at the top. M8 and M9
carry only power.

Clock
-----

``clk`` enters at the middle of the south edge. The H-tree
(``flow/top/htree.tcl``) is built from the floorplan: a root buffer at the
clock pin, a trunk of repeaters up the middle of the spine to a centre in the
channel between the pairs, one arm to each spine edge, and from there one run
north and one south to a tap buffer beside each partition clock pin at the
middle of each spine-facing edge. Mirrored placement gives the four taps the
same wire and the same buffers.

Every point of the tree follows from the placed partitions, so the script
holds no coordinate:

=====================  ===========================================  =================
point                  rule                                         this outline (um)
=====================  ===========================================  =================
root                   the clock pin's x, on the core's first row   (117.504, 0.27)
centre                 middle of the spine, middle of the channel   (117.504, 203.04)
arm ends               spine edges, inset by the halo and 1.5 um    x 94.164, 140.844
taps                   arm x, half a row under each clock pin       y 99.23, 306.59
=====================  ===========================================  =================

A run of length L gets ceil(L / 70 um) repeaters, evenly spaced, the last one
at its end. The trunk (202.8 um) therefore has three and each arm (23.3 um)
and each run to a tap (68.5 and 68.8 um, from the centre to 35 um short of
the tap) one.
The repeaters are BUFx12 and the taps BUFx8. At 70 um a repeater drives about
1.3 kOhm and 13 fF of M5 wire (less on M6 and M7), which keeps the tree's
slew inside the 60 ps clock slew limit (49.9 ps worst at the typical corner,
run 17). The tree's nets keep twice the signal spacing at the minimum width,
since the deck forbids even multiples of the minimum width on M4 to M7.

For another outline only the inputs change: the partition's size and clock
pin, the spine width, the channel and the halo. A taller partition lengthens
the trunk and the runs and adds a repeater every 70 um; a wider spine
lengthens the arms. The four paths stay equal as long as the pairs are
mirrored about the spine's middle and the channel's middle.

The spine's own flops and clock gates get the tool's tree, built with the
partitions' clock pins taken off the net, and hung from the root through a
chain of delay buffers. The chain grows until the spine's mean flop arrival
sits nearest the taps' mean arrival plus the partition's own mean insertion,
which the partition's abstract stage writes beside each timing view, so that a
partition's port registers and the spine flops across the boundary see the
same arrival.

That insertion counts from the partition's clock pin, with the slew that the
top's tap buffer (``BUFx8``) gives there, not from the SDC's ``BUFx4`` driving
cell, whose delay the top already counts in the tap's arrival. Up to run 22 the
abstract stage measured it with no driver at all (an ideal edge, 224.2 ps at
the slow corner), while the clock targets kept the ``BUFx4`` (245.2 ps), and
flat timing read 229.2 ps at every copy as the mean of its registers less the
arrival at its clock pin. Both now give the pin 17 ps of slew, the tap's
figure at the typical corner (13 ps fast, 23 ps slow). On run 22's partition
that reads 229.3, 172.2 and 139.1 ps at the slow, typical and fast corners,
against 229.2, 170.5 and 136.9 ps in context. The flat check fails a
difference over 3 ps. The chain is a row of BUFx4 beside the root and stops the
stage at 40 buffers. At this outline the target was 504.4 ps (taps at
277.1 ps plus 225.8 ps of partition insertion) and one buffer brought the
spine's mean to 496.9 ps (run 19's clock tree, on run 13's partition views). The tool repairs its long clock wires after it has balanced
them, which left a few leaf buffers of the free (ungated) tree up to 90 ps
late and 50 ps early; each leaf with a flop more than 30 ps off the mean is
then fed from the net of the free tree, within 80 um of it, that brings it
nearest the mean. No leaf is fed from another leaf's net, which puts a
second leaf stage into its flops' clock path: the placement estimate read
such a stage as 26 ps and the routed tree gave 56 ps behind a 47 ps input
slew. Run 27 fed seven leaves so, and one port register behind them,
``g_station[1].u_north.g_vc[0].u_counter.credit_return_reg``, came 88.4 ps
after the mean at the slow corner (run 27's sign-off). With leaves barred as
feeds the trim fed 6 leaves again on run 26's placement where it had fed 29,
and the tree stage's hold cells fell from 6.44% to 5.20% (run 28). The tool can also hang registers of the register tree on
the clock gates' tree, which runs about 200 ps ahead: on the placement of
release 1.2's trial it hung a leaf of reset flops there through three
long-wire repeaters, 69 ps early, and three south station flops on a buffer
that also feeds three leaves, 53 ps early, out of reach of the free tree
(slow skew 116.4 ps at the clock tree stage). Registers of one buffer that
still lie more than 30 ps before the mean therefore get a BUFx4 delay buffer
of their own, one a round, while each brings them nearer (71.0 ps in the
same trial).

The tool takes the spine's 20 clock gates as macro sinks, balances them by
its own estimate of the tree behind each, and clusters them up to 397 um
apart. In run 20 the 64 registers behind station 0's lane 0 gate, fed from
a repeater 144 um north, arrived 49.3 ps after the port registers' mean at
the typical corner (the limit is 44.4 ps), and eight other lane gates at the
south end were 25 to 30 ps early. The tree stage therefore feeds again every
gate whose registers' mean lies more than 15 ps from the spine's mean at the
slow or the fast corner: a late gate from the free tree's buffer within 60
um whose arrival brings its registers nearest the mean without leaving them
late, and an early one through BUFx4 delay buffers beside it, one a round
while each brings it nearer at the slow corner. A BUFx4 there is worth about
24 ps at the slow corner and 14 ps at the fast one, which is why the early
gates stay about 11 ps early at the fast corner. On run 20's placement every
gate's registers then lay within -12.6 and +18.1 ps of the spine's mean
after routing, against -28.2 and +54.2 ps in run 20 (``runs/closure.rst``,
clock gate trial).

The tool also hangs a gate behind its own long-wire repeaters, and the
placement estimate can't tell such a gate from the others. In run 25 the
north gate of station 3 hung 121, 109 and 151 um behind a leaf buffer 370 um
to the south, with clock slews of 100 to 133 ps at the far ends. Its
registers arrived 26.6 ps (slow) and 46.0 ps (fast) after the mean in the
routed design, against the port skew limit of 44.4 ps, where the north gates
of stations 0 to 2, fed from buffers near them, arrived within -19.9 and
+3.9 ps; the estimate at the tree stage had put all four 1.0 to 26.4 ps
late. Wire delay barely shrinks from the slow corner to the fast one, where
the cells take half the time, so such a branch falls behind at the fast
corner. A gate whose driver is one of the tool's repeaters (``wire*``,
``max_length*``), and whose registers lie more than 15 ps after the mean at
the fast corner, is therefore fed, before the gate check, from the nearest
buffer within 160 um that is no repeater, already feeds another clock gate
and does not stand behind that repeater. On run 25's placement that moves
station 3's north gate onto the buffer of station 0's, 114 um away. Fed
instead from the nearest buffer that drives no register, the north gates of
stations 1 and 3 landed on inner buffers of the register tree, 78 to 88 ps
late at the slow corner (trials on run 25's placement). Applied to every
gate behind a repeater, whatever its registers' offset, the rule moved four
early south lane gates onto later leaves in run 26's first clock tree, and
the steps after it left the spine's mean 33.1 ps after the partitions' at
the slow corner. On run 26's placement the tool feeds all four north gates
through two repeaters each from leaves 256 and 261 um up the spine, and the
rule moves none (run 26's run record).

Where the lane gates land decides the top's hold cells. The PHY inputs'
hold counts from the mean arrival with a minimum input delay of 0, and
their capture flops hang behind the south stations' lane gates, so every
picosecond that those gates come after the mean costs a share of a hold
cell on 1,024 inputs. Run 25's gate check left them 4 to 17 ps before the
mean at the fast corner and the top's hold cells took 6.47% of its cell area
at the tree stage; on run 26's placement the tool fed them later, the check
left them 0 to 12 ps after the mean, and the hold cells took 8.30%, over
the 8% limit.

The lane gates therefore leave the gate check. The four gates of each south
station hang on a BUFx8 of their own at their centre, and the four station
buffers on one lane root, a BUFx8 at theirs. The root's feed is chosen by
trial among the free tree's buffers within 150 um: each candidate, in the
order of its predicted error, is connected and the 1,024 lane registers are
measured again, up to six times, and the best is kept. The nearest early
feed then gets BUFx4 delay buffers ahead of the root, one a trial, while
each brings the lanes nearer. The lanes aim at 16 ps before the spine's
mean at the fast corner and may not lie more than 30 ps from it at the slow
one. Any choice made on the tree as it stood before the move missed: chosen
gate by gate, the gates crowded onto one buffer whose arrival then fell
behind under their load (run 26's trials), and one buffer a station, tuned
a station at a time, left all four on one feed 2 ps early (7.18%). An aim
of 12 ps left the lanes 10.5 ps early and 6.71% of the cell area in hold
cells at the tree stage, and 16 ps 18.7 ps early with 5.46% (trials on run
26's placement).

The north stations' four gates hung 260 um up the spine behind two of the
tool's long-wire repeaters (run 26's placement). With the lanes early the
mean moved earlier, and the first try of run 27 routed the registers of
stations 0 and 2 47 and 55 ps after it at the fast corner, over the port
skew limit of 44.4 ps, where the placement estimate had put them within 15
ps. No buffer of the free tree within 150 um of them arrives early enough
(+14 to +50 ps at the fast corner through a root of their own), so the
north gates hang on a branch of the H-tree from its centre up the middle
of the spine, five BUFx12 repeaters on M6 and M7 like the trunk, whose last
repeater stands at the gates' centre and is their root. The lanes and the
north stations each hold a third of the spine's registers and move its
mean with them, so each group is tuned twice, lanes first. On run 26's
placement the lanes then lie 21.5 ps (slow) and 16.0 ps (fast) before the
spine's mean and the north registers 10.3 and 4.2 ps after it, the four
north gates within +0.5 and +22.6 ps at the slow corner, and hold cells
take 5.25% of the cell area at the tree stage (trial at ``5283571``).
Routed in run 27's first whole build, the lanes came 18 to 19 ps earlier at
the slow corner than the estimate that chose their feed, -47.5 ps the
earliest against the port skew limit of 44.4 ps, which holds at every
corner, and the north registers 20 ps earlier too (-29.7 to -2.3 ps). The
lanes are therefore held within 20 ps of the mean at the slow corner: on
run 26's placement they lie 7.7 ps (slow) and 7.9 ps (fast) before it, with
6.44% of the cell area in hold cells at the tree stage, and the spine's mean
lies 14.5 ps (slow) and 3.2 ps (fast) before the partitions' taps plus
insertion, where it lay 10.6 and 24.0 ps after them in run 26. Routed on
that placement (run 27) the offsets turned the other way: the lanes came
+0.3 to +11.0 ps from the mean at the slow corner and -2.3 to +4.8 ps at the
fast one, 8 to 19 ps later than estimated, and the north registers -33.0 to
-13.4 ps (slow). The placement estimate of these trees errs by up to 20 ps
either way after routing, and no rule at the tree stage corrects for it. The
branch loads the H-tree's centre and moves every tap 9.4 ps later at the
slow corner, with the taps still within 0.5 ps of each other.

The same error reaches the free tree's port registers. Run 28's route put
six ``credit_return_reg`` of stations 0 and 2 45.8 to 48.5 ps after the mean
at the slow corner, against the port skew limit of 44.4 ps, behind the
leaves at the end of one branch whose nets extracted at about twice their
estimated capacitance; the estimate at the tree stage had put every port
register within 41 ps. The top's ECO (``flow/top/eco_steps.tcl``) therefore
reads the port registers on the free tree's leaves on the extraction,
every register on a ``clknet_leaf_*`` net that a port reaches through
logic, with the clock ports and the ports held by case analysis left out
(``scan_en`` reaches every flop). Each that lies more than 34 ps from the
mean at the slow or the fast corner is fed from the leaf within 60 um whose
output arrival, plus the register's own wire from its present leaf, puts it
nearest the mean, where that lies within 28 ps, at most three a leaf and
the latest first. The choices are made on the round's extraction before
any edit, and the moves come after every inserted cell. The prediction
leaves out the longer wire to the new leaf: registers moved 40 to 55 um
came out 10 to 14 ps later than predicted, which the 16 ps between the
target and the limit allows for. In run 28 the first round moved 23
registers and the second none, and the top's port skew at sign-off is 36.0
ps at the slow corner, on ``xbar2_last_reg``, one of four registers that
found no better leaf within reach (run 28's run record).

A branch can also come late as a whole. The tool hangs its register tree,
the free tree of the spine's flops, on a chain of its own delay buffers
(``delaybuf_*``), whose length it sets on the placement estimate so that
those flops meet the registers behind the clock gates. Run 29's route put
the register tree 20 to 35 ps later against the gated trees than the
estimate had, its leaves 6 to 59 ps after the mean at the slow corner and
the north gates' registers 31 ps before to 3 ps after it; the leaf moves
above then left 23 port registers over the limit, on leaves whose
neighbours were late too. Each ECO round therefore first measures every
port register that the clock's mean counts, lanes and north gates
included, and may feed the register tree's root from a net further up that
chain, removing the chain buffers that it skips. It predicts that the
tree's registers move by the difference of the two nets' arrivals and the
mean by that times the tree's share of the registers that the mean counts
(894 of 2,964), takes the feed that puts the port registers nearest the
mean at both corners where that gains at least 4 ps, and runs the leaf
moves on the predicted offsets. On run 29's route it fed the root two
buffers further up (-50.2 ps at the slow corner, -31.0 at the fast) and
predicted every port register within 32.0 ps of the mean, where the worst
had lain 64.4 ps after it; the first round's routed result put the worst
37.9 ps after it, at the fast corner (run 30's first ECO round). That
choice read the port registers alone: moving the whole register tree 50 ps
earlier put the top's earliest flop at 407.5 ps at the slow corner, 105.9
ps before the latest partition flop, against the cluster's skew target of
100 ps, and the crossbar control registers on the tree 13.9 ps over their
setup budget (run 30, ``make check-targets-bremen_rx`` and
``make check-budgets-flat``). No feed is now taken that would put the
tree's first register before the first register off it.

The gated trees err the other way. The delay chain of the clock tree stage
puts the spine's mean at the taps' mean arrival plus the partitions' mean
insertion on the placement estimate (476.6 ps at the slow corner on run
29's route); routed, every gate's registers came early against it, the
first stage gates of north stations 0 and 3 by 53 to 54 ps (31 ps at the
fast corner) and the others by 32 to 42 ps, while the register tree's mean
lay 11 ps after it (probe on run 29's route). The crossbar data registers
of those first stages capture the partitions' outputs, so their early
clock spends the top's side of the crossbar data budget: run 30 missed it
by 30.7 ps on ``xbar0_data[6]_reg``. Each ECO round therefore measures the
mean arrival at every gate's registers that the clock's mean counts, and
puts up to two BUFx4 ahead of the gate's clock pin, as many as bring that
mean nearest the target at both corners by the cell's delay in the
libraries' tables (30 ps slow, 19 ps fast), bounded by the setup slack of
the paths that the gate's registers launch (less 20 ps) and by the hold
slack of the paths that they and the gate's enable capture (less 10 ps).
The gate, its output and its tree stay as they are. The shifts enter the
round's prediction before the register tree's feed is chosen. On run 29's
route the first round put 16 buffers ahead of 14 gates, two at the north
gates of stations 0 and 3; six of the eight south lanes of stations 0 and 1
kept none, since their registers capture the PHY inputs with 9.4 to 27.6
ps of hold; and the feed moved one buffer up (-25.1 ps at the slow corner),
the three nets above barred. The first round's extraction put the top's
flops at 423.1 to 494.7 ps (mean 462.7) at the slow corner and the
cluster's skew at 90.3 ps (run 31's first ECO round). One BUFx4 moved a
gate's registers 21 to 26 ps at the slow corner and 12 to 15 ps at the
fast, less than the tables give. The register tree's registers also
capture the crossbar control group, through the credit counters' adders,
and with the feed one buffer up the earliest of them,
``credit_count[23]_reg``, left that group's setup budget 7.6 ps short on
the top's side (run 31, ``make check-budgets-flat``). Keeping the feed
instead trades that for the port skew: with the feed taken only over the
port skew limit and the measured delays, the first round put
``g_station[0].u_south.port_valid[1]_reg``, on a leaf delay buffer's net
that no ECO step moves, 42.0 ps before the top's mean, and the second
round's gate buffers were predicted to take it to -45.3 ps, over the limit
(trial at ``525b6c1``, stopped; the run record of run 31).

Each ECO round therefore also reads the top's share of every partition
output pin that has a setup budget (Partition budgets) on its extraction at
the slow corner, path by path: the period less the setup uncertainty, plus
the copy's mean (its clock pin's arrival plus the partitions' mean
insertion), less the pin's required time on the path. On run 31's final
database it read 616.0 ps on ``u_port1/xbar_vc[0]``, where flat timing
reads 617.6. Each register that a path over its group's budget less 10 ps
ends at, after the shifts that the round predicts for its gate buffers and
feed, is fed from the least late leaf of its clock within 60 um that clocks
it late enough, bounded by the setup slack of the paths that it launches
(less 20 ps) and the hold slack of the paths that it captures (less 10
ps), at most four a leaf; a register that the clock's mean counts stays
within 28 ps of it. Ends at a clock gate's enable are listed and left. On
run 29's route, with the feed one buffer up, the first round moved 14 of
port 1's credit counter registers to later leaves (predicted +0.8 to +19.5
ps at the slow corner), the second round found none over, and flat timing
gives the group +9.0 ps on the top's side (run 32, ``make
check-budgets-flat``).

The far register step reads only the tool's leaf nets, and the tree
stage's early register step hangs the early registers of a leaf on a BUFx4
delay buffer of their own, whose net is no leaf. In run 30 one such buffer
below ``clknet_leaf_92_clk_regs`` clocked
``g_station[0].u_south.rst_n_reg`` 86 um away, 77.3 ps of slew at the
typical corner against the limit of 60. The ECO rounds' far register step
now also reads the registers on those buffers' nets, with the clock of the
leaf above them; on run 29's route it drove ``rst_n_reg`` through a buffer
halfway, since no leaf within 40 um lay within 15 ps of its arrival.

The H-tree's nets route on M6 and M7. The global router gives one layer
range to every clock net that drives no register, and held to M6 and M7 the
south station's gated lane trees overflowed the spine's south end. The
routing stage therefore moves each guide of an ``htree_*`` net that runs
below M6 to M6 or M7 by its direction after global routing, and adds guides
up to M7 at every gcell where the net meets a pin. Run 19 routed 93% of the
tree's 755 um on M6 and M7 (110 and 593 um), the rest in the via landings at
its pins. The spine's own trees route on M4 to M7.

The insertion delay budget (estimates at the slow corner), against what the
top's clock tree stage measured with placement parasitics (run 10):

=========================================  ==========  ==========
segment                                    budget ps   run 10 ps
=========================================  ==========  ==========
pin to the centre and on to a tap          150         256
partition tree, tap to flops               300         223
margin to the 595 ps limit                 145         116
=========================================  ==========  ==========

Inside ``rx_port`` the partition's skew rose from 30.9 ps (run 22) to 46.1 ps
(runs 23 and 24) at the slow corner with ``flow/cts.tcl`` unchanged, after run
23's placement changed. Both ends lie in the deskew buffers' entry registers:
their 32 clock gates sit at two depths of the gates' tree, one delay buffer
stage apart, so 832 registers receive the clock at 217.8 to 236.7 ps and
1,216 at 249.4 to 263.9 ps, with identical trees of 64 sinks below each gate.
It costs no margin (run 24, read on its final database): those registers keep
at least 64.5 ps of slow and 32.4 ps of fast hold with no hold cell and over
600 ps of setup, and none of the partition's worst paths starts or ends
there. The tree is left as it is.

Nearly every register of ``rx_port`` sits behind a clock gate, so the spare
flops (Spare cells), on the free clock, are lone sinks, and the tree builder
gathers them into leaves of their own that span a column of the spare grid.
In run 25 one such leaf held three flops of the grid's west column over
44 um, beside the SRAM column, where the write data to the SRAM pins takes
most of the vertical tracks: its route ran 30 um east and back, and the far
flop had 65.8 ps of clock slew at the typical corner against 60 (77.8 and
75.6 ps on the two far flops at the slow corner). The clock tree stage
therefore gives a spare flop on a leaf that clocks nothing but spare flops,
more than 8 um from the leaf's buffer, a BUFx4 of its own beside it, fed from
the net that feeds the leaf's buffer. At the clock tree stage of run 26 it
fed 11 of the 27 spare flops and left every slack as run 25 had it; the
slow skew there rose from 46.5 to 51.5 ps. A leaf that also clocks a
register is left alone, and that leaves a weakness: in run 26 the leaf of
``u_buffer.select_last_reg`` took three spare flops of the west column over
43 um, and after routing the far one and the register had 63.0 and 62.9 ps
of clock slew at the slow corner. Feeding every spare flop more than 8 um
from both its leaf's buffer and the leaf's registers would take those two
apart; it is not built yet.

The tool delays the partition's free clock tree to balance it against the
gated trees, three BUFx12 stages (``delaybuf_9`` to ``delaybuf_11``) ahead
of its own root. In run 26 the four ``read_select`` registers, the select of
the crossbar data multiplexer, sat on that tree at 257 ps (slow), and the
crossbar data registers behind ``u_output``'s gate captured at 211 ps: every
partition path under +11 ps of setup ran from ``read_select[2]`` into those
registers, at +5.7 ps worst, while the next paths had 63 ps. Fed one stage
up the tree, from the net that feeds their leaf's buffer, the select
registers launched 29 ps earlier at the clock tree stage (a BUFx4 of their
own took 36.6 ps against the leaf's 38.4 and gained nothing). Routed in run
27's first whole build, the added load on that level-3 net slowed its
other leaves, among them ``u_buffer.select_low_reg``'s: the write data to
SRAM 0 routed at -21.6 ps and ended the second ECO round at -0.9 ps, and the
crossbar data paths kept only +4.8 ps. The change was reverted, and the
partition's setup stays at run 26's +5.7 ps, limited by the select's
fan-out into the crossbar data registers and the write data to SRAM 0.

Inside ``rx_port`` the four SRAMs take their clock from a branch of their own
about 50 ps ahead of the flops. Their inputs need 50 ps of hold at every
corner, and the read path has over 300 ps to spare, so the early clock saves
about three hold buffers on each of the 264 inputs of every SRAM.

Power
-----

The partition has M1 and M2 rails, M5 straps (0.12 um on a 2.7 um pitch) that
cross the SRAMs' M4 supply pins, and M6 straps (0.288 um on 5.4 um) that are
the block's supply pins. On a 5.4 um M5 pitch the partition dropped 0.64% in
the SRAM column and 0.51% at its pin edge (run 9), where the rails between
straps carry most of the drop. The top keeps M5 at 5.4 um in the spine and
the band. The top adds M7 straps over the partitions and an M8
and M9 mesh over the whole die, each rail's straps every 10 um. Bumps of each
rail lie on a 50 um grid, the two rails offset by half a pitch, and each bump
is modelled as source points on the M9 straps under a 16 um pad.

The estimate is about 250 mW at the typical corner, 128 mW of it in the 16 SRAMs at
8 mW each, which is 2.1 W/mm2 over the die. The 3% static drop per rail is
shared because the drops of the two levels add:

=========  =======  =========================================================
level      share    estimate
=========  =======  =========================================================
rx_port    0.5%     about 0.2%, from the M6 pins to the cells
bremen_rx  2.5%     about 1.7%, bump to partition pins, scaled from 1.3% at
                    1.6 W/mm2 with the same bump model
=========  =======  =========================================================

Both estimates rest on the assumed SRAM power.

Partition budgets
-----------------

Every ``rx_port`` input and output is registered at the partition boundary.
The first plan assumed that the top's side of each boundary path was likewise
one register and one wire, and gave the top 420 ps on every input and 360 ps
on every output. Run 22 showed that this holds only in part. The crossbar
credit counters take ``xbar_valid``, ``xbar_first`` and ``xbar_vc`` from the
partition pins through their adders in the same cycle, and the transmit
station, the register block and the north pair's PHY capture flops lie further
from their partitions than assumed. The top then used more than its share in
eight of nine groups, and the whole paths closed only on the partition's
unused share. The budgets are therefore split again for each port group from
each side's measured need.

The budget of a group is the top's share, one figure for every corner, set in
the partition's SDC against the register nearest the mean clock arrival
(``constraints/rx_port_budgets.tcl``):

- For an input, the top delivers data at the pin no later than the maximum and
  no earlier than the minimum after the mean.
- For an output, the top's side takes at most the maximum after the pin, so
  the partition has 863 ps less the maximum from the mean to the pin. The
  minimum is the hold that the top asks of the partition, as a minimum output
  delay.

The needs come from a build of the cluster. The top's need is the worst share
over every pin of the group in all four copies, from flat timing of both final
netlists (``make check-budgets-flat``). For an input that is the latest
(setup) or earliest (hold) arrival at the pin less the copy's mean. For an
output it is 863 ps plus the mean less the pin's setup required time, or the
mean plus 8 ps less its hold required time. The partition's limit is the
build's budget plus its worst slack alone, the largest top share that it
accepts, or for hold the smallest. The margin of each side is the distance
from its need to the budget.

The partition alone times its boundary from an ideal clock at its pin. In the
cluster the top's clock to that pin (247 ps at the slow corner, 153 ps at the
fast one) is derated 5% each way with no common path, so a path's partition
side reads differently in flat timing than alone. The partition's SDC
therefore adds an allowance to every budget (``budget_allowance``), and the
partition's limits below are the SDC's less it. We measured the allowance on
every pin of the four copies of run 24 at both corners (``make
report-allowance``, ``runs/allowance_run24.txt``): the largest top share that
the partition's side accepts in flat timing, against the same limit alone.

============  ==========  ================================  =========
check         worst need  pin                               allowance
============  ==========  ================================  =========
input setup   24.1 ps     u_port1 ``xbar_credit_count[5]``  30 ps
output setup  24.0 ps     u_port2 ``xbar_data[206]``        27 ps
output hold   18.2 ps     u_port1 ``xbar_cancel``           21 ps
input hold    none        (worst -2.0 ps)                   0
============  ==========  ================================  =========

Scan in and reset needed 31.2 and 34.3 ps on u_port1, from the top's slow
edges at its pins (188 ps of slew), and their partition slack (49.0 and
208.1 ps) covers that. Referencing the SDC to the mean arrival in place of the
nearest register would move about 18 ps from the outputs' needs to the
inputs', so the reference stays.

The crossbar beats are split into control and data, because the control bits
feed the counters in the same cycle and the data bits only a register.

The first split, from run 22's needs, was built as run 23 (its table is in the
run records). Every setup budget held there on both sides, but four output
groups missed their hold budget on the top's side at the fast corner (crossbar
data by 26.8 ps, status by 16.7, ACK by 5.3) or on the partition's (crossbar
control by 2.5). Two causes lay behind them, and both are now fixed in the
flow:

- The two sides' hold was not independent. The top repairs hold against the
  partition's timing view, so a partition that gives more hold lets the top
  give less. From run 22 to run 23 the partition's status outputs gained the
  hold that their new budget asked, and the top's share of the group fell from
  17.2 to -12.7 ps, its ACK share from 24.0 to 2.7 ps. The top's stages that
  repair timing now read, at the fast corner, a budget view of the partition:
  its fast view with each output's clock-to-output taken down by the pin's
  hold slack alone plus the 25 ps allowance, to the earliest time that the
  budget lets the top count on (``flow/abstract.tcl``, ``read_libraries
  budget``). The top's repair then gives each output group at least its
  budget, whatever the partition gives above it. Sign-off, flat timing and the
  hand-off read the true view. Run 23's top, read against the budget view of
  run 23's partition with the budgets below, had 20 partition outputs under
  its 12 ps ECO margin and none under 0.
- ``repair_timing -hold`` cannot give an output hold: it puts its cells
  between the output's driver, sized for 24 fF, and the pin, and gives up.
  Run 23's partition missed ``xbar_first`` by 2.5 ps so, and with the budgets
  below its clock tree stage stopped at -21.1 ps on ``xbar_data[79]`` (trial
  on run 23's placement). The partition now puts delay cells ahead of the
  output drivers at its clock tree, global route and ECO stages
  (``flow/output_hold.tcl``); on run 23's placement 461 cells left no output
  short, at 5.91% of the cell area in hold buffers.

The hold budgets of the four output groups are therefore split from run 23's
needs afresh, and the partition carries the rest, since the top's hold
buffers stood at 7.91% of its cell area against the 8% target and the
partition's at 5.50%. The top keeps 20 ps below its need in the status and
ACK groups. In the crossbar groups it keeps 10 ps: each picosecond of hold
that the partition adds at the fast corner costs it about 1.8 at the slow one
(the HB cells' delays), and the groups' setup spare over both sides (78.5 ps
for control and 106.1 ps for data in run 23) then leaves about 25 ps a side
for data and 10 to 26 ps for control. The crossbar data and control setup
budgets move down by that much, and scan out's by 16 ps, since the partition
had 14.4 ps there.

The configuration inputs' minimum is 0, as in the shift mode. With 43 ps in
func the partition added no hold delay there, its shift mode, whose inputs
keep a minimum of 0, missed hold by 24.5 ps on 43 of them, and the same 43
met the comparators' gates with no buffer. The partition's placement now also
buffers every input that meets a logic gate beside its pin (67 on run 23's
placement).

Run 23, setup at the slow corner and hold at the fast one, in ps. Each limit
is the partition's, with the allowance taken off; a partition margin below 0
is the delay that the partition's repair adds in the new build, and its setup
margin is before that delay:

====================  ===  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
group                 dir  top     part.   budget  top     part.   top     part.   budget  top     part.
                           setup   limit   max     margin  margin  hold    limit   min     margin  margin
====================  ===  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
PHY                   in   424.2   574.6   516     91.8    58.6    16.3    -7.4    0       16.3    7.4
crossbar control      out  618.9   697.4   645     26.1    52.4    -15.9   -15.5   -26     10.1    -10.5
crossbar data         out  534.3   640.4   560     25.7    80.4    -21.8   -6.3    -32     10.2    -25.7
credit count          in   501.3   654.6   556     54.7    98.6    60.8    -16.5   20      40.8    36.5
ACK, NAK, credits     out  539.6   684.6   603     63.4    81.6    2.7     -8.5    -18     20.7    -9.5
configuration         in   543.3   744.1   600     56.7    144.1   115.8   22.6    0       115.8   -22.6
status                out  431.6   649.3   571     139.4   78.3    -12.7   -7.0    -33     20.3    -26.0
reset                 in   356.8   691.5   484     127.2   207.5   139.6   -8.8    20      119.6   28.8
scan in               in   552.6   644.1   578     25.4    66.1    76.1    -20.5   26      50.1    46.5
scan out              out  554.5   616.4   586     31.5    30.4    156.8   -36.7   38      118.8   74.7
====================  ===  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

PHY hold stays at 0. Its spare is 23.7 ps at the fast corner, and more hold on
the partition's side costs hold buffers on 260 inputs: a repair margin of
12 ps took 2,701 of them, 8.6% of the cell area against the 8% target.

In run 24 the crossbar control group's setup spare was the thinnest: its
worst top path ran from the partition's ``sts_cancel`` register to the north
band's credit counters through their adders in the same cycle. Placing the
south pair's counters in the spine beside their partitions gained 53.7 ps at
the clock tree stage (trial 24) but cost the register block's read of the
counters 84 ps after routing (the crossbar trials' run record), and the debit
taken one edge later would change the credit window.

The third split, for release 1.2, went to each short group's cause on run 24's
paths rather than moving budgets alone:

- Crossbar control. Run 24's worst path passed seven gates of a credit
  counter's adder, which took the partition pins' debit and restore at its
  inputs (226 ps of the top's 604). The counters now form the base count and
  its two neighbours from their own registers, and the pins only select among
  them. The group's hold moved to the top's side, where its hold-critical
  branch is the north station's beat register and its setup-critical branch
  the counter, so a delay there costs the counter nothing: the minimum went
  from -26 to -8 ps and the partition's control drivers lost their delay
  cells. The setup budget went from 645 to 610 ps.
- Output hold on the partition's side is repaired to 12 ps, and again in the
  ECO below 10 ps, since the delay cells stop at their margin.
- Scan. The top's scan ports moved to the south end of the west window,
  nearest the partitions, and each chain ends at its flop nearest its
  ``scan_out`` pin, through a BUFx4f. Scan in's setup budget went from 578 to
  585 ps.
- Crossbar data and status setup budgets went from 560 to 550 and 571 to
  560 ps, toward the partition's side, which the larger output hold margin
  costs setup.
- The allowance is the measured need above.

PHY hold stays at 0. The partition keeps it at its repair margin of 7 ps: a
margin of 10 ps took 2,769 hold buffers at the clock tree stage (8.4% of the
cell area) in a trial.

Run 25, setup at the slow corner and hold at the fast one, in ps, each side's
worst pin over the four copies after the allowance:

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

Every group keeps 20 ps of setup and 10 ps of hold a side except two.
Crossbar data setup keeps 13.2 ps on the partition's side, whose outputs carry
the delay cells that the 32 ps hold budget asks, because the north station's
beat registers are clocked late at the fast corner. This is the third split
that leaves it near 13 ps (13.6 and 13.2 ps in runs 24 and 25, after the
budget moved from 603 to 560 and 550 ps), and the cause lies in the top's
clock, not in either side's share. PHY hold keeps 9.5 ps on the partition's
side, its repair margin. Both are listed as weaknesses. The flat check on run
25 measured the crossbar control path at +120.5 ps (run 24: +31.0 ps).

Groups with less than 20 ps a side are listed as weaknesses with their figures
from the release build. The flat check holds the top to the same table on
every build, and the partition's sign-off holds the partition to it. In the
shift mode every port gets 40% of the 10 ns period each way, as at the top.

Spare cells
-----------

Both levels carry groups of spare gates, so that a fault found after the
masks are made can be fixed by a metal-only ECO. Every group stands in one
row, 4.914 um wide, and holds 13 cells in 1.327 um2:

==========  ============  =====  =============================================
cell        master        count  use
==========  ============  =====  =============================================
``tie``     TIELOx1       1      holds every input of the group low
``nand2``   NAND2x1       2      NAND2, or an AND with an inverter
``nor2``    NOR2x1        2      NOR2, or an OR with an inverter
``inv``     INVx1         2      inversion, and the select of the mux
``ao21``    AO21x1        1      AND-OR, the netlist's most common complex gate
``mux``     AO22x1        1      2:1 multiplexer with one inverter on the select
``xor2``    XOR2x2        1      XOR2, or XNOR2 with an inverter
``buf``     BUFx2, BUFx4  1 + 1  a weak and a stronger driver
``flop``    DFFHQNx1      1      plain D flop, the scan flop's twin without scan
==========  ============  =====  =============================================

Every cell is LVT, the flavour of 99% of the cells at both levels (run 24).
The x1 drives are the smallest that placement may use, since the ``xp`` sizes
are barred there. The kit has no 2:1 multiplexer, so the AO22 serves with an
inverter on its select. The XOR is the x2, which is smaller than the x1 and is
the one that synthesis picks. The buffers are no HB delay cells, because the
hold buffer target counts every HB cell as a hold buffer. It also counts cells
named ``hold<N>``, and the clock tree stage counts what its own hold repair
adds, so the spares never count as hold buffers. They do count in the cell
area and in the utilization.

The placement stage of each level places the groups after global placement
and after the scan stitch, so that no spare flop joins a chain, and ahead of
repair. Inputs are tied to the group's tie cell and outputs are left open. The
gates, the tie cells and the tie nets are ``dont_touch``, so that repair
leaves them alone. The flop is left free, with its clock pin on ``clk``,
because a held sink stops the tree builder (ODB-0370). Cells are named
``spare_<group>_<cell>`` and tie nets ``spare_<group>_low``, since a net may
not share its name with the tie cell in the Verilog netlist, and the database
keeps the number of groups placed in its ``spare_groups`` property. Detailed
placement then legalizes the groups with the rest.

The grid is derived from the level's cell area C after global placement and
its row area R. The groups take 1% of the cell area, so the pitch is
p = sqrt(R x 1.327 um2 / (0.01 x C)). The grid covers the rows' bounding box
in whole steps no larger than p, with a group at the middle of each tile.
Points on the rows are taken first, under soft blockages too, because repair
places its repeaters there (the top's spine holds about 3,700 cells between
its stations). A point that falls on a macro, a keep-out, a partition or the
notch moves to the nearest row within half a pitch, unless a group already
stands within half a pitch of that place or the place lies under a soft
blockage. The top's band edges get their groups so, and its channels, which
hold the H-tree's arms, none.

=================================  ===================  ===================
figure                             ``rx_port``          ``bremen_rx``
=================================  ===================  ===================
cell area C                        2,744 um2            2,015 um2
row area R                         10,444 um2           43,322 um2
pitch p                            22.5 um              53.4 um
grid                               3 x 9 tiles          5 x 10 tiles
tile                               17.71 x 21.84 um     47.00 x 52.65 um
groups                             27                   22
spare cells                        351                  286
spare area                         35.82 um2            29.19 um2
share of the placed cell area      1.28%                1.03%
share at the clock tree stage      1.12%                0.92%
largest distance, placed           19.74 um             51.37 um
largest distance, clock tree       20.00 um             51.37 um
limit                              22 um                70 um
=================================  ===================  ===================

The distance is Manhattan, from the centre of any logic cell to the middle of
its nearest group. Within the grid it is at most half of the tile's width
plus height, 19.8 um in the partition and 49.8 um at the top, and the limits
leave room for cells that legalization and the later stages move and for the
top's spine, whose single column stands 26 um from its edges. The top's
channels hold no group, and a repeater that placement puts there can lie
further: 60.03 um (``wire14314``) once the scan ports moved to the south end
of the west window, so the top's limit is 70 um. The figures are
from the spare-cell trial on run 24's design (runs record, Spare cells). The
cell area grows about a fifth by the final database, so the groups end near
1.1% of it in the partition and 0.9% at the top. Added to run 24's routed
partition, the 35.82 um2 take its utilization from 54.26% to 54.46%, inside
the 53 to 55% window, with the outline unchanged.

In the partition the clock tree takes the spare flops as sinks. At the top
they pulled the spine's tree apart as sinks (slow skew 78.6 against 52.6 ps,
hold buffers 7.17 against 6.69% of the cell area), so the top's clock tree
stage takes them off ``clk`` before the spine's tree is built and hangs each
on the register tree afterwards: on its nearest leaf within the 60 um reach,
or else through a buffer halfway to the tree buffer whose arrival brings it
nearest the spine's mean.

``make check-spares`` judges the routed or final database of each level
(``scripts/targets/spare_cells.py``). Every group that the placement stage
recorded must be there and unused: its gates and tie cell of the listed
masters and ``dont_touch``, every input on its own tie net, no output
connected, and the flop's clock pin on a net that the tree's buffers lead back
to ``clk``. Every logic cell must lie within the limit above of a group.
``tests/cases/spare_cells/run.sh`` then removes a group, unties an input,
resizes a gate and takes a flop off the clock in copies of the partition's
database, and judges the database itself against a limit 0.1 um under its own
distance. Each must fail.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the flow's settings
to this plan. For ``rx_port`` it checks the outline grid, utilization, the SRAM
column, orientation and keep-outs, the pin groups, the scan chains and the
routing layers. For ``bremen_rx`` it checks the outline grid, the partitions'
origins, orientations and channels, the notch, the pin edges, the chains and
the routing layers.

The target scripts hold the routed partition's utilization to 54% within one
point. CI checks the placed design, which lacks the clock tree, the hold
buffers and the ECO repairs of the routed one, against the same window 2.7
points lower.

``tests/cases/floorplan/run.sh`` breaks one rule at a time in copies of the
placed partition (a moved PHY pin, a pin off the east edge, a rotated SRAM, an
outline off the grid, a cell in a keep-out, a broken chain) and in a copy of
the flow's settings that routes it on M7. The check must fail each copy on the
rule that it breaks.
