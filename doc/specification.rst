bremen-rx specification
=======================

bremen-rx is the receive cluster of a 72-port scale-up switch. It terminates
four links, checks every 128-byte flit and forwards it to the crossbar,
speculatively when the flit's virtual channel (VC) is empty. It is built in
ASAP7 at 1.125 GHz as one top level, ``bremen_rx``, and one hardened partition,
``rx_port``, placed four times. The switch carries 18 clusters.

The ports and registers are given in the interface specification. This document
gives the function, the pipeline, the floorplan and the clocking, and derives
the sizes and margins that follow from them.

Levels and clocks
-----------------

==========  =============  =========  ==================================================
level       module         instances  holds
==========  =============  =========  ==================================================
top         ``bremen_rx``  1          south, north and transmit stations, the 16 crossbar
                                      credit counters, the APB register block, the H-tree
partition   ``rx_port``    4          one link port and its four SRAMs
==========  =============  =========  ==================================================

``u_port0`` is south-west, ``u_port1`` south-east, ``u_port2`` north-west and
``u_port3`` north-east.

============  ============  ========  ==============================================
clock         port          period    use
============  ============  ========  ==============================================
``clk``       ``clk``       0.888 ns  core, every ``rx_port`` register and the spine
``apb_pclk``  ``apb_pclk``  10 ns     APB interface only, asynchronous to ``clk``
============  ============  ========  ==============================================

The 0.888 ns period is 1.125 GHz rounded down to the picosecond. There are two
modes. In ``func`` both clocks run at speed and ``scan_en`` and ``scan_mode``
are 0. In ``shift`` both clocks run at 10 ns from the tester and ``scan_en`` and
``scan_mode`` are 1.

Flits and the link
------------------

A flit is 128 bytes in four 256-bit beats. Lane ``l`` of a beat is bits
``64l+63`` to ``64l``, and each PHY lane delivers one 64-bit word per cycle with
its own valid.

=====  ===========  ==============================================
beat   bits         content
=====  ===========  ==============================================
0      1:0          VC
0      11:2         sequence number
0      255:12       crossbar destination and payload, not interpreted
1, 2   255:0        payload
3      223:0        payload
3      255:224      CRC-32 of the other 992 bits
=====  ===========  ==============================================

The CRC uses the generator ``0x04C11DB7`` with an initial value of
``0xFFFFFFFF``, no reflection and no final inversion. The 992 bits enter most
significant first in the order beat 0 bit 255 to bit 0, beat 1, beat 2, and
beat 3 bit 223 to bit 0. Each bit ``b`` updates the remainder ``r`` as
``r = (r << 1) ^ (r[31] ^ b ? 0x04C11DB7 : 0)``.

On each lane, the four words of a flit arrive in four consecutive cycles.
Valid is low only between flits, where the transmitter has nothing to send.

Alignment markers
~~~~~~~~~~~~~~~~~

The transmitter sends an alignment marker, the 64-bit word
``0x8E1B_4F2C_D736_A095``, on all four lanes in the same word slot. The marker
period ``P`` is the number of valid data words on each lane between two markers.
It is set by the ``MARKER_PERIOD`` register, is a multiple of four, and markers
therefore always fall between flits. A marker costs one word slot in every
``P + 1``, so a port delivers ``288 * P / (P + 1)`` Gb/s at most. The cluster's
1.15 Tb/s needs ``4 * 288 * P / (P + 1) >= 1150``, that is ``P >= 575``, and
the smallest legal value is 576. The design uses 1,024, which gives 287.72 Gb/s a port
and 1,150.9 Gb/s for the cluster.

Each lane finds its markers as follows:

- A lane that is searching takes a word equal to the marker as a candidate. It
  becomes locked when the word that follows the next ``P`` valid data words is
  the marker too. Otherwise it goes on searching from that word.
- A locked lane removes the word at each marker position by position alone. It
  compares the word with the marker only to check lock. Payload that equals the
  marker is therefore never removed.
- The port is aligned once all four lanes are locked and each holds the words
  since the same marker slot. Reading then starts at the first data word after
  a marker in each lane's buffer, and that word is beat 0 of a flit.

