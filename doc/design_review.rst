bremen-rx design review
=======================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it and reported the faults they could
show. A second review of the plan, also by reading alone, added six cases. Each
finding below has its failing case, its severity, the fix taken into the
specification (or the reason for none) and the test or run that covers it.
Testbench runs are named by their plusargs, as in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Flits A (5) and B (6) arrive back to back and an error turns B's number
       into 14. B fails its beat-0 check before A's verdict. NAK(6) loses A if
       A fails, and NAK(5) duplicates A if it passes.
     - critical
     - A NAK waits for every earlier verdict and carries the committed
       expected number. The drop state ends on that number.
     - pipeline model; bench run ``test=errors +seed=1`` (an error on A's last beat and B's header)
   * - 2
     - Flit N fails, NAK(N) is sent, then the resend fails too or the NAK is
       lost. The receiver drops everything and returns no credit, so the link
       stops.
     - critical
     - The NAK repeats when a dropped flit carries the expected number and on
       the NAK timer. The transmitter replays on its own timer.
     - link model; bench run ``test=errors +seed=1`` (resend corrupted, NAK lost)
   * - 3
     - VC 1 holds 16 flits. A VC 0 flit arrives with its VC field flipped to 1
       and overwrites a stored flit before its CRC fails.
     - critical
     - A flit is written only when its header's VC has a free slot, and is
       otherwise dropped unwritten.
     - bench run ``test=credits`` (a VC 0 flit names the full VC 1)
   * - 4
     - Beat k of an arriving flit meets a read on SRAM k. The deferred write
       was to come from the output register, which holds the read beat.
     - major
     - A write-hold register of 256 data bits and its address.
     - RTL assertion; bench run ``test=credits`` (reads meet writes at all four phases)
   * - 5
     - With VCs 0, 0, 1, 2, 3, 1, 2, 3 and so on, every new flit finds its VC
       empty and the output free at beat 0, so buffered VC 0 flits wait until
       a marker gap and VC 0 runs out of link credits.
     - major
     - A buffered flit with its verdict and credit claims the output a cycle
       ahead of its read and goes before any bypass.
     - pipeline model; bench run ``test=credits`` (the VC pattern with one VC 0 credit, under the progress check)
   * - 6
     - Bypass blocked while the VC had a flit awaiting its verdict, so a
       single-VC stream buffered every second flit and idled five cycles in
       eight (282.5 Gb/s against 288).
     - major
     - Only flits waiting in the buffer block bypass.
     - bench run ``test=workload`` (port 3 on one VC, in the port figure)
   * - 7
     - The credit window of about eight cycles was twice the round trip, and a
       station added for timing without changing it would overspend the
       crossbar.
     - major
     - The window and the north station depth are one RTL constant.
     - RTL assertion; the crossbar model's room check in every bench run
   * - 8
     - Lane buffer pointers and lock flops gated by valid get no edge while
       ``rst_n`` is low with valid low, and keep stale state.
     - major
     - Every clock gate is enabled while its domain's reset is asserted.
     - the four-state reset check; bench run ``test=resets`` (``rst_n`` with every valid low)
   * - 9
     - A core reset alone restored the counters to full while the crossbar
       still held flits and returned their credits, so counters wrapped. A
       flit open at the crossbar was never closed, and partitions left reset
       three cycles after the top.
     - major
     - Counters reset to 0 and gain credit only from returns. The core reset
       is shared with the crossbar ingress and the link partners, and every
       core register leaves reset on the same edge.
     - bench run ``test=resets`` (``rst_n`` in mid-flit, then traffic with credit and data checks)
   * - 10
     - At about 2 W/mm2 the top alone drops over 2%, and a partition about
       0.2%, so the planned split was the wrong way round.
     - major
     - 0.5% for a partition and 2.5% for the top, with bumps modelled as
       source points under each pad.
     - sign-off IR drop at both levels and the project's sum of the two
   * - 11
     - The 264 inputs of each SRAM need 50 ps of hold, three to five buffers
       each, 6 to 10% of the partition's cell area.
     - major
     - The SRAMs are clocked about 50 ps early on their own branch, and the
       HB delay cells are allowed.
     - the project's hold-buffer share script at each level
   * - 12
     - At y = 210 um the north pair's pins were a fraction of a pitch off the
       top's tracks.
     - minor
     - Partition sizes and origins on multiples of 1.728 um in x and 8.64 um
       in y.
     - the floorplan check in CI
   * - 13
     - A rate taken only between markers passes a design that stalls at every
       marker.
     - minor
     - The cluster figure spans at least two marker periods of 1,024 words,
       and the specification states the 575-word minimum.
     - the ``cluster_gbps`` goal of bench run ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A lost ACK and a timer resend of an accepted flit spend a credit that
       never returns. A NAK repeat that crosses the accepted resend restores a
       credit and the count reaches 17 for 16 slots.
     - critical
     - A flit spends its credit on its first transmission only, replays spend
       none, a NAK restores none, and the receiver returns the credit once
       when the accepted copy frees its slot.
     - link model; bench run ``test=errors +seed=1`` (port 1, link credits counted at the end)
   * - 2
     - After a lost ACK the transmitter's timer resends accepted flits. A
       silent drop hangs the link, and a NAK for each starts replays that
       never end.
     - critical
     - A good flit up to 512 numbers behind the expected one is a duplicate:
       dropped and answered by the last ACK, with no NAK. At most 512 flits
       are unacknowledged.
     - link model; bench run ``test=credits`` (port 3, a duplicate with the replay buffer full)
   * - 3
     - Crossbar credits announced before the cluster leaves reset are ignored
       and lost for good.
     - major
     - Inputs are accepted from the sixth edge after ``rst_n`` rises, and the
       crossbar holds its first credit until the seventh.
     - every bench run (credits from edge 7, ``CREDIT_COUNT`` read equal to the depth)
   * - 4
     - A lane stops inside a forwarded flit. The flit holds the output, gets
       no verdict and is never closed at the crossbar.
     - major
     - On loss of alignment the open flit is completed with zero beats to its
       last beat, fails and is cancelled. Framing restarts after the next
       marker.
     - bench run ``test=lanes`` (port 3, filled to its last beat and cancelled)
   * - 5
     - Markers found by value remove payload equal to the marker, and every
       resend fails again. The marker period was ambiguous by one word.
     - major
     - The marker period counts the data words between markers and is a
       multiple of four. Lock needs two markers exactly one period apart, and
       after lock markers are removed by position only.
     - bench run ``test=lanes`` (ports 0 to 2)
   * - 6
     - A core reset shorter than an ``apb_pclk`` period clears the core side of
       a handshake unseen, and the APB side completes a write that was never
       made.
     - major
     - Minimum reset lengths, either reset alone returns both sides of the
       handshake to idle, and core reset ends a pending access with
       ``apb_pslverr``.
     - bench run ``test=sweep`` (a 50 ns core reset swept over an APB write)

