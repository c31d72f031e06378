rx_port: pins, grid, port buffers and a second ECO round (run 11)
==================================================================

Run 9 left four misses at the partition: hold -0.57 ps on one scan path after
the ECO rerouted the clock nets, no buffer before ``scan_out``, a static drop
of 0.64% against the 0.5% share, and gate-level simulation from random
starts. Run 11 changed all four and rebuilt the partition with
``make rx_port-abstract`` on 7 threads: commit ``93a96af`` through the first
ECO round, ``6d47515`` for the second round, the final stage and the views.

Changes
-------

- The partition's M5 straps repeat every 2.7 um instead of 5.4 um. In run 9
  the drop was worst in the SRAM column (0.64%) and along the pin edge
  (0.51%), where the M1 and M2 rails between straps carry most of it.
- The scan stitch ends each chain in a buffer placed at its ``scan_out`` pin.
- The ECO keeps the wires of the clock nets that it does not touch.
- The credit counter's wrap assertion waits until ``rst_n`` has been low for
  eight cycles in a row, which random values in the five stages of the reset
  synchronizer and pipeline cannot give. ``signoff run --only gatesim`` on run
  9's netlists then passed from all four starts on both netlists.

Stages
------

=====================  =======  =============================================
stage                  time     result
=====================  =======  =============================================
routing                2,906 s  0 overflow; 0 violations; +19.4 / +1.8 ps;
                                one slew miss (320.6 ps at ``_14369_/C``)
ECO, first round       3,077 s  37 slew and 68 hold buffers, 596 clock nets
                                kept, 0 violations; then +9.1 / -8.4 ps
ECO, second round      about    4 slew and 28 hold buffers, 0 violations;
                       1,500 s  +19.5 / +6.6 ps, no slew miss
final and three views  2 min    fill, GDS, netlist, SPEF, one view a corner
=====================  =======  =============================================

The first round repaired on the routing stage's SPEF. A slew buffer that it
put on ``frame_data[98]``'s net took the flop's functional loads off its scan
output, but the repair kept the old net's 20.9 fF and saw the scan path to
``entry_data[282]`` as met. Extracted afterwards, the flop's ``QN`` drove only
the next scan input and the path missed hold by 8.4 ps (two more by 2.6 and
1.2 ps). The ECO stage now runs a second round in a session of its own on the
first round's extraction. Its first try rerouted only the 64 nets that it
touched and stalled at 268 violations after two passes (101 M1 and 150 M2
spacing, unchanged from pass to pass), so the second round routes every
signal net but the untouched clock nets again, as the first does.
