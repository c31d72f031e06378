bremen-rx integration notes
===========================

These notes are for the chip team that places the cluster. The switch carries
18 clusters, each a hard block of 228.096 x 527.04 um with a notch at its
north-east corner. The ports, registers and the rules behind them are in the
bremen-rx interface and the bremen-rx specification; the floorplan and the
budgets are derived in the bremen-rx physical plan.

Views
-----

``make`` builds every view from the repository, under ``build/``:

===========================  =====================================================
view                         file
===========================  =====================================================
partition abstract           ``build/rx_port/rx_port.lef``
partition timing             ``build/rx_port/rx_port_{slow,typical,fast}.lib``,
                             each written with its corner alone
partition layout             ``build/rx_port/7_final.gds``, netlist ``7_final.v``,
                             parasitics ``7_final.spef``
cluster abstract             ``build/bremen_rx/bremen_rx.lef``
cluster timing               ``build/bremen_rx/bremen_rx_{slow,typical,fast}.lib``,
                             each written with its corner alone
cluster layout               ``build/bremen_rx/7_final.gds`` (the partitions'
                             layout merged), netlist ``7_final.v``, parasitics
                             ``7_final.spef``
constraints                  ``constraints/bremen_rx_func.sdc`` and
                             ``constraints/bremen_rx_shift.sdc``
===========================  =====================================================

The cluster and its partition pass the machine's sign-off command (the
README gives the runs, the commit and the margins that are thin).
Every figure that rests on the SRAMs' abstract views is an estimate.

Placement
---------

- PHY lanes enter on the south edge under the spine, crossbar beats and
  credits leave and enter on the north edge west of the notch, and APB and
  scan pins are on the west edge within the north band.
- The notch (57.024 x 105.57 um at the north-east corner) is blocked on every
  layer and belongs to the transmit cluster. The ``tx*`` pins sit on its west
  and south edges.
- The block routes signals on M1 to M7. M8 and M9 carry the power mesh, which
  expects supply bumps of each rail on a 50 um grid.

Clock and reset
---------------

- ``clk`` enters at the middle of the south edge and runs at 0.888 ns.
  ``apb_pclk`` runs at 10 ns and is asynchronous to it.
- ``rst_n`` is shared with the link partners' transmitters and the crossbar
  ingress of the four ports. Core registers leave reset at the sixth ``clk``
  edge after ``rst_n`` rises, and the crossbar ingress and link partners must
  hold their first credit and word until the seventh.
- ``rst_n`` must stay low for at least 50 ns and ``apb_presetn`` for at least
  20 ns.

Budgets
-------

All budgets are against the mean clock arrival at the port registers, with
minimum delays of 0. Every input is taken as driven by ``BUFx4_ASAP7_75t_L``
and every output as loaded by 4 fF.

==================  =====================  =================
ports               direction              budget outside
==================  =====================  =================
``phy*``            in                     355 ps
``xbar*``           in and out             445 ps
``tx*``             out                    400 ps
``apb_*``           in and out             4 ns
every port, shift   in and out             40% of 10 ns
==================  =====================  =================

Crossbar and link partner
-------------------------

- The crossbar announces its depth per VC by credit pulses after each reset,
  at most 31 flits a VC, and drops a flit whose cancel pulses two cycles after
  its last beat, returning no credit for it.
- The link partner spends a link credit on a flit's first transmission only,
  keeps at most 512 flits unacknowledged and replays on a NAK or on its own
  timer. Markers are sent on all four lanes together every ``MARKER_PERIOD``
  data words, 1,024 after reset; the cluster's 1.15 Tb/s needs at least 576.
- ACKs and NAKs must reach the link partner in the order sent.

Test
----

Ten scan chains enter on ``scan_in[9:0]``. Chains ``2p`` and ``2p+1`` are
port ``p``'s, and chains 8 and 9 are the top's, with the ``apb_pclk`` flops at
the head of chain 9 behind a lockup latch. Scan flops have only an inverting
output, so a chain of odd length delivers its data inverted. Both clocks are
taken in phase at 10 ns during shift, with ``scan_en`` and ``scan_mode`` at 1.
