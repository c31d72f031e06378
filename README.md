# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![bremen_rx routed](runs/bremen_rx_final.png)

**Status:** release 1.1 (run 24 at `ad1ba0d`) is the last release; release
1.0 (run 22 at `3a16ba5`) stays as it was. The repository's head holds
release 1.2's changes, which are not released, and the mend of the beat-0
decisions in a verdict cycle (`b8f9495`, the section RTL freeze). Run 29
(`runs/clean_run29.rst`) built the head's RTL from synthesis at both levels;
its partition gave `SIGNOFF PASS` (setup +5.6 ps at the slow corner, hold
+1.1 ps in shift at the fast corner). Run 32 (`runs/clean_run32.rst`)
rebuilt run 29's top from its first ECO round with the ECO's late clock
gates, bounded register tree feed, far registers behind the tree's delay
buffers (`cb53c99`, run 31) and capture registers of the partitions'
outputs on later leaves (`c561f72`). Its top gave `SIGNOFF PASS` (setup
+38.4 ps, hold +11.0 ps, port skew 32.8 ps against 44.4, clock slew 58.3
ps against 60), and both levels' figures are recorded in
`runs/signoff.csv`. Every own check passes on that build, `make
check-budgets-flat` included (crossbar control setup on the top's side
+9.0 ps, where run 31 missed by 7.6). Three budget groups keep less than
the 20 ps of setup or 10 ps of hold a side that the plan aims at, listed
below. No release make, `signoff run --release` or hand-off has been made
of runs 29 and 32.

