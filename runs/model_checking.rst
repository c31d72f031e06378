Model checking of the replay and credit rules
=============================================

The two Murphi models were run with ``make model`` (rumur, C compiled with
``-O2 -mcx16``, 4 threads) before the replay tracker's RTL was written, and
each rejected rule with ``make model-variants``.

=====================  ============  =======  ======
model                  states        time     result
=====================  ============  =======  ======
link, 1 VC             804,640       7 s      pass
link, 2 VCs            47,694,336    706 s    pass, too slow for ``make model``
pipeline               19,971,280    193 s    pass
=====================  ============  =======  ======

The plan's first link credit rules failed. With replays spending credits, a
lost ACK followed by a timer replay of an accepted flit lost a credit for
good (181 states). With a NAK restoring credits, a corrupted flit and its
resend created one (285 states). A silent drop of duplicates stopped the link
after one lost ACK at a full window (596,224 states, liveness). These became
the specification's rules on first transmissions, duplicates and re-ACKs.

The pipeline model showed that a buffered flit must count against the credit
view for five cycles from its claim, not four, and that the slot check must
count forwarded flits awaiting their verdict. Both are in the specification
and the RTL. A three-cycle credit window and a view without the restore on
cancel each failed as expected.

Not checked: lane deskew and markers, the SRAM data path, ACK coalescing
values and resets, which the testbench covers instead.
