# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![bremen_rx routed](runs/bremen_rx_final.png)

**Status:** release 1.0 is signed off; the head is not. Run 22, one
uninterrupted `make THREADS=14 signoff` from a fresh clone at `3a16ba5` with
`build/` linked to an empty folder, built both levels from synthesis to their
final views, gave `SIGNOFF PASS` at both levels, and passed every check of the
project's own. `signoff run --release` then passed at both levels on the same
build, and `runs/signoff.csv` records run 22's figures. That build is release
1.0 (below), and it can be built again from `3a16ba5`.

The head carries the work toward release 1.1: partition budgets split per
port group, a flat check that holds the top to them, and the partition's
insertion measured as the top sees it. Run 23 built it from a fresh clone
(`runs/clean_run23.rst`). The insertion now matches flat timing within 2.5 ps
at every corner, and every setup budget holds on both sides, but run 23 is not
signed off: the partition's sign-off fails on its crossbar control outputs'
hold (-2.5 ps against their budget), on hold in the shift mode (-24.5 ps on
the configuration inputs) and on their port buffers, flat timing misses hold
by 0.4 ps at the fast corner, and the top's hold share falls below its budget
in three groups. The top's own sign-off passes every check but levels (the
partition's run failed) and record (its figures moved: setup +97.1 ps against
+15.0). These are open below.

Every figure in the table comes from run 22 at `3a16ba5`
(`runs/clean_run22.rst`), release 1.0: the sign-off command's where it
measures them, the project's own scripts' elsewhere. The layout picture is
run 22's. Run 23's figures are in its run record.

| target | limit | measured |
|---|---|---|
| core clock, setup | 0.888 ns | rx_port +3.5 ps, top +15.0 ps (sign-off, slow, func); flat +5.2 ps (func, slow) |
| hold | not negative | rx_port +6.1 ps, top +11.7 ps (sign-off, fast); flat +6.0 ps (func, fast), +8.2 ps (shift, fast) |
| port rate | at least 288 Gb/s | 288.00 (bench `test=workload`) |
| cluster rate | at least 1,150 Gb/s | 1,150.88 (bench `test=workload`) |
| bypass latency | at most 11 cycles | 7 (bench `test=workload`) |
| cancel latency | at most 3 cycles | 2 (bench `test=workload`) |
| partition utilization | 54% (53 to 55 accepted) | 53.96% |
| partition outline | 17,800 to 18,300 um2 | 91.584 x 198.72 um, 18,199.6 um2 |
| cluster outline | 121,800 to 124,000 um2 | 235.008 x 527.04 um, 123,858.6 um2 |
| channels between partitions | at most 12 um | 8.64 um |
| SLVT share | at most 35% of cells | rx_port 0.68%, top 2.74% |
| clock insertion | at most 595 ps | rx_port 259.6 ps, cluster 514.8 ps |
| clock skew | at most 100 ps | rx_port 30.9 ps, cluster 81.4 ps; port skew at the top 37.7 ps against 44.4 ps (sign-off, fast) |
| taps within | 20 ps | 9.2 ps |
| H-tree layers | M6 and M7 | 730.9 of 767.3 um (95%) on M6 and M7, the rest in via landings at its pins (`runs/tap_spread_run22.txt`) |
| hold buffers | under 8% of cell area | rx_port 6.13%, top 6.76% |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.34% against 0.5%, top 2.03% against 2.5%, sum 2.38% |
| power | (not a limit) | 237.5 mW for the cluster in the sustained workload, SRAMs at their assumed power (sign-off, typical) |
| cells | about 105,000 planned, corrected to the synthesized 76,000 | 15,957 a partition and 11,632 at the top synthesized, about 75,000 in all (`runs/cell_count.rst`) |
| coverage | 90% of lines and branches | rx_port 99.4% / 98.5%, top 99.6% / 98.6% (sign-off) |
| mutants | 85% and 70% caught | rx_port 90% / 85%, top 100% / 95% (sign-off) |
| scan shift | every chain | all ten chains return 1,990 bits as sent on the final netlists, inverted on the six odd-length chains as their length predicts |
| four-state reset | no unknown control output | top RTL with the partitions' synthesized netlist, and both synthesized netlists, pass; Icarus cannot read `rtl/credit_view.sv` line 43 and `rtl/input_buffer.sv` line 201, so the partition's own RTL is not simulated |
| flat timing | no negative slack | func: setup +5.2 ps (slow), hold +6.0 ps (fast); shift: setup +1,709.1 ps, hold +8.2 ps |