Figures marked run 29 come from its build of `b8f9495` (sign-off at
`24be918`); figures marked run 32 come from its top, built at `662e594`
(whose stage inputs are `c561f72`'s) on run 29's partition, placement,
clock tree and route, with its sign-off run and own checks in the same
clone. Later commits change only documents and one figure in a comment of
the top's ECO steps, which makes `make` run the top's ECO rounds again.
The others come from run 24 at `ad1ba0d` (`runs/clean_run24.rst`). They
are the sign-off command's where it measures them, the project's own
scripts' elsewhere. The layout picture is run 32's top.

| target | limit | measured |
|---|---|---|
| core clock, setup | 0.888 ns | rx_port +5.6 ps (run 29); top +38.4 ps (run 32); flat +8.3 ps (run 32) (slow, func; sign-off, flat own script) |
| hold | not negative | rx_port +5.8 ps (func), +1.1 ps (shift) (run 29); top +11.0 ps (func and shift) (run 32); flat +5.8 ps (func), +6.8 ps (shift) (run 32) (fast) |
| port rate | at least 288 Gb/s | 288.00 (bench `test=workload`, run 29) |
| cluster rate | at least 1,150 Gb/s | 1,150.88 (bench `test=workload`, run 29) |
| bypass latency | at most 11 cycles | 7 (bench `test=workload`, run 29) |
| cancel latency | at most 3 cycles | 2 (bench `test=workload`, run 29) |
| partition utilization | 54% (53 to 55 accepted) | 54.56% (run 29) |
| partition outline | 17,800 to 18,300 um2 | 91.584 x 198.72 um, 18,199.6 um2 |
| cluster outline | 121,800 to 124,000 um2 | 235.008 x 527.04 um, 123,858.6 um2 |
| channels between partitions | at most 12 um | 8.64 um |
| SLVT share | at most 35% of cells | rx_port 0.54% (run 29), top 0.41% (run 32) |
| clock insertion | at most 595 ps | rx_port 257.3 ps (run 29), cluster 513.2 ps (run 32) |
| clock skew | at most 100 ps | rx_port 50.8 ps, port skew 31.1 ps against 44.4 ps (run 29); cluster 90.1 ps, port skew at the top 32.8 ps (run 32) (port skew: sign-off, worst corner; the rest: own scripts, slow corner) |
| taps within | 20 ps | 12.3 ps (run 32, slow) |
| H-tree layers | M6 and M7 | 687.3 of 701.3 um (98%) on M6 and M7, the rest in via landings at its pins (run 24, `runs/tap_spread_run24.txt`) |
| hold buffers | under 8% of cell area | rx_port 7.57% (run 29), top 7.05% (run 32) |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.40% against 0.5% (run 29); top 2.05% against 2.5%, sum 2.45% (run 32) |
| power | (not a limit) | 55.4 mW a partition (run 29), 238.8 mW for the cluster (run 32), in the sustained workload, SRAMs at their assumed power (sign-off, typical) |
| cells | about 105,000 planned, corrected to the synthesized 76,000 | 15,944 a partition (run 29) and 12,054 at the top (run 32) synthesized, about 76,000 in all (`runs/cell_count.rst`) |
| coverage | 90% of lines and branches | rx_port 99.4% / 98.6% (run 29), top 99.6% / 98.6% (run 32) (sign-off) |
| mutants | 85% and 70% caught | rx_port 90% / 85% (run 29), top 100% / 95% (run 32) (sign-off) |
| scan shift | every chain | (run 32) all ten chains return 1,991 bits as sent on the final netlists, inverted on the odd-length chains as their length predicts |
| four-state reset | no unknown control output | (run 32) the top's RTL, with the partitions simulated from their synthesized netlist, and both synthesized netlists pass. Icarus cannot read `rtl/credit_view.sv` line 43 and `rtl/input_buffer.sv` line 201, so the partition's own RTL is not simulated |
| flat timing | no negative slack | func: setup +8.3 ps (slow), hold +5.8 ps (fast); shift: setup +1,719.2 ps, hold +6.8 ps (run 32) |
| partition budgets | each side within its budget | met on the top's side at both corners: least margin +5.5 ps at the slow corner (configuration setup), +5.9 ps at the fast (PHY hold); crossbar control setup +9.0 ps, `make check-budgets-flat` (run 32) |

The plan's first estimate was 105,000 cells. The RTL synthesizes to about
16,000 cells a partition and 12,000 at the top, 76,000 in all at the largest
lane buffer depth (8), and the planned size is corrected to that;
`runs/cell_count.rst` has the figures. No logic was added to reach a size.

Figures that rest on the SRAM's abstract, typical-only views are estimates:
the partition's paths to and from an SRAM, and the power
and the static drop count each SRAM at an assumed power (the integration
notes, SRAM abstract views).

## RTL freeze

The RTL was frozen at `d15bdc6`. Release 1.2 changes two units at the cause
of run 24's thinnest paths, both cycle-identical and reviewed before they were
written (the design review, Review of the timing changes to the RTL): the
credit counters' debit and restore only select among counts formed a cycle
ahead, and the input buffer's write-data selects have registers of their own.
Outlines: the partition `rx_port` 91.584 x 198.72 um (18,199.6 um2); the die
235.008 x 527.04 um (123,858.6 um2), with the notch of 58.752 x 105.57 um at
its north-east corner. Later RTL changes need a reason from a report, a
review or a failing test.

`b8f9495` mends the beat-0 decisions of a flit framed one cycle after the
verdict of a failing flit, which the receiver rules judge against the
committed `E` and `D` (the specification, Receiver rules). The framing now
takes that verdict's outcome for the speculative number and the marking for
dropping, and the input buffer's slot check, tail and emptiness include the
slot that the verdict frees. The testbench's `verdicts` run (`24be918`)
covers it in five cases and failed on the RTL before the mend in every case.
The bench passes 13 of 13 and 14 of 14 runs at the two levels (sign-off,
run 29), `make sim` 11 of 11; coverage is 99.4% and 98.6% at the partition,
mutants 90% and 85%. `make model` was not run again, since neither model
changed and the pipeline model already follows the rule.

The bench top `bremen_rx_bench` holds the testbench and a check of the link
credits' cycles. A delivered flit's credit must leave in the cycle that the
interface gives (Transmit cluster): `M` of a forwarded flit, and one cycle
before a buffered flit's last beat leaves the north pins. The check pairs the
flits at the north pins with the reference model's records as the model does,
and uses the model's test for a bypass. With the input buffer's `read_done`
taken one stage early (`reading[2]`), the `errors` runs of seeds 1 to 3 and
the `credits`, `lanes` and `verdicts` runs fail on it, while `workload`,
`resets`, `sweep`, `registers` and `clearing` pass. With a forwarded flit's
credit expected a cycle early, the `workload` run fails. On the RTL,
`make sim` passes 11 of 11 and the sign-off bench 14 of 14 at the top.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench,
constraints for both modes, both levels at the 54% outline through their
final views, and two signed-off releases. At the top, detailed routing ends
without violation inside its bound, the H-tree lies on M6 and M7 but for its
via landings (run 24), and the ECO's gate buffers, register tree feed and
leaf moves leave every port register within the port skew limit, the
cluster's skew within its target and every partition port group within
its budget on the top's side (run 32).

Closed in release 1.1, on run 24:

- The partition's insertion written beside each timing view matches flat
  timing within 0.5, 2.0 and 2.5 ps at the slow, typical and fast corners
  (release 1.0: 5 ps short at the slow corner), and the spine's tree is
  balanced to it.
- Every port group has its own budget, split from each side's measured need
  (the physical plan, Partition budgets), which the partition signs off
  against and which `make check-budgets-flat` holds the top to on flat timing.
  Every group meets its budget on both sides.
- The top's hold repair reads a view of the partition whose outputs come at
  their hold budget, so its side keeps the budget however much hold the
  partition gives. In run 23 the top's share fell below it by up to 26.8 ps.
- The partition gives its outputs' hold by delay cells ahead of their
  drivers, where the flow's hold repair stopped short (`xbar_first`, -2.5 ps
  in run 23), and buffers every input that meets a logic gate.

