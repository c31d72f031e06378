Run 32: the top of run 29 from its first ECO round, with the capture registers of the partitions' outputs on later leaves
=========================================================================================================================

Run 32 rebuilt run 29's top from its first ECO round, in a fresh clone of
``662e594`` with a copy of run 29's build (``build/`` a link to a folder
under ``/var/cache``), on run 29's partition, placement, clock tree and
route (commit ``b8f9495``'s RTL). Its only stage input change against run
31 is the top's ECO steps (``flow/top/eco_steps.tcl``, ``c561f72``).
``make all THREADS=12`` reran the top's two ECO rounds, spot round, final
stage and views; no partition stage ran again, and the partition's build and
sign-off run are run 29's (``SIGNOFF PASS``, recorded).

The cause of run 31's miss
--------------------------

Run 31 left the crossbar control group's setup budget on the top's side
7.6 ps short at the slow corner (``make check-budgets-flat``). Its worst
paths end at port 1's credit counter registers on the register tree, which
the feed one buffer up had taken 25 ps earlier (run 31's record). A probe of
the top's own timing on run 31's final database read the group's share on
``u_port1/xbar_vc[0]`` as 616.0 ps, where flat timing reads 617.6 ps: the
period less the setup uncertainty, plus the copy's mean (its clock pin's
arrival, 250.0 ps, plus the partitions' mean insertion, 226.2 ps), less the
pin's required time on the path (its arrival there plus the path's slack).

The change (``c561f72``, the physical plan, Clock)
--------------------------------------------------

Each ECO round reads that share for every partition output pin with a
setup budget, path by path, at the slow corner, after the shifts that the
round predicts for its gate buffers and feed. Each register that a path
over its group's budget less 10 ps ends at is fed from the least late leaf
of its clock within 60 um that clocks it late enough, bounded by the setup
of the paths that it launches (less 20 ps) and the hold of the paths that
it captures (less 10 ps), at most four a leaf. Ends at a clock gate's
enable are listed and left. A dry run of the first round's choices on run
29's route chose the same 14 registers that the round then moved.

The rounds
----------

=============================  ===============  ===============
top, slow / fast               run 31           run 32
=============================  ===============  ===============
route                          (run 29's)       (run 29's)
first ECO round                +42.3 / +6.3     +40.4 / +5.4
second ECO round               +41.1 / +11.5    +38.4 / +11.0
=============================  ===============  ===============

- First round (52 minutes at 12 threads, beside CI at 4): the same 16
  BUFx4 ahead of 14 gates and the same feed one buffer up as run 31, and
  ``rst_n_reg`` again behind a buffer halfway. The new step moved 14 of
  port 1's credit counter registers (``credit_count[21]`` to ``[24]``,
  ``[26]``, ``[27]``, ``[30]`` to ``[36]`` and ``[39]``), whose shares on
  the route, 574.9 to 593.1 ps, the feed's predicted -25.1 ps would raise
  by 25.1 ps, from leaves 60, 61, 62 and 74 to leaves 52, 53,
  65, 67, 86, 87 and 88, with predicted shifts of +0.8 to +19.5 ps at the
  slow corner. 220 cells new or resized, every net routed again, no
  violation.
- Second round (44 minutes): four more BUFx4 (south lane 0 of stations 0
  and 1, north gate 1, south lane 2 of station 2); no register over its
  budget, no feed change; 36 cells; no violation.
- Spot round: nothing to repair.

Sign-off
--------

``signoff run -j 11 --record`` on the top, in the clone at ``662e594``,
with the partition's run 29 sign-off under ``build/signoff/rx_port`` (42
minutes, beside the flat checks below):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2533 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bremen_rx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone lies outside the project's parent folder, so ``lock`` had nothing
to compare there; CI's ``lock`` step compares it. The run's figures are in
``runs/signoff.csv``.

