# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![bremen_rx routed](runs/bremen_rx_final.png)

**Status: not signed off.** The partition's outline was widened to
91.584 um for 54% utilization, as the locked limits now require, and the
closure flow was changed at several stages. Both levels were rebuilt at the
new outline stage by stage: the partition `rx_port` (run 18) passes every
check of the machine's `signoff` command but the record, whose areas are
still the previous outline's, and the top `bremen_rx` (run 20) fails the
clocks check on one lane's port registers (port skew 49.3 ps against 44.4)
besides the record and the levels check that follows the partition's
verdict. The one clean `make signoff` from a fresh checkout, which alone can
sign the design off, has not been run. The earlier `SIGNOFF PASS` at both
levels (runs 13 and 17, judged at `a3897de`) was at the previous outline,
from builds made stage by stage, and no longer stands for the design.

The figures below are the sign-off command's where it measures them and the
project's own scripts' elsewhere, from the runs named in the last column
(`runs/runs.rst`, `runs/closure.rst`). Run 18 is `rx_port`, built on the flow
of `de89b35`; run 20 is the top on run 18's views, built at `de89b35` and
judged at `27b2c5e`. The layout picture is run 20's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 0.888 ns | rx_port +3.5 ps; top +12.8 ps (sign-off, slow, func); flat +4.5 ps | 18; 20; 20 |
| hold | not negative | rx_port +6.1 ps; top +11.4 ps (sign-off, fast); flat +6.0 ps (func), +8.2 ps (shift) | 18; 20; 20 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% (53 to 55 accepted) | 53.96% | 18 |
| partition outline | 17,800 to 18,300 um2 | 91.584 x 198.72 um, 18,199.5 um2 | 18 |
| cluster outline | 121,800 to 124,000 um2 | 235.008 x 527.04 um, 123,859.6 um2 | 20 |
| channels between partitions | at most 12 um | 8.64 um | 20 |
| SLVT share | at most 35% of cells | rx_port 0.68%; top 2.75% | 18; 20 |
| clock insertion | at most 595 ps | rx_port 259.6 ps; cluster 515.7 ps | 18; 20 |
| clock skew | at most 100 ps | rx_port 30.9 ps; cluster 94.8 ps; port skew at the top 49.3 ps against 44.4 (sign-off, 64 registers of one lane) | 18; 20 |
| taps within | 20 ps | 8.6 ps | 20 |
| hold buffers | under 8% of cell area | rx_port 6.13%; top 6.50% | 18; 20 |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.34% against 0.5%; top 2.03% against 2.5%; sum 2.38% | 18; 20 |
| cells | about 105,000 planned, corrected to the synthesized 76,000 | 15,957 a partition and 11,632 at the top synthesized, about 75,000 in all | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | rx_port 99.4% / 98.5%; top 99.6% / 98.6% (sign-off) | 18; 20 |
| mutants | 85% and 70% caught | rx_port 90% / 85%; top 100% / 95% (sign-off) | 18; 20 |
| scan shift | every chain | all ten chains shift 1,990 bits as sent on the final netlists | 20 (with run 18) |
| four-state reset | no unknown control output | RTL and synthesized netlist pass | `make check-reset` at `27b2c5e` |
| flat timing | no negative slack | func: setup +4.5 ps (slow), hold +6.0 ps (fast); shift: setup +1,707.7 ps, hold +8.2 ps | 20 |

The plan's first estimate was 105,000 cells. The RTL synthesizes to about
16,000 cells a partition and 12,000 at the top, 76,000 in all at the largest
lane buffer depth (8), and the planned size is corrected to that;
`runs/cell_count.rst` has the figures. No logic was added to reach a size.

## RTL freeze

The RTL is frozen at `d15bdc6`. No later run called for an RTL change: the
misses since were physical. Outlines: the partition `rx_port` 91.584 x
198.72 um (18,199.5 um2); the die 235.008 x 527.04 um (123,859.6 um2), with
the notch of 58.752 x 105.57 um at its north-east corner. Later RTL changes
need a reason from a report, a review or a failing test.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench,
constraints for both modes, and both levels at the new outline through their
final views (runs 18 and 20). At the top, detailed routing now ends without
violation inside its bound (7 of 16 passes), the H-tree lies 95% on M6 and
M7, the ECO finds no port or clock-leaf work of its own, hold keeps 11.4 ps
after the ECO's reroute, and routed setup landed within 0.5 ps of the
global-route estimate.

Open:

- The clean `make signoff` from a fresh checkout at both levels, with the
  project's own checks, and `runs/signoff.csv` taken from it. Until it has
  passed the design is not signed off. `runs/signoff.csv` still holds the
  previous outline's areas, so the record check fails at both levels, and the
  top's levels check with it.
- Port skew at the top: the 64 capture flops of station 0's lane 0 arrive
  49.3 ps (typical) and 56.0 ps (fast) from the port registers' mean, against
  44.4 ps (run 20). Their clock gate hangs on a leaf 370 um north, because
  the tool clusters the clock gates as macro sinks up to 397 um apart. A 50
  um gate cluster moved the spine's mean arrival 25 ps past its target at
  the clock tree stage and was not kept; the fix is open.
- The partition's setup margin is thin: +3.5 ps at the slow corner on the
  write data of SRAM 0, a path that rests on the SRAM's typical-only view.
  The estimate correction brought the routed slack within 18.5 ps of the
  global-route estimate, against 76 ps before (`runs/estimates.rst`). Flat
  setup is +4.5 ps.
- The rebuilds were made stage by stage. rx_port's ECO2, final and abstract
  stamps were rewritten by hand after an edit that does not reach the
  partition, and their outputs touched.
- Two mutants are listed as misses in the test plan: the lane fault flag's
  survivor at the partition and the lane overflow within the skew limit at
  the top. The lane lock rule can be delayed by payload that repeats the
  marker value more often than once a period.
- Flat timing shows the top using more than its budget on eight of the nine
  partition port groups while every whole path closes on the partition's
  unused share (the integration notes, Partition budgets).
- The release views, reports and `signoff run --release` wait on the clean
  run.
- The sign-off drc check samples windows.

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
| `make check-scan`, `make check-reset` | the scan shift through every chain of the final netlists, and the four-state reset simulation |
| `make check-targets-cases` | each target script failing on a bad input |
| `make sim` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |

`build/` may be a link to a scratch folder; every stage reruns when the
content of its inputs changes. Hand-off views lie under `build/LEVEL/`:
`7_final.gds`, `7_final.v`, `7_final.spef`, `LEVEL.lef` and
`LEVEL_{slow,typical,fast}.lib`, with the SDCs in `constraints/`.
