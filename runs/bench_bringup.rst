Testbench bring-up on the full RTL
==================================

The testbench, written from the specification and interface alone, was first
run on the complete RTL at commit ``fc411c7``. Three runs failed, each on an
RTL fault, and each was fixed at its cause.

=====================  ===================================================  ===========
run                    failure                                              fixed in
=====================  ===================================================  ===========
``test=registers``,    an APB read set up in the first cycle after          ``5d74bb8``
``test=resets``        ``apb_presetn`` rose never got ``apb_pready``
``test=lanes``         at a lane skew of 7 (depth 8), port 0 framed one     ``c3de306``
                       beat and raised ``NAK(747)`` in cycle 6268
``test=sweep``         a ``CTRL`` write completing at the third             ``c3de306``
                       ``apb_pclk`` edge after ``rst_n`` fell reported
                       success
=====================  ===================================================  ===========

The first came from reading ``apb_penable`` to find the setup phase, so an
access set up while the APB side was still leaving reset was never taken.
The bridge now takes it once the APB side has left reset. The second came
from a lane that reached a full buffer in the cycle in which alignment began.
A lane about to fill is no longer ready, and an overflow once every lane is
locked restarts the search. The third came from deciding ``apb_pslverr`` an
edge before completion, before the core reset could be seen.

After the fixes all nine runs pass in 1.7 s of simulation, and the sign-off
command's bench check passes at both levels (``signoff run --only
lock,design,bench``). On the same commit its coverage and mutant checks gave:

==========  ======  ========  ===============  ====================
level       lines   branches  mutants caught   control mutants
==========  ======  ========  ===============  ====================
bremen_rx   100%    99.0%     27 of 30 (90%)   18 of 20 (90%)
rx_port     100%    99.2%     26 of 30 (87%)   17 of 20 (85%)
==========  ======  ========  ===============  ====================

The surviving mutants (a counter saturation compare, a NAK timer bit, an ACK
count reset value, a lane overflow term and others) are listed in the
sign-off report and are being answered by further tests.