Open, and listed as weaknesses of release 1.1:

- The crossbar control group's setup has 0.2 ps on the top's side and 5.5 ps
  on the partition's. Its paths run from the partition's boundary registers
  through the top's credit counters' adders in the same cycle. The fix is the
  counters' debit and restore taken from the north station's register
  outputs, an RTL change with the credit rules' timing, the model, the bench
  and a review of its own, not made. Run 24's own changes (the partition's
  output hold delay and the top's repair against its hold budget) spent the
  group's spare.
- Margins under 20 ps a side (the integration notes, Partition budgets):
  crossbar data setup 13.6 ps on the partition's side and hold 10.6 ps on the
  top's, where the north station's beat registers are clocked late at the fast
  corner; the partition's hold on its output groups and PHY (6.6 to 10.5 ps,
  its repair margin); PHY hold 15.0 ps on the top's side; scan in and scan out
  setup 17.9 and 14.9 ps on the top's side.
- The budget view is not referenced to the mean arrival. Its error is on the
  top's safe side (3 to 8 ps on the pins sampled) and costs the top hold
  buffers, which take 7.41% of its cell area against the 8% target. Outputs
  more than 25 ps short alone are left unshifted without a message. The 25 ps
  output hold allowance is larger than the 12 to 18 ps measured on seven pins.
  (The design review, Review of the second split.) Release 1.2 sets the view
  from the budget and the mean, lists the outputs left as they are, and sets
  the allowance from every pin measured.
- The shift mode's hold of the credit count, reset and scan in groups rests on
  their natural paths, since the flow repairs hold in func only; run 24 passes
  it.
- One boundary register, `sts_cancel_reg`, drives both `xbar_cancel` and
  `sts_cancel` (synthesis merges the two registers of the RTL, and the shared
  inverter costs the path about 3 ps, so release 1.2 leaves it), and in the shift mode the top's share of `scan_in` is
  4,400.6 ps against 40% of the period (the design review, Review of the
  partition budgets).
- The partition's skew is 46.1 ps (release 1.0: 30.9 ps). Examined since: its
  ends are the deskew entry registers behind gates at two depths of the
  gates' tree, one delay buffer apart, and it costs no margin (the physical
  plan, Clock).