Review of the partition budgets
-------------------------------

Before release 1.1 was built, the budget table split again from run 22 was
given to a reviewer with no part in it, with the requirements and run 22's
flat and partition-alone reports, to break it with concrete paths. Its eight
findings follow. Run 23 built that split, and run 24, the release 1.1 build,
the split that followed it (Review of the second split).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Crossbar control, slow setup: the top needs 704.9 ps (``u_port0/xbar_first``
       to ``credit_count[9]_reg``) and the partition accepts at most 703.9 ps
       (``sts_cancel_reg`` to ``xbar_cancel``), so no budget leaves both sides a
       margin, and 24 fF on run 22's drivers costs the partition 183 ps more.
     - high
     - The south pair's counters and the gates that feed only them moved beside
       their partitions' crossbar pins on a clock branch of their own (53.7 ps
       on the group's worst path at the clock tree stage), and the partition's
       drivers are sized for 24 fF. The reviewer's RTL fix, the debit taken
       from the north station's register outputs with a credit round trip of
       five cycles, is not taken in this release: it changes the credit rules
       and needs the model, the bench and a review of its own.
     - crossbar trials 23 to 25 and run 23. The move broke the register
       block's read of the counters (-83.9 ps routed) and was taken out. With
       the counters in the north band and the drivers resized, run 23's
       group holds setup with 44.1 ps on the top's side and 34.4 ps on the
       partition's, and misses its hold budget by 2.5 ps on the partition's
       side. Run 24 meets both of the group's budgets, with 0.2 ps of setup
       left on the top's side and 5.5 ps on the partition's
   * - 2
     - The partition alone reads less of its own side than flat timing on the
       same path: ``scan_in[1]`` into ``u_port1``'s ``entry_data[334]_reg/SI``
       28.3 ps more in flat at both corners, ``rst_n`` 19.6 ps (slow), and
       ``sts_duplicate`` 23.6 ps less hold at the fast corner. A partition that
       meets its budget can then miss in flat.
     - high
     - The partition's SDC adds an allowance for the derated top clock to every
       budget (30 ps to each maximum, 25 ps off each output minimum), kept in
       the budget table beside the top's shares.
     - run 23's partition sign-off against the SDC figures, and its flat check
       against the shares. The three paths were not compared again one by
       one.
   * - 3
     - The 24 fF output load voids the partition margins measured at 4 fF: on
       run 22's netlist crossbar data reads -28.9 ps, ACK -76.4 ps and scan out
       -12.8 ps at the slow corner.
     - high
     - Setup is timed at 24 fF and hold at 1.5 fF, the heaviest and lightest
       loads of run 22's top. The drivers are resized in the rebuild, and the
       margins are taken again on it.
     - run 23's partition sign-off: setup passes, and every output group's
       setup margin is at least 14.4 ps
   * - 4
     - Crossbar data, fast hold: the top's share is -26.6 ps
       (``u_port3/xbar_data[250]``) against the partition's 26.7 ps, a spare of
       0.1 ps before the allowance. ``xbar3_data[139]_reg`` captures 63.4 ps
       after ``u_port3``'s mean.
     - high
     - Run 23 left it a listed miss. Run 24 splits the group's hold from run
       23's needs, the partition carries the rest by delay cells ahead of its
       output drivers, and the top is repaired against a view that carries the
       budget.
     - run 23's flat budget check, which fails on it: the top's share is
       -21.8 ps against 5 ps at the fast corner. Run 24 (the top repaired
       against the budget view, and the partition's hold delay ahead of its
       output drivers) passes it with 10.6 ps
   * - 5
     - ``sts_cancel_reg`` drives both ``xbar_cancel`` (crossbar pins, upper third)
       and ``sts_cancel`` (middle), because synthesis merged the two boundary
       registers, and it is the crossbar control group's worst partition path.
     - medium
     - None in this release. Splitting the register changes the RTL or its
       synthesis and is left with finding 1's RTL change.
     - listed as a weakness
   * - 6
     - ``cfg_marker_period[1:0]`` has no timed path in any copy, so the
       configuration group fails the flat check whatever its budget.
     - medium
     - The marker period is a multiple of four words, so the two bits are never
       read (bremen-rx specification, Flits and the link). The budget table
       lists them as unread, and the flat check leaves them out and fails if a
       path ever crosses them.
     - run 23's flat budget check
   * - 7
     - The corrected insertion was said to change only the slow figure, and
       moving the spine later adds about 5 ps to every input group's setup
       share.
     - low
     - No change. The abstract stage writes the insertion of every corner (fast
       139.1 against 135.4 ps before), and the flat check compares all three.
       The shares are measured again on the rebuild.
     - run 23's flat budget check: within 0.5, 2.0 and 2.5 ps at the slow,
       typical and fast corners
   * - 8
     - The scan ports carry functional budgets although they only shift, and
       in shift the top's share of ``scan_in`` is 4,400.6 ps at the slow corner
       against 40% of the 10 ns period.
     - low
     - None in this release. The shift budgets stay at 40% of the period each
       way, and the top's shift share is listed as a weakness.
     - listed as a weakness

