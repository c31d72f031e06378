# bremen-rx

bremen-rx is the receive cluster of a 72-port scale-up switch: four link ports
that deskew their PHY lanes, check every 128-byte flit's CRC and sequence
number, answer the link partner with ACK, NAK and link credits, and forward
flits to the crossbar, speculatively when a flit's virtual channel is empty.
It is built in ASAP7 at 1.125 GHz as one top level, `bremen_rx`, and one
hardened partition, `rx_port`, placed four times with four 64 x 256 SRAMs
each.

![placed rx_port](runs/rx_port_place.png)

**Status: not signed off.** Both levels are laid out at full size to GDS by
`make`, and the machine's `signoff` command has run on the partition
(`SIGNOFF FAIL`, every failure listed in `signoff/pending`). The figures below
are the sign-off command's where it measures them and the project's own
scripts' elsewhere, from the runs named in the last column (`runs/runs.rst`):
run 9 is `rx_port` at commit `2787707`, run 10 the top at commit `TOPCOMMIT`.

TARGETS_TABLE

The cluster synthesizes to about 75,000 cells at the largest lane buffer
depth (8), short of the planned 105,000; `runs/cell_count.rst` has the
figures. No logic was added to reach a size.

## What is closed and what is open

CLOSED_OPEN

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
