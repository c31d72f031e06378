Cell count and lane buffer depth
================================

The size parameter is ``LANE_BUFFER_DEPTH``, 4 to 8, set at the first
synthesis to come nearest the planned 105,000 cells over all levels. Each
entry of depth adds about 540 cells a port.

=========  ====================  =================  ===============
depth      rx_port, synthesized  bremen_rx (own)    cluster
=========  ====================  =================  ===============
6          15,008                11,493             71,525
8          15,898                11,493             75,085
=========  ====================  =================  ===============

Every depth falls short of 105,000, so the depth is 8, the nearest, which also
widens the tolerated lane skew to 6 cycles. At commit ``408ba10`` the placed
``rx_port`` holds 16,301 standard cells (1,238 of them repair buffers) besides
1,836 taps and 4 SRAMs, and the top synthesizes to 11,632 cells. The shortfall
is about 28%. The plan's estimates (22,000 a partition and 17,000 at the top)
assumed more logic than the function needs, and the function was neither padded nor
cut to meet them.
