bremen_rx: the H-tree and the first pass to routing (run 10)
============================================================

Built by ``make bremen_rx-final`` from commit ``7a2980b`` on 12 threads, on
the partition views of run 9. Slack is in ps, setup at the slow corner and
hold at the fast one, on placement parasitics until routing.

Trials that shaped the run
--------------------------

Each trial ran the top's stages by hand in a scratch folder on views written
from the partition's clock tree stage, and was judged after the clock tree
or at global routing.

- The clock tree stage read no partition timing view, so the boundary paths
  were untimed there (``scan_out[0..7]`` unconstrained). Every top stage now
  reads them.
- The tool's tree under the delay chain left a few free leaves 90 ps late:
  spine flops 466 to 580 ps. Feeding late and early leaves from a nearer net
  of the free tree brought them to 465 to 539 ps (run 10: 470 to 546 ps).
- With all 1,040 capture flops in the band at the spine's south end, global
  routing overflowed on 3,322 gcell edges, all below 16 um, at the band's ends
  beside the spine edges; the rows there were 70 to 100% full after the hold
  buffers went in. With only the north pair's flops in the band, three flop
  widths apart, and the station's other cells free in the spine up to 69 um,
  the top routed globally without overflow.
- The repair on the global routes added 168 buffers; the incremental global
  router then ran over 22 minutes in its maze stage, and a second whole global
  route in the same session stopped at once on congestion. The top now leaves
  that repair to the ECO stage.

Clock tree stage (placement parasitics)
---------------------------------------

==========================================  ==============  ==============
figure                                      slow            fast
==========================================  ==============  ==============
four taps                                   255.6 to 255.8  153.2 to 153.4
partition's own mean insertion (its views)  222.5           134.5
spine flops, mean                           497.4           321.8
spine flops, least to most                  470.2 to 545.7  293.1 to 358.8
==========================================  ==============  ==============

The delay chain has one buffer; eight leaves were fed again. Setup +103.7
(slow), hold +8.0 (fast); 2,071 hold buffers, 6.34% of the top's cell area.

Routing
-------

ROUTE_RESULTS