- Both levels' SDCs source the sign-off command's helper
  (`/opt/signoff/sdc.tcl`) for the mean clock arrival. The hand-off now also
  carries SDCs for each level, mode and corner with that reference written
  out, which need no helper, and `make check-handoff-sdc` compares their
  slack on the hand-off's views with sign-off's. On run 24 they give the
  helper's slack on those views exactly, but 10 of 24 figures miss
  sign-off's by more than 0.5 ps (up to 8.2 ps of shift hold at the top),
  because the hand-off's SPEF has no via resistance and sign-off reads the
  clock gates' library arcs without their `when` conditions (the integration
  notes, Resolved constraints). `make handoff-collect` therefore fails on
  run 24's build. On run 25's build, whose SPEF carries the via resistance,
  it passes: every func figure equals sign-off's, and shift, which the kit's
  clock-gate views read up to 12.2 ps above sign-off, is printed without a
  verdict.
- The partition's setup margin is thin: +3.7 ps at the slow corner on the
  write data of SRAM 0, a path that rests on the SRAM's typical-only view.
  Flat setup is +5.4 ps (func, slow), on the same kind of path.
- Two mutants are listed as misses in the test plan: the lane fault flag's
  survivor at the partition and the lane overflow within the skew limit at
  the top. The lane lock rule can be delayed by payload that repeats the
  marker value more often than once a period, and a searching lane can lock
  on payload that holds the marker value in two words a period apart, whose
  beats then fail their CRC until that lane loses lock (the specification,
  Alignment markers).
