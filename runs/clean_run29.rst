Run 29: both levels from synthesis with the verdict-cycle mend
==============================================================

Run 29 built commit ``b8f9495`` from synthesis at both levels, at 14
threads, in a fresh clone with ``build/`` linked to an empty folder
(``make THREADS=14 rx_port-final rx_port-abstract bremen_rx-final
bremen_rx-abstract``). The sign-off runs and the own checks then ran in
the same clone at ``24be918``, whose later commits add the testbench's
``verdicts`` run and change the documents, and none of them is an input
of any stage.

The defect
----------

A header that reaches the framing logic in the cycle in which the flit
before it gets its verdict is framed one cycle after that verdict, so the
receiver rules judge it against the committed ``E`` and ``D`` (the
specification, Receiver rules). The RTL read the registered state from
before the verdict at five points:

- the speculative number still assumed that the previous flit passed, so
  after a failing flit ``E + 1`` was taken and its good resend ``E``
  refused;
- the header marked the new flit for dropping on a reject in that cycle;
- the slot check ignored the slot that the verdict releases;
- the queue's tail ignored the removal of a failed buffered flit, so the
  new flit was written one slot past its queue entry and the removed copy
  left in its place;
- the bypass's emptiness test ignored that removal too.

The mend (``b8f9495``, ``rtl/flit_framing.sv`` and
``rtl/input_buffer.sv``) takes the verdict's accept or reject for the
speculative number, starts every flit unmarked, and reads the queue's slot
count, tail and emptiness after that cycle's release and removal. No
pipeline stage or latency changed.

The test
--------

The testbench's ``verdicts`` run (``24be918``) sends, on port 0 alone, a
flit A of VC 2 with a bad CRC and, two idle slots later, a flit B framed
one cycle after A's verdict, in five cases: B numbered ``E + 1``; B as A's
good resend with the port idle; the same with A buffered; the same with
A in its VC's last slot; and the same with the crossbar's credit back
while A awaits its verdict. It checks every flit's first beat and data at
the north pins, cancels, the ACK and NAK messages with their numbers and
cycles, and all eight port counters. The reference model frees a failed
flit's slot for exactly the decisions framed after its verdict, and counts
a good flit of another number while ``D`` is set as one sequence error.

On the RTL before the mend every case failed (23 errors); on a copy with
each of the five changes undone alone, each was caught by at least one
case (the emptiness test by the fifth case only). ``make sim`` passes 11
of 11 at ``24be918``.

The partition
-------------

The mend adds the verdict to the beat-0 decision's logic. On the final
database (scratch probe, slow corner, extracted) the endpoints of that
decision close with room: the framing register's forward bits at +205.9
and +211.7 ps, ``flit_forward_reg`` +210.8 ps, ``frame_write_reg``
+267.4 ps, ``u_framing.flit_taken_reg`` +279.0 ps, ``flit_take_reg``
+292.2 ps, the slot registers +362.9 ps or more.

The partition's worst paths are the known ones, from ``read_select[2]_reg``
through its fan-out into the crossbar data registers:

.. code-block:: text

   Startpoint                           Endpoint                               Slack
   read_select[2]_reg/QN (SDFHx1_ASAP7_75t_L) xbar_data[52]_reg/D (SDFHx1_ASAP7_75t_L)   -3.25
   read_select[2]_reg/QN (SDFHx1_ASAP7_75t_L) xbar_data[38]_reg/D (SDFHx1_ASAP7_75t_L)   -2.09

=============================  ===============  ===============
partition, slow / fast         run 26           run 29
=============================  ===============  ===============
route                          +2.6 / -0.9      -3.3 / +3.0
first ECO round                n/a              -0.1 / +6.0
second ECO round, final        +5.7 / +2.5      +5.6 / +5.8
=============================  ===============  ===============

The first round put in 74 delay cells ahead of output drivers and changed
197 cells, the second 3 and 28, each routing every net again with no
violation; the spot round had nothing to repair. Route and the two rounds
took 54, 58 and 51 minutes at 14 threads, the whole partition 2 hours 55
minutes.

``signoff run -j 4 --record`` on the partition (64 minutes, beside the top's
flow):

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
figure                            run 28          run 29
================================  ==============  ==============
setup, slow, func                 +5.7 ps         +5.6 ps
hold, fast, func / shift          +2.5 / +1.9 ps  +5.8 / +1.1 ps
port skew, slow / typical / fast  18.6 / 13.7 /   31.1 / 24.6 /
                                  12.0 ps         21.5 ps
clock slew, typical               51.2 ps         23.4 ps
cell area                         3,295.0 um2     3,302.5 um2
synthesized cells                 15,918          15,944
static IR drop                    0.39%           0.40%
power (typical, workload)         55.4 mW         55.4 mW
coverage, lines / branches        99.4 / 98.5%    99.4 / 98.6%
mutants, all / control            90 / 85%        90 / 85%
================================  ==============  ==============

``make check-targets-rx_port``: utilization 54.56%, SLVT 0.54%, hold cells
7.57% (run 28: 7.06%), insertion 257.3 ps, skew 50.8 ps, every one within
its limit. The hold cells rose by half a point and stand 0.43 points from
the 8% limit.
