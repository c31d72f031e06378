# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![bremen_rx routed](runs/bremen_rx_final.png)

**Status: not signed off.** Both levels are laid out at full size to GDS.
The partition `rx_port` passes every check of the machine's `signoff`
command (run 13, `SIGNOFF PASS`); the top `bremen_rx` does not (`SIGNOFF
FAIL`, with each miss in `signoff/pending`). The figures below are the
sign-off command's where it measures them and the project's own scripts'
elsewhere, from the runs named in the last column (`runs/runs.rst`). Run 13
is `rx_port` at commit `042ec54` (`runs/gap_rows.rst`). Run 12 is the top,
built through its first ECO round at `93a96af` on run 9's partition views and
finished at `9fd479f` on run 11's views (`runs/bremen_rx_route.rst`); its
shift-mode timing was judged again at `d7104ba`. The top's rebuild on the
current flow (run 14) stopped in detailed routing at one violation.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 0.888 ns | rx_port +16.9 ps; top +44.0 ps (sign-off, slow, func) | 13; 12 |
| hold | not negative | rx_port +5.3 ps; top +6.6 ps (sign-off, fast, every mode) | 13; 12 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% (51 to 57 accepted) | 55.99% | 13 |
| channels between partitions | at most 12 um | 8.64 um | 12 |
| SLVT share | at most 35% of cells | rx_port 0.41%; top 2.04% | 13; 12 |
| clock insertion | at most 595 ps | rx_port 267.0 ps; cluster 529.6 ps | 13; 12 |
| clock skew | at most 100 ps | rx_port 40.5 ps; cluster 89.6 ps | 13; 12 |
| taps within | 20 ps | 14.6 ps | 12 |
| hold buffers | under 8% of cell area | rx_port 6.44%; top 6.78% | 13; 12 |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.40% (VDD) against 0.5%; top 1.99% against 2.5%; sum 2.39% | 13; 12 |
| cells | about 105,000 | 15,957 a partition and 11,598 at the top synthesized, about 75,000 in all | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | rx_port 99.4% / 98.5%; top 99.6% / 98.6% (sign-off) | 13; 12 |
| mutants | 85% and 70% caught | rx_port 90% / 80%; top 100% / 90% (sign-off) | 13; 12 |
| scan shift | every chain | all ten chains pass on the final netlists (rx_port's two of 1,926 and 1,925 stages); not rerun on run 13 | 11; 12 |
| four-state reset | no unknown control output | RTL and synthesized netlist pass | `make check-reset` |
| flat timing | no negative slack | not measured: the script stops on the top's open H-tree net | 12 |

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench,
constraints for both modes, and both levels to GDS with their abstract and
timing views. `rx_port` (run 13) passes every check of the sign-off command:
bench, coverage, mutants, gate-level simulation from random starts,
equivalence, crossings, placement, routing (0 violations), the grid and its
static drop (0.40%), DRC and LVS as far as the kit's decks go, timing in both
modes at every corner, clocks, electrical rules and power (54.8 mW). At the
top (run 12) the bench, coverage, mutants, design, size, gate-level
simulation, crossings and the timing of both modes pass, and the project's
floorplan check, scan shift through all ten chains, IR sum and clock,
utilization, Vt and hold-buffer targets pass.

Open, with each item and its figure in `signoff/pending`:

- The top in the build is run 12, laid out on older partition views
  (macros, levels). Its first ECO round left one H-tree net open (routing,
  LVS, parasitics and flat timing follow from it) and five slew misses
  (electrical), and its GDS has 14 DRC markers on the sampled windows, 12 of
  them from the H-tree rule's doubled width on M4.
- The flow now keeps the H-tree rule at minimum width and reroutes clock nets
  in the ECO. The top rebuilt with them on run 11's views (run 14) reached one
  M2 short beside the south pins after nine passes of detailed routing and
  did not clear it in fifty more, so no routed top of the current flow exists
  yet. It must be rebuilt on run 13's views, with that short looked into.
- RTL freeze, which waits for these.

Known weaknesses: the lane lock rule can be delayed by payload that repeats
the marker value more often than once a period; the rule that a clearing
write and a counter event in one cycle leave the counter at 1 is not checked
at the pins; mutants survive at the partition (lane overflow, lock candidate,
reset of self-clearing registers, a write into a free slot) and at the top,
and the test plan explains the ones that change nothing at the ports; the
cluster is about 28% smaller than the planned cell count. The H-tree's nets
route on M4 to M7 with every clock net, since the global router takes one
layer range for all clock nets. The partition's routing is 39 ps short at the
slow corner before the ECO (run 13), which the two ECO rounds close.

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
