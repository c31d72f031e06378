# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![placed rx_port](runs/rx_port_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size: `rx_port` on its own floorplan, and the top, in a trial, with the
partitions as hard macros and stand-in partition timing views. The clock trees,
routing, GDS, the top's H-tree and the whole sign-off run are open. The
figures below come from commit `408ba10` unless the run column says
otherwise; runs are listed in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at placement | 0.888 ns | rx_port +155 ps; top +141 ps (estimate, stand-in partition views) | 5; 4 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% | 53% placed | 5 |
| channels between partitions | at most 12 um | 8.64 um | 4 |
| SLVT share | at most 35% | 0% at placement | 5 |
| clock insertion | at most 595 ps | rx_port 253 ps (slow, before routing) | 3 |
| clock skew | at most 100 ps | rx_port 19 ps (slow, before routing) | 3 |
| taps within | 20 ps | not measured (no H-tree yet) | |
| hold buffers | under 8% of cell area | not measured at sign-off | |
| static IR drop | 3% per rail (0.5% + 2.5%) | not measured | |
| cells | about 105,000 | about 77,000 placed, without taps | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | top 100% / 99.0%, rx_port 100% / 99.2% | bench bring-up |
| mutants | 85% and 70% caught | top 90% / 90%, rx_port 87% / 85% | bench bring-up |

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench (its
nine runs pass on the RTL at both levels through the sign-off command's bench,
coverage and mutant checks), constraints for both modes, and both levels
through placement with the setup targets met.

Open, with each item listed in `signoff/pending`: clock trees, routing, GDS
and abstracts of both levels, the top's H-tree and tap balance, power and IR
drop, flat timing, and the whole sign-off run at each level. Known weaknesses:
the lane lock rule can be delayed by payload that repeats the marker value more
often than once a period; counter saturation is not yet exercised by the
bench; a few mutants survive and are being answered by tests.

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
| `doc/` | specification, interface, physical plan, design review |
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
| `make ci` | lock, design, bench, coverage and mutants at both levels; `rx_port` through placement; early sign-off of both levels; the floorplan check and its bad cases |
| `make` | every result from committed files (currently through placement) |
| `make sim` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-scan`, `make check-reset` | the scan shift and four-state reset simulations |
