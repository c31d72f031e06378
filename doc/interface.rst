bremen-rx interface
===================

This is what is seen at the ports and registers of ``bremen_rx`` and of its
partition ``rx_port``. The rules behind it are in the bremen-rx specification.
Port ``p`` is 0 to 3 and VC ``v`` is 0 to 3. Every signal is active high unless
its name ends in ``_n``.

Top ports
---------

=========================  ===  ====  ======================  ===============================================
port                       dir  bits  edge                    meaning
=========================  ===  ====  ======================  ===============================================
``clk``                    in   1     south, middle           core clock, 0.888 ns
``rst_n``                  in   1     south, middle           core reset, asynchronous assert
``phy{p}_data``            in   256   south                   lane ``l`` in bits ``64l+63`` to ``64l``
``phy{p}_valid``           in   4     south                   one valid per lane
``xbar{p}_data``           out  256   north                   flit beat
``xbar{p}_valid``          out  1     north                   a beat is on ``xbar{p}_data``
``xbar{p}_first``          out  1     north                   beat 0 of a flit
``xbar{p}_last``           out  1     north                   beat 3 of a flit
``xbar{p}_vc``             out  2     north                   the flit's VC, with every valid beat
``xbar{p}_cancel``         out  1     north                   one-cycle pulse: drop the flit whose last beat
                                                              was on the pins two cycles earlier
``xbar{p}_credit``         in   4     north                   one-cycle pulse on bit ``v``: one flit credit of
                                                              VC ``v`` returned
``tx{p}_ack_valid``        out  1     notch                   one-cycle pulse: an ACK or NAK
``tx{p}_ack_nak``          out  1     notch                   1 for a NAK, with ``tx{p}_ack_valid``
``tx{p}_ack_seq``          out  10    notch                   ACK: last accepted number; NAK: expected number
``tx{p}_credit``           out  4     notch                   one-cycle pulse on bit ``v``: one link credit of
                                                              VC ``v`` returned
``apb_pclk``               in   1     west                    APB clock, 10 ns, asynchronous to ``clk``
``apb_presetn``            in   1     west                    APB reset, asynchronous assert
``apb_psel``               in   1     west                    APB select
``apb_penable``            in   1     west                    APB access phase
``apb_pwrite``             in   1     west                    1 for a write
``apb_paddr``              in   12    west                    byte address, bits 1:0 ignored
``apb_pwdata``             in   32    west                    write data
``apb_prdata``             out  32    west                    read data, valid with ``apb_pready``
``apb_pready``             out  1     west                    the access completes
``apb_pslverr``            out  1     west                    the access failed, with ``apb_pready``
``scan_en``                in   1     west                    scan shift enable
``scan_mode``              in   1     west                    scan test mode
``scan_in``                in   10    west                    chain inputs; ``2p`` and ``2p+1`` are port
                                                              ``p``'s, 8 and 9 the top's
``scan_out``               out  10    west                    chain outputs, numbered as ``scan_in``
=========================  ===  ====  ======================  ===============================================

Every input is sampled on the rising edge of its clock and every output changes
after it. ``apb_*`` ports belong to ``apb_pclk``, the rest to ``clk``.

Partition ports
---------------

All signal pins of ``rx_port`` sit on its spine-facing edge. Every input and
output is registered at the partition boundary.

