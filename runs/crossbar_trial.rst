Crossbar counters in the spine (trials 23 to 25, run 23)
========================================================

Run 22's worst crossbar path runs from ``u_port0/xbar_first_reg`` to
``credit_count[9]_reg`` and closes at +6.7 ps flat at the slow corner. The
counter sits in the north band, 250 um from the south pair's crossbar pins, so
240 ps of the path are repeaters up the spine and 325 ps are the debit logic
and the adder::

    499.3  ^ u_port0/xbar_first_reg/CLK
    565.7  v u_port0/xbar_first_reg/QN (SDFHx1)
    622.4  ^ u_port0/_13771_/Y (INVx1, 9.1 fF, 119.8 ps slew)
    863.7  ^ wire18014/Y (fifth repeater)
   1280.4  ^ credit_count[9]_reg/D
   1337.4  ^ credit_count[9]_reg/CLK (capture)

Each trial below was built from run 22's synthesized top and floorplan with
the partition views of the corrected insertion, and judged after the clock
tree stage with placement parasitics, in the top alone, against run 22 at the
same stage.

- Trial 23 placed the south pair's 40 counter flops and the 310 gates in front
  of them by script in the spine beside each partition's crossbar control
  pins, held through global placement, with the spine's blockage kept.
- Trial 24 placed only the 270 gates that feed nothing but the counters, left
  the shared ones (such as the enable of the north station's beat clock gates,
  which ``xbar_valid`` also forms) to the placer, and took the counters off the
  stock tree onto a branch of their own: one leaf buffer beside them, fed from
  the H-tree's arm through a chain of delay buffers that brings their mean to
  the spine's.
- Trial 25 also moved the credit return and cancelled VC registers to the
  counters.

==========================================  ========  ========  ========  ========
figure, slow corner                         run 22    trial 23  trial 24  trial 25
==========================================  ========  ========  ========  ========
``xbar_first`` to the counters, slack       +56.8     +333.6    +278.1    n/a
worst crossbar control path, slack          +56.8     +10.5     +110.5    n/a
worst path of the top, slack                +63.1     +10.1     +34.2     -18.0
spine flops' mean arrival                   513.2     535.1     516.1     525.2
target (taps plus partition insertion)      502.9     507.4     509.5     507.6
==========================================  ========  ========  ========  ========

Trial 23 gained 277 ps on the counter path, but the stock tree over the
spine's flops now reached a cluster 250 um from the rest and came out 18 ps
later, and the beat clock gates' enable, whose gates had gone to the counters,
became the group's worst path at +10.5 ps. Trial 24 kept most of the gain,
left the enable path where run 22 had it (+110.5 against +109.5) and the
spine's tree within 6.6 ps of its target. Its worst path, the credit return
register in the north band to a counter, 300 um away, reads +34.2 ps. Trial 25
moved that register next to the counters, and the path from the north
``xbar_credit`` port to it then missed by 18.0 ps against the top's 445 ps
port budget, so the credit returns stay in the north band.

Two earlier attempts failed outright: with a gap in the spine's blockage
alone, half of the south pair's beat registers moved into the gap, 250 um
from their north pins (-64.8 ps at placement), and a fence around the counters
stopped global placement (GPL-0304).

Run 23 built trial 24's placement and clock branch from a fresh clone,
with the partition of the new budgets. The top's stock tree then came out
37 ps after its target (545.6 against 508.4 ps at the clock tree stage), and
the counters' new place lengthened two paths that the trials had read with
margin:

==========================================  ==========  ==========  ==========
path, slow corner, run 23                   clock tree  global      routed
                                                        route
==========================================  ==========  ==========  ==========
``access_address[0]_reg`` to                +62.0       -27.5       -83.9
``u_apb.held_read_data[3]_reg`` (the
register block's read of the counters)
credit return register to                   +35.9       -17.2       +0.02
``credit_count[29]_reg``
worst of the top                            +35.9       -27.5       -86.6
worst hold of the top, fast                 +8.0        -18.6       -15.1
==========================================  ==========  ==========  ==========

The APB read data takes every counter through the register block's read
mux in one cycle, and from the spine's middle that is 250 um further than
from the north band (run 22 read +174 ps on the same path after placement).
Run 23 was stopped in its first ECO round, and the change was taken out
again: the counters return to the north band, on the stock tree. The
crossbar control group needs its fix in the counters' timing instead (the
debit taken from the north station's register outputs, which the design
review's budget findings give), which changes the RTL.