- The sign-off drc check samples windows (40 of the partition's 200 and
  255 of the top's 1,272), and its LVS traces metal to pins without
  extracting devices.
- Scan capture (`scan_en` at 0, `scan_mode` at 1) is not a constrained mode
  and was not timed, and no test patterns have been generated.
- The top's ECO steps read the partitions' mean insertion in three places
  (`flow/top/eco_steps.tcl`: the cluster target, the capture registers'
  step and the cluster hold inputs), and the clock tree stage in a fourth
  (`flow/top/htree.tcl`). Folding them into one changes stage inputs and
  reruns the top from its clock tree stage, so it waits for the next build.
- The two full ECO rounds keep their own copies of the steps that the spot
  round shares (`flow/eco_common.tcl`). Folding them together changes
  `flow/eco.tcl` and reruns every ECO round of both levels.

## Release 1.2 changes, not released

What changed from release 1.1, and why (run 24's paths and reviews):

- **Crossbar control.** The counters' adder took the partition pins' debit and
  restore at its inputs (226 ps of the top's 604). The pins now only select
  among counts formed a cycle ahead, mapped apart in synthesis. The group's
  hold moved to the top's short branch (minimum -26 to -8 ps), so the
  partition's control drivers carry no delay cell.
- **Partition setup.** The write-data selects, decoded after `hold_index`,
  now have registers of their own.
- **Budgets.** The allowance is the need measured on every pin of run 24
  (input setup 30, output setup 27, output hold 21 ps). The budget view is set
  from each group's budget and the mean clock arrival and lists outputs
  earlier than their budget. The output hold step repairs to 12 ps with a
  setup guard of 2.0, ahead of the stage's own hold repair. Crossbar control,
  crossbar data, status and scan in budgets moved (the physical plan,
  Partition budgets).
- **Scan.** The top's scan ports sit at the south end of the west window, each
  chain ends at its flop nearest its `scan_out` pin through a BUFx4f.
- **Spare cells** at both levels: 27 groups (351 cells, 35.8 um2, 1.09% of the
  cell area) in the partition and 23 (299 cells, 30.5 um2, 0.94%) at the top,
  every logic cell within 20.1 and 59.6 um of a group (run 25; the physical
  plan, Spare cells). Scan leaves the spare flops out.
- **Hand-off SDCs** for each level, mode and corner with the mean-arrival
  reference written out, read with no helper of the sign-off command; `make
  check-handoff-sdc` gives sign-off's func slack on run 25's build exactly, at
  every corner. Every extraction now carries the kit's via resistance.
- **Top clock tree.** Registers that the tool hangs on the clock gates' tree
  get a delay buffer of their own, and far registers are chosen before any
  moves (EST-0104 in a trial).

Run 25's figures against release 1.1, with the budget margins, are in its run
record. Every port group now keeps 20 ps of setup and 10 ps of hold a side,
except crossbar data setup on the partition's side (13.2 ps) and PHY hold on
the partition's side (9.5 ps). The crossbar control path closes at +120.5 ps
flat (release 1.1: +31.0 ps), and the top's margin on it is 22.5 ps (0.2 ps).
Cells, run 25: 15,918 a partition and 12,054 at the top synthesized, with 351
and 299 spare cells on top of them after placement.

Run 26 (`runs/clean_run26.rst`) built release 1.2 again with fixes for run
25's misses, in one fresh clone at 14 threads:

- **The partition's spare flop clock slew.** A spare flop on a leaf of spare
  flops alone, more than 8 um from the leaf's buffer, gets a buffer of its
  own beside it. Run 26's partition gave `SIGNOFF PASS` on a whole sign-off
  run of its build: clock slew 51.2 ps at the typical corner against 60,
  setup +5.7 ps (slow), hold +2.5 ps (fast, func) and +1.9 ps (fast, shift).
  Its figures are not recorded.
- **The top's clock gates behind the tool's long-wire repeaters.** A gate fed
  by one of them, and more than 15 ps late at the fast corner, is fed from a
  nearer gate's buffer. On run 26's placement the tool fed all four north
  gates from leaves 256 and 261 um up the spine, and the rule moved none;
  after routing (before the ECO) the north gates' registers lay on average
  within -29.1 and +22.5 ps of the mean of all registers, the latest at
  +35.2 ps (run 25, routed: station 3's +46.0 ps on average at the fast
  corner).
- **Flat hold on the crossbar credit inputs.** The top's ECO repairs their
  hold against the partitions' earlier clock.
- **Port buffers.** Placement buffers ports that meet a logic gate, the ECO any
  port still bare in front of a register or a gate (run 25's `scan_in[9]`).
  The clock ports are marked as clocks.

Run 27 (`runs/clean_run27.rst`) built the fixes for run 26's open items, at
14 threads, on run 26's partition:

- **Hold cells on the PHY inputs.** The lane gates of each south station
  hang on a buffer of their own and the stations on one lane root, whose
  feed the clock tree stage chooses by trial, measuring the 1,024 lane
  registers again after each move. The lanes are held within 20 ps of the
  mean at the slow corner, since run 27's first whole build routed them
  18 to 19 ps earlier there than the estimate (-47.5 ps against the port
  skew limit of 44.4). Hold cells at the clock tree stage: 6.44% (run 26:
  8.30%).
- **North gates.** The north stations' gates hang on a branch of the H-tree
  up the middle of the spine, whose last repeater stands at their centre, in
  place of the tool's feed through two long-wire repeaters from 260 um down
  the spine, which routed station 2's registers 55.1 ps late at the fast
  corner once the lanes had moved the mean (first try).
- **The spine's lag.** On the routed top the spine's mean arrives 10.0 ps
  before the partitions' at the fast corner (run 26: 30.4 ps after), so the
  credit inputs' second minimum input delay is 0. The ECO puts delay cells on
  those inputs itself where they fall short, in place of the tool's repair
  that stalled in run 26.
- **The partition's setup.** Feeding the crossbar data multiplexer's select
  registers one stage up the clock tree was tried in the first whole build
  and reverted: the added load slowed the other leaves of that net, and the
  partition ended at -0.9 ps (SRAM 0's write data). The partition stays at
  run 26's build (+5.7 ps).

Run 28 (`runs/clean_run28.rst`) built the fix for run 27's port skew miss,
at 14 threads, on run 26's partition and placement, from the top's clock
tree stage on:

- **No leaf behind another leaf.** The clock tree stage's trim of late and
  early leaves had fed seven leaves from other leaves' nets, and the
  second leaf stage routed at 56 ps where the estimate read 26: run 27's
  `g_station[1].u_north.g_vc[0].u_counter.credit_return_reg` came 88.4 ps
  after the mean. The trim no longer feeds a leaf from a buffer that drives
  a register. It fed 6 leaves again where it had fed 29, and the hold cells
  at the clock tree stage fell from 6.44% to 5.20% of the cell area.
- **Port registers in the ECO.** Routed, six `credit_return_reg` of
  stations 0 and 2 still came 45.8 to 48.5 ps after the mean, behind one
  branch of the free tree that extracted at about twice its estimated
  capacitance. The top's ECO now reads the port registers on the
  extraction and feeds each one more than 34 ps from the mean from a leaf
  within 60 um that puts it nearer (the physical plan, Clock). The first
  round moved 23; the top's port skew at sign-off is 36.0 ps (slow).
- **Result.** `SIGNOFF PASS` at both levels on one sign-off run each with
  `--record` in the build's clone. The top ended at setup +29.2 ps and
  hold +8.1 ps with no routing violation (run 27's south-edge violations
  are gone: its rounds put in 443 and 4 hold buffers, run 28's 246 and 43),
  and its hold cells take 7.34% of its cell area. The partition's build is
  run 26's, unchanged (setup +5.7 ps, hold +1.9 ps in shift at the fast
  corner).

Run 29 (`runs/clean_run29.rst`) built the verdict-cycle mend from synthesis
at both levels; its partition signed off, and its top came out of the first
ECO round with 23 port registers over the port skew limit. Run 30
(`runs/clean_run30.rst`) rebuilt that top from its first ECO round:

- **The register tree's feed.** Routed, the tool's register tree ran 20 to
  35 ps later against the gated trees than the clock tree stage had
  estimated, as a whole branch, which no leaf move mends. Each ECO round now
  measures every port register that the mean counts and may feed the
  register tree's root from a net further up the tool's delay chain (the
  physical plan, Clock). The first round fed it two buffers up (-50.2 ps,
  slow), the second moved 7 port registers to nearer leaves, and the top's
  port skew at sign-off is 35.7 ps (slow; run 29 before the ECO: 64.4 ps).
- **Result.** Setup +46.5 ps and hold +8.5 ps at sign-off with no routing
  violation; every group passed but `clocks`, on one pin's clock slew. The
  cluster's skew and two budget groups on the top's side missed their
  targets.

Run 31 (`runs/clean_run31.rst`) rebuilt that top again from its first ECO
round:

- **Late clock gates.** Routed, every clock gate's registers came 32 to 54
  ps before the cluster's target (the taps' mean plus the partitions'
  insertion) at the slow corner, and the north stations' crossbar data
  registers behind them spent the top's side of that budget. Each ECO round
  now puts up to two BUFx4 ahead of an early gate's clock pin, bounded by
  the setup that its registers launch and the hold that they capture (the
  physical plan, Clock). The two rounds put 19 ahead of 16 gates.
- **A bounded feed.** The register tree's feed may no longer put the tree's
  first register before the first one off it; it moved one buffer up
  (-25.1 ps, slow), and the cluster's skew is 90.5 ps (run 30: 105.9).
- **Far registers behind the tree's delay buffers.** The far register step
  also reads the registers on the clock tree stage's leaf delay buffers;
  `rst_n_reg` got a buffer halfway, and the worst clock slew is 57.1 ps
  (run 30: 77.3 ps against 60). `flow/top/clock_spot.tcl`, written for the
  same pin, stays in the tree outside the build and CI; it runs as the spot
  round's last step at `4c2255d` (run 30's trial, stopped).
- **Result.** `SIGNOFF PASS` on the top with `--record` (setup +41.1 ps,
  hold +11.5 ps, port skew 32.9 ps), no routing violation, hold cells
  7.03%. Crossbar data setup on the top's side is +37.0 ps (run 30:
  -30.7); crossbar control setup was -7.6 ps, which run 32 mends.

Run 32 (`runs/clean_run32.rst`) rebuilt that top again from its first ECO
round:

- **Capture registers on later leaves.** Each ECO round now reads the
  top's share of every partition output pin with a setup budget on its
  extraction, path by path, and feeds each register that a path over the
  budget less 10 ps ends at from the least late leaf within reach that
  clocks it late enough, bounded by its launch setup and capture hold (the
  physical plan, Clock; `c561f72`). The first round moved 14 of port 1's
  credit counter registers, the second found none over.
- **Result.** `SIGNOFF PASS` on the top with `--record` (setup +38.4 ps,
  hold +11.0 ps, port skew 32.8 ps, clock slew 58.3 ps), no routing
  violation. `make check-budgets-flat` passes at both corners: crossbar
  control setup on the top's side is +9.0 ps (run 31: -7.6).

Open (runs 28 to 32):

- **The partition's own setup** is +5.6 ps at the slow corner (run 29;
  run 28: +5.7 ps), short of the +20 ps aim. Registers of their own for the
  write-data selects (run 25) and an earlier clock for the multiplexer's
  select (run 27, reverted) did not reach it; what limits it is the
  select's fan-out into the crossbar data registers. The flow's setup
  repair stops at its margin, 10 ps at the clock tree and route stages and
  5 ps in the ECO, under the aim; on run 26's final database 31 of the
  partition's endpoints lie under 20 ps (30 of them crossbar data
  registers). A repair to the aim has 0.44 points of utilization to spend
  before the 55% bar (run 29: 54.56%), and is not built.
