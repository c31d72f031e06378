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
size, and `rx_port` is also routed with no violation: the partition on its own
floorplan, the top with the four partitions as hard macros on the routed
partition's abstract and timing views. The top's H-tree, clock tree and
routing, the GDS of the top and the sign-off run at either level are open.
Figures are the flow's and the project's own, from commit `0b37bd3` unless the
run column says otherwise; runs are numbered as in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup | 0.888 ns | rx_port routed +14.0 ps; top placed +151 ps (ideal clocks) | 7; 8 |
| hold | not negative | rx_port routed 0.0 ps at the fast corner | 7 |
| port rate | at least 288 Gb/s | 288.00 | bench `test=workload` |
| cluster rate | at least 1,150 Gb/s | 1,150.88 | bench `test=workload` |
| bypass latency | at most 11 cycles | 7 | bench `test=workload` |
| cancel latency | at most 3 cycles | 2 | bench `test=workload` |
| partition utilization | 54% | 55.6% routed (53% placed) | 7 |
| channels between partitions | at most 12 um | 8.64 um | 8 |
| SLVT share | at most 35% of cells | rx_port 0.46% | 7 |
| clock insertion | at most 595 ps | rx_port 264 ps (slow) | 7 |
| clock skew | at most 100 ps | rx_port 33 ps (slow) | 7 |
| taps within | 20 ps | not measured (no H-tree yet) | |
| hold buffers | under 8% of cell area | rx_port 4.79% | 7 |
| static IR drop | 3% per rail (0.5% + 2.5%) | not measured by sign-off; the flow's estimate at the top reads 1.67% | 8 |
| cells | about 105,000 | about 77,000 placed, without taps | `runs/cell_count.rst` |
| coverage | 90% of lines and branches | top 100% / 99.0%, rx_port 100% / 99.2% | bench bring-up |
| mutants | 85% and 70% caught | top 100% / 90%, rx_port 90% / 80% | CI on `72e50e9` |

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## What is closed and what is open

Closed: the specification and interface, the Murphi models of the link and
the port pipeline, the RTL of both levels, the self-checking testbench (its
nine runs pass on the RTL at both levels through the sign-off command's bench,
coverage and mutant checks), constraints for both modes, and both levels
through placement with the setup targets met.

Open, with each item listed in `signoff/pending`: the top's H-tree, clock
tree, routing and GDS, power and IR drop, flat timing, and the whole sign-off
run at each level. The routed `rx_port` of run 7 was finished by hand from
its routing DEF (see `runs/rx_port_route.rst`). Known weaknesses: the lane
lock rule can be delayed by payload that repeats the marker value more often
than once a period; the rule that a clearing write and a counter event in one
cycle leave the counter at 1 is not checked at the pins; seven mutants survive at the partition (lane
overflow, lock candidate, reset of self-clearing registers, a write into a
free slot) and two at the top, and the test plan explains the ones that
change nothing at the ports; the cluster is about 28% smaller
than the planned cell count.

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
| `make ci` | lock, design, bench, coverage and mutants at both levels; `rx_port` through placement; early sign-off of both levels; the floorplan check and its bad cases |
| `make` | rx_port to GDS and its abstract views, and the top through placement on them |
| `make sim` | the testbench runs in Verilator |
| `make model` | the Murphi models (outside CI) |
| `make check-scan`, `make check-reset` | the scan shift and four-state reset simulations |
