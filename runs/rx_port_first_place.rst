First placement of rx_port
==========================

The first full ``rx_port`` (run 1, depth 6) was placed on the plan's outline of
95.04 x 198.72 um. The floorplan check read 47.5% utilization against the
specification's 54%, because the plan's 3,900 um2 of cells had been estimated
for 22,000 cells and the RTL synthesized to 15,008 cells and 2,190 um2. The width
was cut to 88.128 um (51 steps of 1.728 um), keeping the height of 23 rows
of 8.64 um that the SRAM column sets. The check then read 51.4%, and 53% after
the depth change of run 2.

Placed timing at the slow corner left +157 ps of setup slack:

::

  Startpoint: u_crc.term_first_reg
  Endpoint: crc_ok_reg
   ...
                             677.0   data arrival time
  u_crc.term_first_reg/QN  crc_ok_reg/D  157.2 (MET)

The worst paths are the CRC verdict (the remainder fold and its zero compare)
and the SRAM read select into the output register at +196 ps, so the
pipeline needs no change. Hold reads -9.9 ps on the PHY input registers with
ideal clocks; the clock tree of run 3 repairs it (+4.9 ps at the fast corner,
1,225 hold buffers, insertion 253 ps and skew 19 ps at the slow corner).

Not checked here: routing, extracted parasitics and the sign-off timing.