- **Budget margins on the top's side** (run 32, `make check-budgets-flat`)
  short of the 20 ps of setup and 10 ps of hold a side; every other group
  keeps both on the top's side.
  - PHY hold 7.1 ps (slow) and 5.9 ps (fast, `phy_data[151]` of
    `u_port1`). The PHY inputs' hold counts from the spine's mean, which
    lies before the partitions' at the fast corner, since the lane root is
    tuned early to save the top's hold cells.
  - Crossbar control setup 9.0 ps (`xbar_cancel` of `u_port1`, slow): the
    ECO step aims the capture registers 10 ps inside the budget on the
    top's own extraction.
  - Configuration setup 5.5 ps (`cfg_marker_period[10]` of `u_port0`, slow;
    run 31: 23.0 ps). Both clocks moved by under 0.3 ps; the ECO's full
    reroute routed the wire between two long-wire repeaters 10.7 ps slower,
    and the path reached the pin 17.2 ps later. The top's own slack on it
    is +85.4 ps, so no repair reads the budget there; a slow budget view,
    as the fast one serves hold, would let it.
- **Gate buffers by estimate.** The gate step chooses its count by the
  libraries' BUFx4 delay (30 ps slow, 19 fast), and one moved a gate's
  registers 21 to 26 ps and 12 to 15 ps; the second round mends part of
  the shortfall. Lanes 2 and 3 of stations 0 and 1 stay 33 to 36 ps early
  at the slow corner, since their registers' hold allows no buffer.
