# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![bremen_rx routed](runs/bremen_rx_final.png)

**Status: signed off at both levels.** Both levels are laid out at full size
to GDS on the current flow, and both pass every check of the machine's
`signoff` command: the partition `rx_port` (run 13, `SIGNOFF PASS`) and the
top `bremen_rx` (run 17, `SIGNOFF PASS`), with no pending row. Both were
judged at `a3897de`. The figures below are the sign-off command's where it
measures them and the project's own scripts' elsewhere, from the runs named
in the last column (`runs/runs.rst`). Run 13 is `rx_port`, built at
`042ec54`; run 17 is the top, built at `82f914d` through routing and at
`a3897de` from the first ECO round on, on run 13's views
(`runs/gap_rows.rst`). The layout picture is run 17's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 0.888 ns | rx_port +16.9 ps; top +23.9 ps (sign-off, slow, func); flat +17.7 ps | 13; 17; 17 |
| hold | not negative | rx_port +5.3 ps; top +1.5 ps (sign-off, fast, both modes); flat +1.5 ps | 13; 17; 17 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% (51 to 57 accepted) | 55.99% | 13 |
| channels between partitions | at most 12 um | 8.64 um | 17 |
| SLVT share | at most 35% of cells | rx_port 0.41%; top 1.53% | 13; 17 |
| clock insertion | at most 595 ps | rx_port 267.0 ps; cluster 520.2 ps | 13; 17 |
| clock skew | at most 100 ps | rx_port 40.5 ps; cluster 92.8 ps | 13; 17 |
| taps within | 20 ps | 7.9 ps | 17 |
| hold buffers | under 8% of cell area | rx_port 6.44%; top 6.14% | 13; 17 |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.40% (VDD) against 0.5%; top 1.99% against 2.5%; sum 2.39% | 13; 17 |
| cells | about 105,000 | 15,957 a partition and 11,632 at the top synthesized, about 75,000 in all | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | rx_port 99.4% / 98.5%; top 99.6% / 98.6% (sign-off) | 13; 17 |
| mutants | 85% and 70% caught | rx_port 90% / 80%; top 100% / 90% (sign-off) | 13; 17 |
| scan shift | every chain | all ten chains shift 1,990 bits as sent on the final netlists (rx_port 1,926 and 1,925 stages, top 1,499 and 1,499) | 13 and 17 |
| four-state reset | no unknown control output | RTL and synthesized netlist pass | `make check-reset` at `a3897de` |
| flat timing | no negative slack | func: setup +17.7 ps (slow), hold +1.5 ps (fast); shift: setup +1,763 ps, hold +2.0 ps | 17 |

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## RTL freeze

The RTL is frozen at `d15bdc6`. Run 15's reports called for no RTL change:
its two misses were a port buffer and a clock leaf, both physical, and run 17
closed them in the ECO without one. Measured
outlines: the partition `rx_port` 88.128 x 198.72 um (17,512.8 um2); the die
228.096 x 527.04 um (120,215.7 um2), with the notch of 57.024 x 105.57 um at
its north-east corner. Later RTL changes need a reason from a report, a
review or a failing test.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench,
constraints for both modes, and both levels to GDS with their abstract and
timing views. Both levels pass every check of the sign-off command, judged
at `a3897de`: bench, coverage, mutants, gate-level simulation from random
starts, equivalence, crossings, placement, macros, routing (0 violations),
the grid and its static drop, DRC on the sampled windows and LVS as far as
the kit's decks go, parasitics, timing in both modes at every corner, clocks
(worst clock slew 49.9 ps at the top), electrical rules (no port meets a
logic gate unbuffered) and power (rx_port 54.8 mW, cluster 237.7 mW). The
project's floorplan check, the scan shift through all ten chains, the reset
check, flat timing in both modes at both corners, the IR sum and the clock,
utilization, Vt and hold-buffer targets pass on runs 13 and 17.
`signoff/pending` is empty.

Open: nothing that a check reports. The thin margins and the known
weaknesses are these:

- Hold at the top is +1.5 ps at the fast corner (sign-off and flat timing
  alike), on a scan input of a crossbar output register
  (`xbar0_last_reg` to `xbar0_data[254]_reg/SI`); the hold repair's margin of
  8 ps was met before extraction but not after, and the second ECO round,
  finding no miss, passed the database through.
- The top's detailed routing stops at its 16-pass bound with one short at
  `u_port2`'s `xbar_valid` pin (reached by a via stack inside the partition),
  in runs 15 and 17 alike; the ECO's full reroute cleared it in both. The
  ECO's extra pass over nets left in violations has not yet run to its end
  on any database.
- `make signoff` has not been run from a clean checkout in one go: the
  results come from `make` stage by stage over several sessions, each stage
  rerun when its inputs' content changed. A clean clone of `71669fb` built
  `rx_port` with `make THREADS=5` through routing, and every stage's output
  (synthesis to `6_route.odb`) came out byte for byte equal to run 13's,
  the SPEF but for its date line; it was stopped before the ECO rounds,
  which were not compared.
- The lane lock rule can be delayed by payload that repeats the marker value
  more often than once a period; the rule that a clearing write and a
  counter event in one cycle leave the counter at 1 is not checked at the
  pins; mutants survive at the partition (lane overflow, lock candidate,
  reset of self-clearing registers, a write into a free slot) and at the
  top, and the test plan explains the ones that change nothing at the
  ports; the cluster is about 28% smaller than the planned cell count.
- The H-tree's nets route on M4 to M7 with every clock net, since the global
  router takes one layer range for all clock nets.
- The partition's routing is 39 ps short at the slow corner before the ECO
  (run 13), which the two ECO rounds close.
- The south capture flops and their hold buffers fill the bottom 10 um of
  the spine.
- The sign-off drc check samples windows (244 of 1,219 at the top, 36 of 180
  at the partition).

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
| `make ci` | lock, design, bench, coverage and mutants at both levels; `rx_port` through placement; early sign-off of both levels; the floorplan check and its bad cases (about 11 minutes) |
| `make` | both levels to GDS, with the partition's and the top's LEF and Liberty views (one corner a session) |
| `make signoff` | `make`, then `signoff run` at each level and the project's own checks below; fails at the end if any step failed |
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