The plan's first estimate was 105,000 cells. The RTL synthesizes to about
16,000 cells a partition and 12,000 at the top, 76,000 in all at the largest
lane buffer depth (8), and the planned size is corrected to that;
`runs/cell_count.rst` has the figures. No logic was added to reach a size.

Figures that rest on the SRAM's abstract, typical-only views are estimates:
the partition's worst setup path ends at an SRAM's write data, and the power
and the static drop count each SRAM at an assumed power (the integration
notes, SRAM abstract views).

## RTL freeze

The RTL is frozen at `d15bdc6`. No later run called for an RTL change: the
misses since were physical. Outlines: the partition `rx_port` 91.584 x
198.72 um (18,199.6 um2); the die 235.008 x 527.04 um (123,858.6 um2), with
the notch of 58.752 x 105.57 um at its north-east corner. Later RTL changes
need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench,
constraints for both modes, both levels at the 54% outline through their
final views, the clean sign-off run (run 22) and the release run on its
build. At the top, detailed routing ends without violation inside its
bound, the H-tree lies on M6 and M7 but for its via landings, the clock
gates are fed within 15 ps of the spine's mean, the ECO finds no port or
clock-leaf work of its own, and routed setup lands within a few picoseconds
of the global-route estimate. The hand-off views, the flat boundary report
(`runs/flat_boundary_run22.txt`), the partition's slack by port group
(`runs/partition_groups_run22.txt`), the tap-spread report
(`runs/tap_spread_run22.txt`) and the integration notes come from run 22.

Closed since release 1.0, on run 23: the partition's insertion written
beside each timing view matches flat timing within 0.5, 2.0 and 2.5 ps at the
slow, typical and fast corners (224.2 ps against 229.2 ps before), and the
spine's tree is balanced to it (1.9 ps after its target at the clock tree
stage). Every port group's setup budget holds on both sides, the crossbar
control group with 44.1 ps on the top's side and 34.4 ps on the partition's
(run 22's top needed 704.9 ps of that group's 663 ps budget).

Open on the head, from run 23 (the run record has the figures):

- The partition's sign-off fails. Its crossbar control outputs miss their
  hold budget by 2.5 ps at the fast corner, where the flow's hold repair
  stopped 2.8 ps short. In the shift mode, hold misses by 24.5 ps on the 43
  configuration inputs, whose functional minimum input delay of 43 ps left
  them without hold delay while the flow repairs the functional mode only,
  and the same inputs now have no port buffer.
- Flat timing misses hold by 0.4 ps at the fast corner, on
  `u_port3/xbar_data[229]` to `xbar3_data[229]_reg`.
- The top is repaired against the partition's timing views, which carry its
  actual output times, not its budget, so nothing holds the top's hold share
  to its budget: it falls below it on crossbar data (-26.8 ps), status
  (-16.7 ps) and ACK, NAK and credits (-5.3 ps). The north station's beat
  registers are clocked up to 63 ps after the partition copies' mean at the
  fast corner, which makes the crossbar data group's hold negative on the
  top's side.
- Hold margins under 20 ps a side remain on PHY (16.3 and 7.4 ps), crossbar
  control, status and ACK, NAK and credits, and the setup margin of the
  partition's scan out is 14.4 ps (the integration notes, Partition budgets).