- **The clock tree estimate.** The placement estimate of the spine's trees
  errs by up to 20 ps either way after routing (runs 27 and 28), and by 20 to
  35 ps for the register tree as a whole against the gated trees (run 29).
  The ECO corrects the register tree's feed and the port registers on its
  leaves, and the gates' delay; the registers on the tree stage's leaf
  delay buffers rest on its choice. The ECO's prediction for a moved
  register leaves out the longer wire to its new leaf (10 to 14 ps in run
  28), and the register tree feed's prediction read 32.0 ps where the
  route gave 37.9 ps (run 30).
- The spot ECO round repairs slew, capacitance and fanout only. A setup
  repair there, tried on run 27's first partition, swapped five cells'
  threshold voltage and left +7.3 ps, but routing their nets again did not
  converge in half an hour; a swap that keeps the footprint needs no route,
  and that is not built.
- **The release.** No release make has been run of these changes: one
  `make THREADS=14 signoff` from a fresh clone of the release commit with
  the record check included, `signoff run --release`, `make
  handoff-collect`, and the targets table from that run. A fresh clone of
  `f3571e1` rebuilt run 28's partition to the same extraction but flipped 5
  lane flops of the top's placement, so the top's figures of two builds of
  one commit can differ by more than the record's 2%.

## Release 1.1

Release 1.1 is run 24's build of `ad1ba0d` (`runs/clean_run24.rst`). It
changes the partition's constraints and the flow, not the RTL:

- The partition budgets are split per port group, ten groups with the
  crossbar beats split into control and data, from the measured needs of both
  sides, and the partition's outputs are timed at the top's heaviest and
  lightest loads (24 and 1.5 fF). Release 1.0 gave the top 420 ps on every
  input and 360 ps on every output, and the top used more than that in eight
  of nine groups, while every whole path closed.
- `make check-budgets-flat`, one of `make signoff`'s own checks, holds the top
  to the budgets on flat timing and the partition's insertion to flat timing.
