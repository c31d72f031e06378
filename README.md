# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![rx_port routed](runs/rx_port_final.png)

**Status: not signed off.** `rx_port` is laid out at full size to GDS and the
machine's `signoff` command has run on it (`SIGNOFF FAIL`, every failure
listed in `signoff/pending`). The top is through its H-tree and global
routing without overflow; its detailed routing did not converge in this pass
(138 to 513 violations from its 16th pass on, at the dense PHY and crossbar pins), so its ECO, GDS, views
and sign-off run are open. The figures below
are the sign-off command's where it measures them and the project's own
scripts' elsewhere, from the runs named in the last column (`runs/runs.rst`):
run 9 is `rx_port` at commit `2787707`, run 10 the top at commit `7a2980b`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 0.888 ns | rx_port +19.6 ps (sign-off, slow); top +103.7 ps after its clock tree, placement parasitics (flow) | 9; 10 |
| hold | not negative | rx_port -0.57 ps on one endpoint (sign-off, fast): **missed**; top +8.0 ps after its clock tree (flow); routed figures open | 9; 10 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% (51 to 57 accepted) | 55.86% | 9 |
| channels between partitions | at most 12 um | 8.64 um (target script on the top's floorplan) | 10 |
| SLVT share | at most 35% of cells | rx_port 0.60%; top 1.43% after its clock tree | 9; 10 |
| clock insertion | at most 595 ps | rx_port 262.2 ps; cluster 545.7 ps after the top's clock tree, placement parasitics | 9; 10 |
| clock skew | at most 100 ps | rx_port 38.4 ps; cluster 75.4 ps after the top's clock tree, placement parasitics | 9; 10 |
| taps within | 20 ps | 0.2 ps after the top's clock tree, placement parasitics | 10 |
| hold buffers | under 8% of cell area | rx_port 6.09%; top 6.34% after its clock tree | 9; 10 |
| static IR drop | 3% per rail (0.5% + 2.5%) | rx_port 0.64% (VDD) against its 0.5% share: **missed**; top not yet run | 9; 10 |
| cells | about 105,000 | 15,957 a partition and 11,632 at the top synthesized, about 75,000 in all | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | 100% / 99.2% (sign-off, rx_port) | 9 |
| mutants | 85% and 70% caught | rx_port 90% / 80% (sign-off); top 100% / 90% (CI) | 9; CI |
| scan shift | every chain | rx_port 2 chains of 1,926 and 1,925 stages pass; the top's ten chains wait for its final netlist | 9; 10 |
| four-state reset | no unknown control output | RTL and synthesized netlist pass | `make check-reset` |

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench (its
nine runs pass on the RTL through the sign-off command's bench, coverage and
mutant checks at both levels), constraints for both modes, `rx_port` to GDS
with its abstract and timing views, and the top through its clock tree: the
H-tree with its four taps within 0.2 ps, the spine's tree balanced to the
partitions' insertion, and global routing without overflow. On `rx_port` the
sign-off command passes equivalence to the synthesized netlist and to the
RTL, crossings, placement, macros, grid, routing (0 violations), antenna, DRC
and LVS (as far as the kit's decks go), corners, parasitics, clocks, SDC,
constraints and exceptions; the project's targets, scan shift and four-state
reset pass on it.

Open, with each item and its figure in `signoff/pending`:

- `rx_port`: hold misses by 0.57 ps on one scan path at the fast corner,
  after the ECO rerouted the clock nets with the rest (the next ECO keeps the
  clock wires); `scan_out` has no buffer before the port; the static drop is
  0.64% against the partition's 0.5% share (the grid needs denser or wider
  straps); gate-level simulation fails from random starts, because the top's
  credit counter assertion fires before the reset pipeline has cleared it
  (gating it by a seen reset changes the top's netlist and waits for the next
  pass).
- The top: detailed routing (138 to 513 violations from its 16th pass on, at the PHY pins of the
  spine's south end and the crossbar pins of the north edge, which sit on
  every track; the floorplan should give them room), the ECO, fill and GDS,
  its views, and its whole sign-off run; the top's scan shift through ten chains; flat timing; the IR
  sum; RTL freeze, which waits for these runs.

Known weaknesses: the lane lock rule can be delayed by payload that repeats
the marker value more often than once a period; the rule that a clearing
write and a counter event in one cycle leave the counter at 1 is not checked
at the pins; mutants survive at the partition (lane overflow, lock candidate,
reset of self-clearing registers, a write into a free slot) and at the top,
and the test plan explains the ones that change nothing at the ports; the
cluster is about 28% smaller than the planned cell count. The H-tree's nets
carry a double-width rule but route on M4 to M7 with every clock net, since
the global router takes one layer range for all clock nets.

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