================================  ==============  ==============
figure                            run 31          run 32
================================  ==============  ==============
setup, slow, func                 +41.1 ps        +38.4 ps
hold, fast, func / shift          +11.5 / +11.5   +11.0 / +11.0
                                  ps              ps
port skew, slow / typical / fast  32.5 / 31.3 /   32.8 / 30.7 /
                                  32.9 ps         32.4 ps
clock slew, typical               57.1 ps         58.3 ps
static IR drop, VDD / VSS         2.05 / 1.84%    2.05 / 1.84%
power (typical, workload)         238.8 mW        238.8 mW
cell area                         3,262.7 um2     3,263.7 um2
coverage, lines / branches        99.63 / 98.64%  99.63 / 98.64%
mutants, all / control            100 / 95%       100 / 95%
================================  ==============  ==============

The earliest port register at the slow corner is again
``g_station[0].u_south.port_valid[1]_reg`` (-32.8 ps), and the latest at
the typical and fast corners ``xbar2_cancel_reg``. The highest clock slew
is 58.3 ps, on ``g_station[3].u_south.port_valid[3]_reg``. The worst setup
path runs from ``access_address[0]_reg`` to
``u_registers.event_count[43]_reg`` and the worst hold path from
``u_registers.event_pulse[24]_reg`` to ``u_registers.event_count[112]_reg``,
neither starting nor ending at a moved register.

The project's own checks
------------------------

Run on that final database in the same clone; the flat checks at 4 threads
beside the sign-off run, the rest at 12 threads after it.

- ``check-budgets-flat``: passed at both corners. The crossbar control
  group's setup on the top's side has +9.0 ps (run 31: -7.6), now on
  ``u_port1/xbar_cancel``.

  ====================  =====  ==========  ==========
  group, top's side     check  run 31      run 32
  ====================  =====  ==========  ==========
  crossbar control      setup  -7.6        +9.0
  crossbar data         setup  +37.0       +33.0
  ACK, NAK, credits     setup  +25.4       +32.8
  configuration         setup  +23.0       +5.5
  PHY                   hold   +7.0        +7.1
  ====================  =====  ==========  ==========

  At the fast corner the least margin is +5.9 ps (PHY hold,
  ``u_port1/phy_data[151]``); the partition's insertion in context lies
  within 0.6, 2.0 and 2.5 ps of its abstract's.
- ``check-targets-flat``: passed. Func setup +8.3 ps (slow), hold +5.8 ps
  (fast); shift setup +1,719.2 ps, hold +6.8 ps (fast), as in run 31.

- ``check-floorplan-bremen_rx``: 15 of 15.
- ``check-targets-rx_port``: run 29's figures again (utilization 54.56%,
  SLVT 0.54%, hold cells 7.57%, insertion 257.3 ps, skew 50.8 ps, spares).
- ``check-targets-bremen_rx``: passed. Cluster insertion 513.2 ps, skew
  90.1 ps (run 31: 90.5), taps within 12.3 ps, hold cells 7.05%, SLVT
  0.41%, the summed drop 2.452% against 3%, channels 8.64 um, spares 23
  groups within 59.33 um.
- ``check-spares``, ``check-scan`` (ten chains, 1,991 bits each as sent)
  and ``check-reset``: passed, each with its bad cases failing.

The configuration group's margin fell from +23.0 to +5.5 ps on one path,
``cfg_marker_period[10]_reg`` to ``u_port0``: the clocks at both ends moved
by under 0.3 ps, but the full reroute routed the wire between the long-wire
repeaters ``wire11034`` and ``wire11033`` 10.7 ps slower, and the path's
arrival at the pin came 17.2 ps later (the flat check's path excerpts of
runs 31 and 32). The top's own slack on that path is +85.4 ps in flat
timing, so no repair reads the budget there. It passes, under the 20 ps aim
a side.

``runs/bremen_rx_final.png`` is the top's final layout of run 32, drawn by
``scripts/layout_picture.py`` from its final DEF with the partition's
abstract.