==========================  ===  ====  ================================================================
port                        dir  bits  meaning
==========================  ===  ====  ================================================================
``clk``                     in   1     core clock
``rst_n``                   in   1     synchronous core reset from the top's reset pipeline
``phy_data``                in   256   PHY words from the south station
``phy_valid``               in   4     PHY valids from the south station
``xbar_data``               out  256   flit beat to the north station
``xbar_valid``              out  1     as at the top
``xbar_first``              out  1     as at the top
``xbar_last``               out  1     as at the top
``xbar_vc``                 out  2     as at the top
``xbar_cancel``             out  1     as at the top, two cycles after ``xbar_last`` at this pin
``xbar_credit_count``       in   20    the top's crossbar credit counters, bits ``5v+4`` to ``5v``
``tx_ack_valid``            out  1     as at the top
``tx_ack_nak``              out  1     as at the top
``tx_ack_seq``              out  10    as at the top
``tx_credit``               out  4     as at the top
``cfg_enable``              in   1     the port is enabled
``cfg_marker_period``       in   16    ``MARKER_PERIOD``, static while enabled
``cfg_nak_timer``           in   16    ``NAK_TIMER``, static while enabled
``cfg_ack_count``           in   4     ``ACK_CONTROL`` count, static while enabled
``cfg_ack_timer``           in   8     ``ACK_CONTROL`` timer, static while enabled
``sts_lane_lock``           out  4     level: lane ``l`` is locked
``sts_aligned``             out  1     level: the port is aligned
``sts_dropping``            out  1     level: the drop state ``D``
``sts_accept``              out  1     pulse: a flit was accepted
``sts_crc_error``           out  1     pulse: a flit failed its CRC, or was filled
``sts_seq_error``           out  1     pulse: a good flit carried an unexpected number ahead of ``E``
``sts_duplicate``           out  1     pulse: a duplicate was dropped
``sts_nak``                 out  1     pulse: a NAK was sent
``sts_cancel``              out  1     pulse: a forwarded flit was cancelled
``sts_overflow``            out  1     pulse: a flit found its VC full
``sts_lock_loss``           out  1     pulse: the port lost alignment
``scan_en``                 in   1     scan shift enable
``scan_mode``               in   1     scan test mode
``scan_in``                 in   2     chain inputs
``scan_out``                out  2     chain outputs
==========================  ===  ====  ================================================================

Transfers
---------

PHY
~~~

A word is transferred on lane ``l`` in every cycle with ``phy{p}_valid[l]``
high. The four words of a flit arrive in consecutive cycles on each lane, and
lanes may be skewed by up to ``LANE_BUFFER_DEPTH - 2`` cycles. Markers follow
the specification's alignment rules.

Crossbar
~~~~~~~~

A flit leaves as four beats in consecutive cycles, with ``xbar{p}_first`` on
the first and ``xbar{p}_last`` on the fourth. The next flit may start in the
cycle after a last beat. ``xbar{p}_cancel`` pulses exactly two cycles after the
last beat of a flit that is to be dropped. No flit leaves on VC ``v`` unless
the crossbar has announced room for it by ``xbar{p}_credit[v]``.

Transmit cluster
~~~~~~~~~~~~~~~~

At most one ACK or NAK leaves a port in a cycle. ``tx{p}_credit[v]`` pulses
once for each flit of VC ``v`` that frees its slot, at most once a cycle.

The table gives the cycle in which each message and link credit leaves. ``M``
is the cycle 9 cycles after a flit's last word is at the south pins, with
latency counted as in the bremen-rx specification (Pipeline). It is the cycle
in which the flit's cancel would leave the north pins.

===============================  ===========================================================
output                           leaves in
===============================  ===========================================================
NAK raised at a verdict          ``M`` of the judged flit
ACK of a duplicate               ``M`` of the duplicate
link credit of a forwarded flit  ``M`` of the flit
ACK on count                     ``M + 1`` of the accept that completes the count
ACK on timer                     ``max(ACK_TIMER, 1)`` cycles after ``M`` of the first accept
                                 that it covers
NAK repeat on timer              ``NAK_TIMER`` cycles after the NAK before it
link credit of a buffered flit   one cycle before the flit's last beat leaves the north pins
===============================  ===========================================================

A timer ACK due in the ``M`` of an accept carries the number from before that
accept. Messages due in one cycle are resolved as given under Requests that
meet.

Requests that meet
------------------

===========================================================  ===========================================================
requests in one cycle                                        outcome
===========================================================  ===========================================================
a read and a write on one SRAM                               the read goes first; the write is made in the next cycle
                                                             from the write-hold register, and data is never lost
a debit, a restore and a return on one credit counter        the counter becomes ``count - debit + restore + return``
a bypass and a buffer read for the output                    the buffer read, which claimed the output a cycle earlier
buffered flits of several VCs ready                          round robin over the VCs
a NAK and an ACK due                                         the NAK; the ACK follows in the next cycle
a NAK repeat by timer and by a dropped flit                  one NAK
a clearing write and an event on one counter register        the event is counted after the clear, so the counter reads 1
an APB access while the APB side sees the core in reset      completes at once with ``apb_pslverr`` and read data 0
an APB access in flight when ``rst_n`` falls                 ``apb_pslverr`` and read data 0, unless it completes by
                                                             the second ``apb_pclk`` edge after the fall (made before it)