- The partition's insertion is measured with the tap buffer's slew at its
  clock pin. Release 1.0's read 5 ps short of flat timing at the slow corner.
- The top's repair reads the partition's budget view, the partition gives its
  outputs' hold by delay cells ahead of their drivers and buffers its inputs
  that meet logic, and the configuration inputs keep no minimum delay, as in
  shift.

The commits after `ad1ba0d` change no input of any stage: they add run 24's
record, reports and pictures, the recorded figures, the documents and this
README, and the hand-off collector's copy of the files that an SDC reads.
`make handoff-collect` gathered 19 views from run 24's build with a manifest
of sizes, checksums, the commit and the run, the partition's port budgets,
which its functional SDC reads, among them. The collection now also writes the 12
resolved SDCs and runs their check, and it fails on run 24's build as
described above.

| tool | version |
|---|---|
| OpenROAD | 26Q2 |
| Yosys | 0.69 (with `read_slang`) |
| OpenSTA | 3.1.0 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30.8 |
| `signoff` | 1.6d |
| ASAP7 platform | as installed under `$FLOW_HOME/platforms/asap7` |

## Release 1.0

Release 1.0 is run 22's build of `3a16ba5` (`runs/clean_run22.rst`), with
`SIGNOFF PASS` at both levels in the make and in `signoff run --release`, and
18 hand-off views gathered by `make handoff-collect` with a manifest. It is
built from `3a16ba5`, since later commits change the partition's constraints
and the flow. Its weaknesses are release 1.1's above, but for the items that
release 1.1 closed, and two more: its budgets per port group did not match the
cluster as built, and the partition insertion written beside its timing views
read 5 ps short of flat timing at the slow corner.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking top-level testbench, flit-level reference model, test plan |
| `model/` | Murphi models of the link protocol and the port pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `scripts/` | the project's own checks: floorplan, scan shift, four-state reset, targets |
| `doc/` | specification, interface, physical plan, integration notes, design review |
| `runs/` | the run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, the ASAP7 platform under
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off. `make model` also
needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | lock, design, bench, coverage and mutants at both levels; the Verilator bench with the register block's clearing check (`make sim`); `rx_port` through placement; early sign-off of both levels; the floorplan check and its bad cases (about 13 minutes) |
| `make` | both levels to GDS, with the partition's and the top's LEF and Liberty views (one corner a session) |
| `make signoff` | `make`, then `signoff run` at each level and the project's own checks below; fails at the end if any step failed |
| `make handoff`, `make report-flat`, `make report-taps` | both levels to their final views, copied with a manifest and SDCs that need no helper into `build/handoff/` (`make handoff-collect` copies an existing build and runs `make check-handoff-sdc`); the worst boundary paths of flat timing and the tap spread, in `build/reports/` |
| `make check-handoff-sdc` | each resolved SDC of the hand-off timed on the hand-off's own views, against sign-off's worst setup and hold slack within 0.5 ps |
| `make check-floorplan-bremen_rx` | the top's floorplan, pins and chains on its placement |
| `make check-targets-rx_port`, `make check-targets-bremen_rx` | utilization, Vt mix, hold-buffer share, clock insertion, skew and tap spread, and at the top the IR sum |
| `make check-targets-flat` | flat timing of both final netlists with each copy's SPEF, both modes, slow and fast |
| `make check-budgets-flat` | the top's share of every partition port group against its budget on flat timing (slow and fast), and the partition's insertion in context against the figure beside each timing view (slow, typical and fast) |
| `make check-scan`, `make check-reset` | the scan shift through every chain of the final netlists, and the four-state reset simulation |
| `make check-spares` | the spare cell groups of both levels intact, and every logic cell within the plan's distance of one; then its bad cases |
| `make check-targets-cases` | each target script failing on a bad input |
| `make sim` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a scratch folder; every stage reruns when the
content of its inputs changes. Hand-off views lie under `build/LEVEL/`:
`7_final.gds`, `7_final.v`, `7_final.spef`, `LEVEL.lef` and
`LEVEL_{slow,typical,fast}.lib`, with the SDCs in `constraints/`.
