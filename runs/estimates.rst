Estimated and extracted parasitics
==================================

Run 13's partition (routing at 042ec54) met setup by +36.7 ps on the
global-route estimate after the repair on global routes, and missed it by
-39.2 ps once it was routed and extracted, with 120 slew violations that the
estimate did not show. Two ECO rounds of about 50 minutes each were needed to
recover. The two were compared on the same database and the same paths to find
where they part.

What was run
------------

Every figure below comes from run 13's own databases, read in sessions of
their own ("estimate study" runs, slow corner, scripts of run 13's commit):

- the routed database with its extraction, read per corner as the routing
  stage does
- the same netlist, routed globally again as the routing stage does, with the
  global-route and the placement estimates
- the clock tree database, routed globally as the routing stage does, before
  the repair, with the global-route and the placement estimates
- a least-squares fit of the extracted R and C of all 20,429 nets against the
  routed length of each net on each layer and its vias

Routed globally again, the routed netlist gives +36.69 ps, the routing
stage's own figure, so the comparison holds to the flow.

Per-layer figures
-----------------

The platform's per-layer figures are close to the extraction. Resistance is
read from the extraction rules and fits each net to about 1 ohm, and the
platform's figure is at or above it on every layer. Capacitance is 12% and 14%
low on M3 and M5, where the buses run, and within 5% elsewhere.

=====  ===============  ================  ===============  ================
layer  R platform       R extracted       C platform       C extracted
       (ohm/um)         (ohm/um)          (fF/um)          (fF/um)
=====  ===============  ================  ===============  ================
M2     46.2             29.7              0.185            0.176
M3     36.3             31.3              0.154            0.173
M4     20.3             18.0              0.189            0.176
M5     19.3             19.0              0.172            0.195
M6     11.9             11.9              0.176            0.172
V1-V3  17.2             17.5 to 17.8
V4-V5  11.8             12.2
=====  ===============  ================  ===============  ================

Layer assignment and length hold too. The global router's wire length is
311,845 um against 272,671 um routed, and the long two-pin nets keep their
layers and lengths within 5%. Over all nets the extracted wire capacitance is
6.8% above the global-route estimate and 23.5% above the placement estimate.
The note in the partition's settings that long nets beside the SRAM column
extract near twice the estimate holds against the placement estimate (12.2 to
16.5 fF against 22.6 to 27.6 fF on the crossbar nets), not against the global
route.

Where they part
---------------

On the worst path (``read_select[2]_reg`` to ``xbar_data[55]_reg/D``) the data
path is 83 ps longer routed than estimated, while the clock moves it 3.5 ps
the other way. Two kinds of net make up the difference:

- The read mux's select nets. ``net2438`` (92 loads) and ``net2290`` (138
  loads) run down a strip 4 um wide and 35 um tall right beside the SRAM
  column, from a driver at its north end. The router builds their trees as
  M2 and M3 chains through the strip with 356 and 453 vias, twice the global
  route's, and the resistance from the driver to the far loads is 1.7 times
  the estimate's (4,009 ohm against 2,268). Their wire delay doubles, and the
  slew at the far loads rises from 235 to 350 ps and from 270 to 449 ps.
  All 120 slew violations after routing lie on these two nets.
- The long crossbar nets (``place20xx`` to the output mux, 100 to 150 um on
  M5 and M6). Three quarters of their wire capacitance is coupling to
  neighbours of the same bus, and they extract 10 to 35% above the estimate.

===========================  ===========  ===========  ==========  ==========
stage (worst path)           wire C (fF)  path R       stage (ps)  slew at
                             est / ext    est / ext    est / ext   load (ps)
                                          (ohm)                    est / ext
===========================  ===========  ===========  ==========  ==========
``_14181_`` to place2440     13.0 / 15.9  2508 / 2736  124 / 140   171 / 202
``place2438`` (net2438)      17.6 / 22.3  2268 / 4009  118 / 158   210 / 329
AO22 after net2438           0.3 / 0.1                 67 / 80     22 / 25
``place2029`` (net2029)      24.5 / 26.8  3153 / 3160  97 / 104    164 / 184
===========================  ===========  ===========  ==========  ==========

The AO22 stage is slower only because of the slew it receives. Net2438
accounts for about 53 ps of the 83, the crossbar and inverter nets for the
rest. Over all nets, the driver-to-load resistance matches the estimate's for
up to 30 loads (median ratio 1.0 to 1.1) and grows above that (median 1.23 at
31 to 60 loads, 1.40 and up to 1.79 at 61 to 138 loads).

Correction
----------

``flow/layer_rc.tcl`` raises the estimate's capacitance on M3 and M5 and the
via resistance to the extraction's figures. The resistance of M2 and M3 is
kept at the platform's figure, although it is above the extraction, because
lowering it would make the select nets' estimate more optimistic still. It
is sourced at the end of ``set_parasitics_model``, after the clock's M5
setting, so that the placement estimate and the clock tree are unchanged.

No per-layer figure can correct the select nets. Their error is in the
routed tree, and raising M2 and M3 resistance by 1.7 times to cover it would
misread every short net on those layers and make hold at global route
optimistic. For those nets the repair on global routes must bound the fanout
to 30 loads, where the estimate's trees hold. This needs a change to the
routing stage (a fanout bound set around its ``repair_design``), which is
proposed but not made here.

Before and after
----------------

Slack is the slow corner's setup slack, and the error is the estimate's slack
less the extracted slack on the 20 worst routed endpoints (routed: -39.2 ps,
errors measured endpoint by endpoint).

======================================  ==========  ==========  ==========
estimate                                worst       error on    slew and
                                        slack (ps)  20 paths    cap misses
                                                    mean (ps)
======================================  ==========  ==========  ==========
routed, extracted                       -39.2       0           120
routed netlist, placement               +99.0       192         0
routed netlist, global route            +36.7       85          0
routed netlist, global route,           +19.1       69          0
with the correction
clock tree database, global route       +20.0       68          51
before repair
the same, with the correction           +8.8        59          62
======================================  ==========  ==========  ==========

With the correction the global-route estimate of net2290 reads 274 ps at its
far loads, over the repair's 272 ps bound, so the repair on global routes would
buffer it. Net2438 still reads 239 ps, under it.

The repair on global routes was then run on the clock tree database with
the correction, alone and with a fanout bound of 30 set around its
``repair_design``, and stopped before detailed routing:

======================================  ==========  ============  ===========
repair on global routes                 worst       repair        hold
                                        slack (ps)  buffers       buffers
======================================  ==========  ============  ===========
run 13 (platform figures)               +36.7       174 in 89     281
                                                    nets
with the correction                     +32.3       219 in 109    384
with the correction and the bound       +16.5       375 in 199    385
======================================  ==========  ============  ===========

With the bound, ``place2438`` drives 9 loads and two new buffers drive 26 and
30, and the 20 paths above estimate +35.8 ps at worst. The correction also
moves fast-corner hold at global route from -7.9 to -10.2 ps before the
repair, which then adds about 100 more hold buffers. That cost must be
weighed against the hold buffer target before the correction is adopted.

What was not run
----------------

- The routing stage with the correction and the fanout bound was not run
  past global routing, so no routed slack stands against the corrected
  estimate, and it is not shown that the bounded select nets route as
  estimated.
- The fast corner and hold were not compared stage by stage.
- The per-layer fit is of this one partition's extraction, so the top was not
  checked against it.