an APB access set up during the APB reset release            taken once the APB side leaves reset, then as usual
a configuration write while any port is enabled              refused with ``apb_pslverr``, nothing written
===========================================================  ===========================================================

NAK repetition and timers
~~~~~~~~~~~~~~~~~~~~~~~~~

The bremen-rx specification (Receiver rules) says when a NAK is repeated and
when an ACK is due, and the table under Transmit cluster gives the cycle. An
``ACK_COUNT`` of 0 acts as 1.

A timer NAK due in the cycle of the accept that clears ``D`` is sent with the
``E`` from before that accept, and the ACK follows in the next cycle. A new
``NAK_TIMER`` applies from the next NAK, and a new ``ACK_TIMER`` from the next
accept that is the first an ACK covers. An interval under way keeps the old
value.

Resets
~~~~~~

Inputs are accepted from the sixth rising edge of ``clk`` after ``rst_n``
rises (counting the first edge that samples it high as edge 1). The crossbar
ingress and the link partners hold their first credit and word until edge 7.
``rst_n`` must stay low for at least 50 ns and ``apb_presetn`` for at least
20 ns. While the core is in reset every output is idle (0).

Registers
---------

Addresses are byte addresses on the APB, and registers are 32 bits wide. Bits
not listed read 0 and are ignored on writes. An access to an address not listed
completes with ``apb_pslverr``, and so does a write to a read-only register.

============  ======================  ====  ========  ===================================================
address       register                type  reset     fields
============  ======================  ====  ========  ===================================================
``0x000``     ``ID``                  RO    see text  ``0x4252_5801``
``0x004``     ``CTRL``                RW    ``0xF``   [3:0] port enable, one bit a port
``0x008``     ``MARKER_PERIOD``       RW    1024      [15:0] data words between markers; bits 1:0 read 0;
                                                      values below 16 are refused with ``apb_pslverr``
``0x00C``     ``NAK_TIMER``           RW    256       [15:0] cycles between NAK repeats; below 16 refused
``0x010``     ``ACK_CONTROL``         RW    see text  [3:0] ACK count, reset 4; [15:8] ACK timer in cycles,
                                                      reset 32
``0x014``     ``STATUS``              RO    0         [3:0] port aligned; [7:4] port dropping;
                                                      [31:16] lane lock, bit ``16 + 4p + l``
``0x100``     ``PORT_ACCEPTED``       RC    0         [15:0] flits accepted
``0x104``     ``PORT_CRC_ERRORS``     RC    0         [15:0] CRC failures, filled flits included
``0x108``     ``PORT_SEQ_ERRORS``     RC    0         [15:0] good flits with a number ahead of ``E``
``0x10C``     ``PORT_DUPLICATES``     RC    0         [15:0] duplicates dropped
``0x110``     ``PORT_NAKS``           RC    0         [15:0] NAKs sent, repeats included
``0x114``     ``PORT_CANCELS``        RC    0         [15:0] forwarded flits cancelled
``0x118``     ``PORT_OVERFLOWS``      RC    0         [15:0] flits that found their VC full
``0x11C``     ``PORT_LOCK_LOSSES``    RC    0         [15:0] losses of alignment
``0x200``     ``CREDIT_COUNT``        RO    0         [19:0] port ``p``'s crossbar credit counters,
                                                      bits ``5v+4`` to ``5v``
============  ======================  ====  ========  ===================================================

The port counters of port ``p`` sit at ``0x100 + 0x20p`` and the credit
counters at ``0x200 + 4p``. Counters saturate at ``0xFFFF``. RC means read and
clear by write: any write sets the counter to 0. A flit dropped by the first
row of the verdict table (bremen-rx specification, Receiver rules) is never
signalled or counted as a sequence error or a duplicate.

``MARKER_PERIOD``, ``NAK_TIMER`` and ``ACK_CONTROL`` are the configuration
registers, and a write to them while any bit of ``CTRL`` is set is refused.

Clearing a port's enable returns its lanes to searching. Its link and buffer
state is kept, and its timers, ACKs, NAKs, link credits and buffer reads go on.
