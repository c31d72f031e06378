First routed partition and the top on its views
===============================================

At commit ``0b37bd3`` the partition went through the clock tree, routing and
fill (runs 6 and 7), and the top was placed on the partition's abstract and
its per-corner timing views (run 8).

The clock tree put the SRAMs on a branch of their own. At the slow corner it
gave 251.9 ps mean insertion and 36.6 ps skew over 3,851 flops, and hold
repair added 1,241 buffers. Global routing had no overflow on any layer
(29% of the resources used), and detailed routing ended with no violation:

::

  global route slow setup 36.5 ps hold 19.6 ps
  routed slow setup 14.0 ps hold 16.2 ps
  routed fast setup 315.0 ps hold 0.0 ps
  detailed route violations 0

Setup lost about 95 ps from the clock tree to routing, which leaves +14 ps at
the slow corner. Fast-corner hold ends at exactly 0.0 ps, with no margin for
the 4 to 6 ps that flat timing is known to lose inside a block.

The routing stage's own script stopped after writing its DEF, on a reporting
line that was being edited during the run, and make removed the half-written
database. ``6_route.odb`` was rebuilt from that DEF, with the supply
connections added again, and fill, the GDS stream and the three timing
views were run by hand from it. This run is therefore not reproduced by ``make``
as it stands; the next ``make`` reruns routing.

The top, placed on those views, has +151 ps of setup slack with ideal clocks
(register block writes from the APB core side) and +17.9 ps of hold. The
flow's own drop estimate reads 1.67% on VDD and 0.94% on VSS at the slow
corner with the tool's bump grid; this is not the sign-off figure.

Not run: the sign-off command on either level, the top's clock tree and
routing, extracted flat timing.