Review of the second split
--------------------------

The split from run 23's needs, with the top's budget view and the
partition's output hold step, was given to a second reviewer with no part in
it, with the requirements and run 23's flat and partition-alone reports, while
run 24 built it. Its five findings follow. None changed run 24.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The budget view is not referenced to the mean. The partition's SDC
       times output hold against the reference register's early arrival
       (135.1 ps at the fast corner, against a mean of 144.8 ps), the view's
       clock-to-output reads about 10 ps above the partition's early arrival,
       and the top derates the view's arc by 0.95. The three terms nearly
       cancel, and on seven pins of run 23 the view put data 3.2 to 7.8 ps
       before the budget's time (``u_port3/xbar_data[229]`` 6.1 ps). An output
       more than 25 ps short alone gets no shift, without a message
       (``xbar_data[79]`` and ``sts_duplicate`` in the trial).
     - medium
     - The view's arc is now set from the budget itself: (pin + mean -
       budget) / 0.95 - pin, with the mean clock arrival of the partition
       alone, the top's clock at the pin (148 ps) and the top's early derate,
       and an output whose arc is already earlier is left as it is and listed
       in the stage's log (``flow/abstract.tcl``). On run 24's partition the
       new view lies 0.3 to 5.7 ps below the old one, and no output is listed.
     - run 24's flat budget check for the old view (the least top hold margin
       10.6 ps, crossbar data); run 25's for the new (the least 10.4 ps, PHY,
       an input group, and 19.5 ps on an output group, crossbar data)
   * - 2
     - No pin was found where the top meets the view and misses its budget in
       flat timing. Common path credit (2.1 ps) and the top's derated clock to
       the partition pin are the same in both sessions, and the boundary slew
       favours the top by 0.4 to 2.8 ps. Only seven pins were measured.
     - low
     - No change.
     - run 24's flat budget check, which passes at the slow and fast
       corners
   * - 3
     - The output hold step guards setup with 1.8 times a cell's fast delay.
       The library gives 1.77, and the 1.05 and 0.95 derates make it about
       2.0 (an HB4 costs about 59 ps at the slow corner, not 50.4), so a pin
       near its setup limit can take a cell that breaks it.
     - low
     - The guard is 2.0 times the cell's fast delay (``flow/output_hold.tcl``).
     - run 25's partition sign-off, and its port groups alone, every output
       group with at least 13.2 ps of setup (crossbar data)
   * - 4
     - The flow repairs hold in func only. Credit count, reset and scan in keep
       functional minimums of 20, 20 and 26 ps while the shift mode gives 0,
       so their shift hold rests on the spare of their natural paths (16.5,
       8.8 and 20.5 ps in run 23). A build whose repair stopped at the 7 ps
       margin there would miss by up to 19 ps, as the configuration inputs did.
     - medium
     - None in this release. A minimum of 0, or hold repair in shift too, is
       the fix if a build comes close.
     - run 24's partition sign-off, which passes hold in the shift mode at
       every corner (+5.9 ps at the fast one)
   * - 5
     - The 25 ps output hold allowance is larger than the need measured on the
       seven pins (12.3 to 18.0 ps), and at about 2 ps of slow setup per
       picosecond of fast hold it costs the crossbar groups their setup.
       Referencing the SDC to the mean arrival would remove 9.7 ps of it.
     - medium
     - Measured on every pin of the four copies of run 24 at both corners
       (``make report-allowance``, ``runs/allowance_run24.txt``): output hold
       needs at most 18.2 ps, output setup 24.0 ps and input setup 24.1 ps,
       and input hold none. The allowance is now 21 ps for output hold, 27 ps
       for output setup and 30 ps for input setup. Scan in and reset need 31.2
       and 34.3 ps on one copy, from the top's slow edges at its pins, which
       their partition slack covers. Referencing the SDC to the mean would
       move about 18 ps from outputs to inputs, so the reference register
       stays.
     - run 25's allowance report (``runs/allowance_run25.txt``): output hold
       needs at most 18.4 ps at the fast corner against 21 ps