The port loses alignment, and every lane returns to searching, when a locked
lane's marker position holds another word, when a lane's elastic buffer
overflows (before alignment, only once all four lanes are locked and the lane
holds every word since its latest marker, since an early lane always fills
while it waits), when a lane's valid falls inside a flit (at a word position that is
not a multiple of four after the marker), or when ``cfg_enable`` is cleared.
The loss is signalled two cycles after the faulty word reaches the port's
input register, and the beat read just before it is still delivered. Every
lane ignores the word that reaches the input register in the cycle after the
faulty word and searches from the next cycle on, so a lane that trails the
faulty lane by two or more cycles takes the marker of the same slot as a
candidate. A fault
before the port is aligned sends every lane back to searching without a loss
being counted. What happens to a flit in progress is given under the bypass
below.

Note that one candidate is tracked at a time, so payload that repeats the
marker value more often than once a period can delay a lane's lock
indefinitely. Payload that holds the marker value in two words ``P + 1`` valid
words apart makes a searching lane lock on payload. Beats are then framed from
the wrong words and fail their CRC until that lane's marker position holds
another word. Both are known weaknesses of the rule. Marker-valued payload
after lock is removed by nothing and delivered intact.

Receiver rules
~~~~~~~~~~~~~~

The receiver holds the committed expected sequence number ``E`` and the drop
state ``D``. Both reset to 0. Sequence numbers are 10 bits and wrap.

Every flit is judged twice. At beat 0 its header is compared with the
speculative expected number, which assumes that the one flit still awaiting its
verdict passes (with four cycles between beat 0s and a verdict two cycles after
beat 3, no more than one flit is ever pending). A flit whose number matches and
whose VC has a free slot is taken speculatively: it is forwarded or written to
the buffer. Any other flit is never written. The slot check counts buffered
flits and forwarded flits still awaiting their verdict, since a forwarded
flit holds its slot until then. Decisions at beat 0 read registered state
only, so a flit whose beat 0 comes in the same cycle as the verdict of the
flit before it counts as started while that flit awaited its verdict.

The verdict comes two cycles after beat 3, in flit order, and applies these
rules against the committed ``E`` and ``D``:

========================================================  ===========================================================
flit                                                      outcome
========================================================  ===========================================================
started while an earlier taken flit awaited its verdict,  dropped, no message
and that flit failed
taken, CRC good                                           accepted, ``E = E + 1``, ``D = 0``
CRC bad or filled, not ``D``                              dropped, NAK(``E``) sent, ``D = 1``
CRC bad or filled, ``D``, header number equals ``E``      dropped, NAK(``E``) repeated
CRC bad or filled, ``D``, other number                    dropped
CRC good, number in ``E - 512`` to ``E - 1``              duplicate: dropped, the last ACK (``E - 1``) sent again
CRC good, number equals ``E``, not taken (VC full)        dropped, and judged as for a bad CRC
CRC good, other number, not ``D``                         dropped, NAK(``E``) sent, ``D = 1``
CRC good, other number, ``D``                             dropped
========================================================  ===========================================================

The first row that matches applies. A taken flit dropped by the first row
also counts as failing, so a flit started while it awaited its verdict is
dropped too. A filled flit is one that the port completed after losing
alignment (see the bypass below). The VC-full row is never reached with a link
partner that keeps to its credits. ``PORT_OVERFLOWS`` counts every flit that
found its VC full at beat 0, whatever its verdict, and a flit whose VC field
was corrupted can therefore count there too.

When a taken flit fails, every later flit of the port that has started is
dropped, and those already forwarded are cancelled. A NAK is therefore raised
only once every earlier verdict is in, and it always carries the committed
``E``. While ``D`` is set, the NAK is also repeated on the NAK timer
(``NAK_TIMER``), so that a lost NAK or a failed resend never hangs the link.

ACKs are coalesced. An ACK carries the last accepted number, ``E - 1``. It is
sent once ``ACK_COUNT`` flits have been accepted since the last ACK, or on the
ACK timer (``ACK_TIMER``) once at least one has, and at once on a duplicate. A
NAK and an ACK due in the same cycle send the NAK, and the ACK follows in the
next cycle. At most one message leaves a port in a cycle. The cycle in which
each message and link credit leaves is given in the interface specification
(Transmit cluster).

Link credits
~~~~~~~~~~~~

Link credits are per VC, 16 per VC, one for each slot of the input buffer. The
transmitter spends a credit on a flit's first transmission only. Replays spend
none, and a NAK restores none. The receiver returns the credit on ``tx_credit``
exactly once, when the accepted copy frees its slot: for a buffered flit when
its last beat is read, and for a forwarded flit at its passing verdict. A
dropped flit frees its slot and returns no credit, since the transmitter's
resend will use that slot. This keeps the count exact under timer replays and
repeated NAKs, where a rule that spent credits on replays would leak or create
them.