- The top's hold buffers take 7.91% of its cell area against the 8% target
  (run 22: 6.76%).
- The counters' move into the spine (the crossbar trials' run record) broke
  the register block's read of the counters and was taken out. The crossbar
  control group's lasting fix is the counters' debit taken from the north
  station's register outputs, an RTL change that is not made.
- One boundary register, `sts_cancel_reg`, drives both `xbar_cancel` and
  `sts_cancel`, and in the shift mode the top's share of `scan_in` is
  4,400.6 ps against 40% of the period (the design review, Review of the
  partition budgets).

Open since release 1.0:

- The partition's setup margin is thin in release 1.0: +3.5 ps at the slow
  corner on the write data of SRAM 0, a path that rests on the SRAM's
  typical-only view. Flat setup is +5.2 ps (func, slow), on the same kind of
  path.
- Two mutants are listed as misses in the test plan: the lane fault flag's
  survivor at the partition and the lane overflow within the skew limit at
  the top. The lane lock rule can be delayed by payload that repeats the
  marker value more often than once a period.
- The sign-off drc check samples windows (40 of the partition's 200 and
  255 of the top's 1,272), and its LVS traces metal to pins without
  extracting devices.
- Scan capture (`scan_en` at 0, `scan_mode` at 1) is not a constrained mode
  and was not timed, and no test patterns have been generated.
- The two full ECO rounds keep their own copies of the steps that the spot
  round shares (`flow/eco_common.tcl`). Folding them together changes
  `flow/eco.tcl` and reruns every ECO round of both levels. The spot round's
  detailed route passes over the whole die (about 17 minutes at the top).

## Release 1.0

Release 1.0 is run 22's build of `3a16ba5`. The commits after it, up to
`00b10bf`, which records the release, change no input of any stage: they add run
22's record and reports, the integration notes' figures, this
README, and one shared entry point for the utilization, Vt mix and
hold-buffer scripts, which print the same figures as before on run 20's
databases. `make handoff` builds the views from a clean checkout, and
`make handoff-collect` gathered 18 views from run 22 with a manifest
of sizes, checksums, the commit and the run. The commits after `00b10bf`
carry the release 1.1 work and change the partition's constraints and the
flow, so release 1.0 is built from `3a16ba5`.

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

Release 1.0's weaknesses are the items open since release 1.0 above, and two
that the head addresses: its budgets per port group did not match the cluster
as built (the top used more than its share in eight of nine groups, while
every whole path closed), and the partition insertion written beside its
timing views read 5 ps short of flat timing at the slow corner.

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
| `make handoff`, `make report-flat`, `make report-taps` | both levels to their final views, copied with a manifest into `build/handoff/` (`make handoff-collect` copies an existing build); the worst boundary paths of flat timing and the tap spread, in `build/reports/` |
| `make check-floorplan-bremen_rx` | the top's floorplan, pins and chains on its placement |
| `make check-targets-rx_port`, `make check-targets-bremen_rx` | utilization, Vt mix, hold-buffer share, clock insertion, skew and tap spread, and at the top the IR sum |
| `make check-targets-flat` | flat timing of both final netlists with each copy's SPEF, both modes, slow and fast |
| `make check-budgets-flat` | the top's share of every partition port group against its budget on flat timing (slow and fast), and the partition's insertion in context against the figure beside each timing view (slow, typical and fast) |
| `make check-scan`, `make check-reset` | the scan shift through every chain of the final netlists, and the four-state reset simulation |
| `make check-targets-cases` | each target script failing on a bad input |
| `make sim` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a scratch folder; every stage reruns when the
content of its inputs changes. Hand-off views lie under `build/LEVEL/`:
`7_final.gds`, `7_final.v`, `7_final.spef`, `LEVEL.lef` and
`LEVEL_{slow,typical,fast}.lib`, with the SDCs in `constraints/`.