Review of the timing changes to the RTL
---------------------------------------

Two changes at the cause of run 24's thinnest paths were given to a reviewer
with no part in them, with the requirements and run 24's flat paths, before
the RTL was written. Both keep every cycle that the locked testbench sees:

- the credit counters form ``count + credit_return`` and its two neighbours
  from their own registers, and the partition pins' debit and restore only
  select among them (``credit_select``), in place of an adder that took the
  late pins at its inputs (226 ps of the crossbar control path);
- the input buffer's write-data multiplexers take their selects from two
  registers of their own, loaded with what ``hold_valid`` and ``hold_index``
  will hold, in place of a decode after those registers (130 ps of the
  partition's SRAM write-data path).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The counters' select as first written does not survive synthesis. ABC
       sees every input arrive at once and rebuilds the next count as the
       base count XOR a carry term that contains debit and restore. The
       north station alone, unplaced at the slow corner, went from 212.9 to
       204.9 ps between ``port_valid`` and ``credit_count[*]_reg/D``, with a
       MAJ and an XOR cell still on the path.
     - major (timing)
     - The select is a module of its own, which synthesis maps apart from
       the adders and flattens after mapping (``flow/synth.tcl``). The same
       case then took 181.7 ps, and the select lies three cells after the
       decode.
     - top trial at the clock tree stage: the worst path into the counters
       rose from +91.5 ps (run 24) to +176.3 ps. Run 25's flat timing: the
       worst path into the counters passes two decode gates, the select's
       XNOR of debit and restore and two NAND2 after the top's repeaters, with
       no MAJ cell, and the group's whole path closes at +120.5 ps (run 24:
       +31.0 ps)
   * - 2
     - No failing case for the registered selects. Reset, the first cycle
       after reset, a conflict on each SRAM, back-to-back conflicts, a drain
       on SRAM 3 beside a direct write to SRAM 0 and a reset in mid-traffic
       were worked through, and a lockstep simulation of the old and new
       input buffer over 200,000 random cycles (49,923 conflicts) matched on
       every SRAM pin and output in every cycle. A seeded fault diverged at
       cycle 32. The lockstep bench is not kept.
     - none
     - Assertions that each select equals its old decode after reset
       (``select_low_held``, ``select_last_held``), and one that the counter's
       select equals the old sum (``late_select``). The locked testbench is
       built without assertions, so no testbench run checks them.
     - the locked testbench (12 of 12 and 13 of 13), coverage and mutants at
       release 1.1's figures, ``make model``
   * - 3
     - Copies of a select register with the same input are merged by
       synthesis (three became one in a trial).
     - note
     - None needed. Each select drives its multiplexers from one register,
       and per-SRAM selects from ``drain[k]`` would rest on an invariant that
       nothing checks.
     - run 25: the write data closes at +5.6 ps in the partition's sign-off,
       its path now starting at ``select_low_reg``
