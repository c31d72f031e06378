Trial placement of the top
==========================

The top was placed (run 4) with the partitions as hard macros from the placed
``rx_port`` abstract and stand-in timing views, since the partition's own
views come from its routed database. Its setup slack is therefore an
estimate: +141 ps at the slow corner, the worst path from the APB core side's
held address into the register block's event counters.

Two faults showed on the way. The scan stitch numbered the top's chains from
0 and removed every cell on the old scan output net, which at the top is
driven by ``u_port0``, so the partition vanished. The stitch now starts at
chain 8, puts the ``apb_pclk`` flops at the head of chain 9 behind a lockup
latch and removes only the buffers and tie cells of the tied-off outputs.
Left alone, the placer also put the capture flops of the north pair next to
those partitions, about 220 um from the PHY pins. The placement script now
places each capture flop in a band at the south end of the spine under its
pin.

=====================  =============================
die                    228.096 x 527.04 um
partitions             88.128 x 198.72 um, west R0, east MY
channel                8.64 um between south and north pairs
notch                  57.024 x 105.57 um, rounded to sites and rows
top cells              23,728 with 6,178 taps, 6.9% of the top's rows
pins on tracks         2,275 top and 2,500 partition pins
=====================  =============================

Not done: the partition's final timing views, the H-tree, routing and any
sign-off timing of the top.