The transmitter keeps at most 512 flits unacknowledged, so that the duplicate
window never meets a new number. ACKs and NAKs reach it in the order sent. It
takes an ACK of ``a`` as acknowledging every flit up to ``a`` and a NAK of
``e`` as acknowledging every flit before ``e``. The re-ACK of a duplicate is
needed for progress and not only for speed: without it, one lost ACK at a
full window stops the link. It replays from the oldest unacknowledged
flit when a NAK arrives or when its own timer expires with neither ACK nor NAK.

Crossbar credits and cancels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Crossbar credits are per flit and VC. The counter for port ``p`` and VC ``v``
resets to 0 and, in one cycle, takes a debit when a first beat of VC ``v``
leaves the north station, a restore when a cancel leaves it, and a return when
``xbar{p}_credit[v]`` is high. All three are summed, so the outcome of any
combination in one cycle is ``count - debit + restore + return``. The crossbar
holds at most 31 flits a VC.

A cancel pulses on ``xbar{p}_cancel`` exactly two cycles after the cancelled
flit's last beat is at the north pins. Flits are at least four cycles apart, so
the pulse names its flit without a tag. The north station keeps the VC of the
last flit whose last beat left it, and the restore goes to that VC's counter.
The crossbar drops a cancelled flit and returns no credit for it. Only forwarded flits are ever cancelled, since a
buffered flit is read only after its verdict.

Input buffer and bypass
-----------------------

The input buffer holds 64 flits in four VCs of 16 slots, in four SRAMs of 64
words of 256 bits. SRAM ``k`` holds beat ``k`` of each flit at address
``{vc, slot}``, and each VC is a queue in arrival order. A taken flit that is
not forwarded is written one beat a cycle as it arrives. A flit that fails its
verdict is removed from its queue.

Reads take one flit at a time, four beats on the four SRAMs in consecutive
cycles, and serve the VCs in round robin. A buffered flit whose verdict is in
and whose VC has crossbar credit claims the output one cycle ahead of its SRAM
read and goes before any bypass. When a read and a write meet on one SRAM in
one cycle, the read goes first and the write is made in the next cycle from a
write-hold register of 256 data bits and its address. A read touches one SRAM a
cycle, so one hold register always suffices.

At beat 0 a taken flit is forwarded at once (bypassed) when its VC has no flit
waiting in the buffer, a crossbar credit is free in the partition's view, the
output is idle and no buffer read has claimed it. A forwarded flit awaiting its
verdict does not block the next flit of its VC, since a failed verdict cancels
every later flit anyway. A forwarded flit owns the output until its last beat.
Flits of one VC leave in link order, and flits of different VCs in any order.

When the port loses alignment inside a forwarded flit, the output completes
that flit with beats of zeros up to ``xbar_last``, its verdict fails and it is
cancelled as usual. A partly written flit is removed from its queue. Framing
restarts at beat 0 after the next marker once the port is aligned again.

Credit view
~~~~~~~~~~~

The partition's view of VC ``v`` is the count that the top sends on
``xbar_credit_count`` less the flits that the partition launched on ``v``
within the credit window. The window is the round trip from the cycle in which a
flit's beat 0 is chosen for the output register to the counter and back, four
cycles with the planned stations. A buffered flit is also subtracted from its
claim until its read begins, so it counts for five cycles in all, and a
forwarded flit for four. The window and
the north station's depth are one RTL constant, so a station added for timing
moves both. The view never exceeds the counter's free credits, so the
partition never sends a flit that the crossbar has no room for.

Model checking
--------------

The replay rules, the link credits and the crossbar credits are checked in two
Murphi models under ``model/``, run by ``make model`` with rumur. Neither is
part of CI. Each model keeps its rule choices as constants at the top, set to
the rules of this specification; the rejected rules are run by
``make model-variants``, which fails unless every one of them is caught.

Link model
~~~~~~~~~~

``model/link.m`` holds one transmitter, one receiver and the two directions of
the link as messages. The transmitter keeps a replay window, spends a link
credit on the first transmission of a flit only, goes back to the NAKed number
on a NAK and to its oldest unacknowledged flit when its replay timer expires.
The receiver applies the verdict table of the receiver rules against ``E`` and
``D``, sends coalesced ACKs, re-ACKs duplicates, repeats the NAK on a dropped
bad flit that reads ``E`` and on its NAK timer, and returns a credit when an
accepted flit leaves its slot.

