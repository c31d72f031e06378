Run 25: the release 1.2 candidate
=================================

Run 25 built the fixes of release 1.2 in one piece: ``make THREADS=14`` in a
fresh clone, with ``build/`` a link to an empty folder. The partition's stages
ran first (``make rx_port-final rx_port-abstract`` at ``dcaabbd``), and the
whole ``make signoff`` followed at ``COMMIT_TOP``, whose changes after
``dcaabbd`` touch only the top's clock tree stage, the own checks and the
documents, so the partition's content stamps held and none of its stages ran
again. Against run 24 it carries these changes, each at the cause that run
24's paths showed.

Crossbar control
----------------

Run 24's worst control path ran from ``u_port1/sts_cancel_reg`` through a
40 ps delay cell ahead of the ``xbar_cancel`` driver, four repeaters over the
spine and seven gates of the credit counter's adder into
``credit_count[39]_reg`` (+31.0 ps flat, the top's share 644.8 of 645 ps). The
adder took the partition pins' debit and restore at its inputs. The counters
now form the base count and its two neighbours from their own registers, and
debit and restore only select among them (``credit_select``), which synthesis
maps apart so that ABC keeps the select at the flops. At the clock tree stage
of a top trial on run 24's views, the worst path into the counters rose from
+91.5 to +176.3 ps.

The control outputs' hold moved to the top's side. Their hold-critical branch
at the top is the north station's beat register, one register and a wire,
while the setup-critical one is the counter, so hold delay at the top costs
the counter path nothing. The group's minimum went from -26 to -8 ps, the
partition no longer puts a delay cell ahead of those drivers, and the top
repairs the short branch against the budget view.

Partition setup
---------------

Run 24's partition closed at +3.7 ps on SRAM 0's write data: the selects of
the write-data multiplexers were decoded after ``hold_index`` and fanned out
to 256 multiplexers each (130 ps from the register to the fan-out tree). The
selects now have registers of their own, loaded on every edge with what the
decode will read, so the fan-out tree starts at a flop.

Budgets and the allowance
-------------------------

The allowance for cross-level variation was measured on every pin of the
four copies of run 24 (``runs/allowance_run24.txt``) and set to the need plus
a few picoseconds: 30 ps of setup on an input, 27 on an output, 21 ps of hold
on an output and none on an input. The budget view's arcs are now set from
each group's budget and the partition's mean clock arrival, and the output
hold step repairs to 12 ps, again in the ECO below 10 ps, with a setup guard
of 2.0 times the cell's fast delay. Crossbar data setup went from 560 to 550
ps, status from 571 to 560, scan in from 578 to 585.

Scan ports and chains
---------------------

The top's scan ports moved to the south end of the west window, nearest the
partitions, each chain ends at its flop nearest its ``scan_out`` pin, and the
buffer there is a BUFx4f, where a BUFx2 took 106 ps into the top's 24 fF.

Spare cells and the clock tree
------------------------------

Both levels carry spare cells (physical plan, Spare cells). The top's clock
tree stage hangs its spare flops on the register tree once it stands, and
gives any register more than 30 ps before the spine's mean a delay buffer of
its own: in a trial the tool had hung a leaf of reset flops and three south
station flops on the clock gates' tree, 69 and 53 ps early, and the slow
skew at the clock tree stage was 116.4 ps (71.0 ps with the step).

Extraction
----------

Every extraction now sets the kit's via resistances on the cut layers first.
The technology LEF gives none, and run 24's final SPEF, which the views and
the hand-off carry, read up to 0.56 ps off sign-off's own extraction.