=========================  ====================================================
item                       modelled as
=========================  ====================================================
VCs, slots                 1 VC, 2 slots and 2 link credits
sequence numbers           modulo 8, window 4, duplicates ``E - 4`` to ``E - 1``
forward link               in-order queue of 2 flits; a flit can arrive with a
                           bad CRC, and its header then reads ``E`` or another
                           number
reverse link               in-order queue of 2 ACKs or NAKs, any of which can
                           be lost
credit return              reliable, as a count on its way back
timers                     the replay timer can expire whenever flits are
                           unacknowledged and no ACK or NAK is on its way; the
                           NAK timer whenever ``D`` is set
faults                     unlimited until a rule stops them for good
=========================  ====================================================

The model checks:

- credits: for every state, the transmitter's credits, the credits on their way
  back, the slots held and the flits sent but not yet accepted add up to the
  credits of the VC, and the same sum holds whenever the link is quiet;
- data: every accepted flit is the next one in the transmitted stream (a ghost
  tag of two laps of the sequence space catches an aliased number), so no gap
  and no duplicate is ever accepted;
- ownership: a flit numbered ``E`` always finds a free slot, since it was sent
  once with a credit (the verdict row "CRC good, number equals ``E``, not
  taken" is unreachable with a transmitter that obeys the credits);
- messages: every ACK and NAK names a number between the transmitter's oldest
  unacknowledged flit and its next new one;
- progress: from every state, including every state right after the last
  fault, a state is reachable in which every sent flit is acknowledged and
  every credit is back at the transmitter (rumur liveness). Since the model is
  finite, this means every sent flit is accepted under any fair schedule once
  faults stop.

Two cases are covered by cover properties and hold under the checks above:
(a) a copy of an already accepted flit is on the link, after a lost ACK and a
timer replay; (b) a NAK for a number is on its way after the resent flit with
that number was accepted.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` steps ``rx_port`` one cycle at a time from the decode
stage to the crossbar ingress. Beats arrive four a flit in consecutive cycles,
with any gap between flits and any VC, header number and CRC. It holds the
speculative expected number at beat 0, the verdict two cycles after beat 3
with the verdict table, the drop of every later started flit when a taken
flit fails, the slot check at beat 0, the input buffer as one queue a VC, the
buffer claim a cycle ahead of the SRAM read, the bypass conditions, the output
register and north station, the cancel two cycles after the last beat at the
pins, the crossbar counters with debit, restore and return in one cycle, the
partition's copy of the counters and the credit window, and the crossbar's
room.

=================  =============================================================
item               modelled as
=================  =============================================================
VCs, slots         2 VCs, 2 slots a VC
sequence numbers   modulo 4, duplicates ``E - 2`` to ``E - 1``
crossbar           room of 1 flit a VC, returns in any cycle
credit window      4 cycles: output register, north station, counter register,
                   partition input register
=================  =============================================================

The model checks that the partition's view of a VC never exceeds the counter's
free credits (the counter less the first beats in the output register and the
north station and a claimed read), that the crossbar never receives a first
beat without room, that beats of two flits never interleave, that every flit
the crossbar keeps was accepted and is the next accepted flit of its VC, that
an accepted flit is never cancelled, that a cancel always names the flit whose
last beat was at the pins two cycles earlier (so every forwarded flit that
fails is cancelled, or the crossbar would keep a flit that was not accepted),
that a taken flit is the committed ``E`` at its verdict, that at most one flit
awaits its verdict, that no write goes to a full VC and that a VC never holds more flits
than it has slots. For progress, the inputs can stop at any point between flits, after
which the crossbar returns every credit at once; the model then fails if
nothing moves for 8 cycles while work is left, and a cover confirms that the
pipeline drains.

Decisions
~~~~~~~~~

The models rest on these rules, which the RTL must follow:

- A forwarded flit holds a slot of its VC from beat 0 until its verdict. The
  slot check at beat 0 counts buffered flits and forwarded flits awaiting their
  verdict.
- The decisions at beat 0 (sequence check, slot check, bypass, claim) read
  registered state only. A flit whose beat 0 is in the same cycle as the
  verdict of the flit before it counts as started while that flit awaited its
  verdict, and is dropped if that flit fails.
- The speculative expected number is ``E + 1`` when the pending flit was taken
  and has not already been marked for dropping, and ``E`` otherwise.
- A flit that fails its verdict after being buffered is removed from its queue
  at that verdict. Its slot is freed without a credit.
- A buffered flit counts against the credit view from its claim until four
  cycles after its SRAM read of beat 0, that is five cycles, and a forwarded
  flit for four cycles from its bypass decision. Both are a launch in the cycle
  in which beat 0 is chosen for the output register.
- The top remembers the VC of the flit whose last beat left the north station,
  and restores that VC's counter on the cancel two cycles later.
- The reverse path keeps the order of ACKs and NAKs. The transmitter takes an
  ACK of ``a`` as acknowledging every flit up to ``a`` and a NAK of ``e`` as
  acknowledging every flit before ``e``, and moves its resend point up to its
  oldest unacknowledged flit when an ACK passes it.

Rejected rules
~~~~~~~~~~~~~~

``make model-variants`` runs each rule below and expects the failure shown.

=============================  ==============  ==========================================
rule                           model           failure
=============================  ==============  ==========================================
replays spend credits          link            a credit is lost after a timer replay
NAK restores credits           link            a credit is created by a NAK
both, as first planned         link            a credit is lost after a timer replay
both, no replay timer          link            a credit is created by a repeated NAK
duplicates dropped silently    link            the link stops after a lost ACK
no slot check at beat 0        pipeline        a write to a full VC
no counter restore on cancel   pipeline        the pipeline stalls short of a credit
expected number not            pipeline        a duplicate is taken as the next flit
speculative
credit window of 3 cycles      pipeline        the view exceeds the free credits
buffered flit counted from     pipeline        the view exceeds the free credits
its claim for 4 cycles
=============================  ==============  ==========================================

Size and run time
~~~~~~~~~~~~~~~~~

With 4 threads:

==================  ============  ========
model               states        time
==================  ============  ========
link, 1 VC          804,640       7 s
link, 2 VCs         47,694,336    706 s
pipeline            19,971,280    196 s
==================  ============  ========

The link model with two VCs passes too but takes over five minutes, so
``make model`` runs it with one VC. Link credits of different VCs share no
state other than the sequence numbers, which one VC already exercises.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Lane deskew, markers, loss of alignment and filled flits. A filled flit is
  judged as a bad CRC, which both models cover.
- The SRAM data path and its write-hold register. The pipeline model keeps one
  queue entry a flit and does not model beats in the SRAMs.
- ACK coalescing counts and timer values, which are modelled as an ACK that can
  be sent at any time after an acceptance. The ACK and NAK output register of
  the pipeline (NAK before ACK, one message a cycle) is not in the pipeline
  model, whose verdicts change ``E`` and ``D`` only.
- Resets. Both models start after reset, with the crossbar's room announced.
- Starvation of a buffered flit under continuous bypass traffic is not a
  checked property. It is excluded by construction: a claim needs the same
  output conditions as a bypass and is decided first, and a bypass needs the
  flit's VC to have no buffered flit.
- Corruption that the CRC fails to detect.
- The pipeline model does not drive ``tx_credit`` or the ACK and NAK outputs.
  It checks the slot accounting that decides them, and the link model checks
  the messages and credit returns themselves.

Pipeline
--------

Cycle 0 is the edge at which the south station captures the latest lane's
word. A latency of ``L`` cycles means that a word driven on the south pins in
the cycle before edge 0 is seen on the north pins in the cycle after edge
``L - 1``.

=====  ===================  ================================================
cycle  where                stage
=====  ===================  ================================================
0      top, south station   PHY capture
1      ``rx_port``          input register
2      ``rx_port``          lane buffer write, marker check
3      ``rx_port``          deskewed beat, markers removed
4      ``rx_port``          framing, header decode, sequence check, bypass
                            decision, CRC start
5      ``rx_port``          output register, bypass or buffer beat
6      top, north station   crossbar output register
=====  ===================  ================================================

A bypassed beat therefore has a latency of 7 cycles, against the limit of 11.
The CRC verdict for beat 3 is due in cycle 6, and the cancel follows the beats
through the output register and the north station. A cancel's latency is 2
cycles after the last beat, against the limit of 3.

Lane deskew
-----------

Each lane has an elastic buffer of ``LANE_BUFFER_DEPTH`` words of 64 bits. A
lane writes its data words from cycle 2 on, and reading starts once the port
is aligned, at the marker position in each buffer. The earliest lane must hold
every word that arrives before the latest lane's word of the same slot, and two
entries cover the write and read stages. The tolerated lane skew is therefore
``LANE_BUFFER_DEPTH - 2`` cycles of continuous words.

A larger skew, below ``P + 1 - (LANE_BUFFER_DEPTH - 2)`` words, never aligns
when words are continuous, because the earliest lane's buffer overflows while
it waits for the latest lane's marker. With idle slots after a marker it can
align, and it then loses alignment when that buffer overflows in a later
period. The loss is counted, and no beat is ever framed from the wrong words.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB interface. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain at the top. Every other register has a synchronous reset. The top
carries the synchronized core reset to each partition through a reset
pipeline, and the top's own core registers take it through a pipeline of the
same depth, so every core register leaves reset on the same edge. Core
registers enter it at the fourth rising edge of ``clk`` after ``rst_n`` falls,
or the fifth. Until then inputs are still taken and outputs can still change,
and the reset clears their effects.
Every ``clock_gate`` is enabled while its domain's reset is asserted, so that
gated registers see the synchronous reset.

The core reset is a port reset. It is shared with the link partners'
transmitters and with the crossbar ingress of the four ports. While the core is
in reset every output is idle and every input is ignored.

Number the rising edges of ``clk`` from 1, at the first edge that samples
``rst_n`` high. The synchronizer releases after edge 2, the reset pipeline takes
edges 3 to 5, and edge 6 is the first at which core registers leave their reset
values. Inputs (PHY words and crossbar credits) are accepted from edge 6. A
synchronizer may resolve one edge late, so the crossbar ingress and the link
partners must hold their first credit or word until edge 7.

======================  =================================  ==========================================
reset alone             minimum low time                   effect
======================  =================================  ==========================================
``rst_n``               50 ns (four ``apb_pclk`` periods   every core register, counters at 0, registers
                        and the reset pipeline)            at their reset values, link and buffer state
                                                           cleared; a pending APB access ends with
                                                           ``apb_pslverr``
``apb_presetn``         20 ns (two ``apb_pclk`` periods)   the APB side returns to idle and the core side
                                                           of the handshake returns to idle; registers
                                                           keep their values
======================  =================================  ==========================================

Both resets together reset everything. The minimum times are long enough for
the other domain's synchronizer to see the reset, so that either reset alone
returns both sides of the APB handshake to idle.

APB register block
------------------

The registers live in the ``clk`` domain. The APB side takes each access in
its setup phase, holds its address, write data and direction, and sends it
across by a four-phase request and acknowledge handshake through two-flop
synchronizers. The core side makes the access in one cycle, holds the read data
and response, and acknowledges. The APB side then completes the transfer with
``apb_pready`` and lowers its request, and the next access waits until the
acknowledge has fallen. An access is taken in its setup phase and completes
in the fifth ``apb_pclk`` cycle (three wait states), and back-to-back accesses
take six cycles each.

While the APB side sees the core in reset, an access completes at once with
``apb_pslverr`` and read data 0, and a request in flight is abandoned in the
same way. The APB side sees a falling ``rst_n`` within two ``apb_pclk`` edges,
and sees the core in reset until two ``apb_pclk`` edges after the core leaves
reset. An access that completes by the second ``apb_pclk`` edge after
``rst_n`` falls may therefore complete normally, because the core made it
before its reset; one that completes later ends with ``apb_pslverr``.
``apb_pready`` stays low while the APB side is in reset. An access whose setup
phase falls while the APB side is still leaving reset is taken once it has
left, and completes normally. A write that is interrupted by ``apb_presetn``
may or may not have been made.

Scan
----

Every flop except the reset and crossing synchronizers is a scan flop. Each
partition has two chains and the top two, which gives ``scan_in[9:0]``.
Chains ``2p`` and ``2p+1`` are those of port ``p``, and chains 8 and 9 are the
top's.
The ``apb_pclk`` flops sit at the head of chain 9 behind a lockup latch. Clock
gates take ``scan_en`` on their test enable. In ``scan_mode`` the synchronized
resets follow the reset pins directly, so that the tester controls them.
Scan leaves out the spare flops (physical plan, Spare cells). They are plain
flops with their data input tied low, placed after the chains are stitched.
