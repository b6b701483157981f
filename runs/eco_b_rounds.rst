Second stepping: ECO rounds
===========================

The second stepping, ``gorse_eq_b``, raises hold uncertainty to 60 ps and
lowers the transition limit to 0.8 ns. Its ECO is ``flow/eco_b.tcl``, run by
``make eco-b`` as the fill stage's hook in a work folder of its own
(``flow/config_b.mk``), on a copy of gorse_eq's final database. It shares
the route repair procedures of gorse_eq (``flow/route_procs.tcl``), keeps
clock nets, tree buffers, registers, clock gates and SRAMs out of every
repair, repairs transitions to 0.72 ns and hold 20 ps past the new
uncertainty, sizes setup 0.1 ns past zero, and stops if more than 3% of the
instances change. Its sign-off configuration is ``signoff/gorse_eq_b.toml``
with the same limits, the constraints ``constraints/gorse_eq_b_*.sdc``, a
``[frozen]`` table (logic, pins, pin order, outline, clock tree) against the
base database and a goal on the share of changed cells.

Each round below is one run of the ECO on one base database. Timing is the
flow's own figure with extracted parasitics and the second stepping's
constraints, which time scan enable at the clk period; sign-off figures
follow the table.

Rounds
------

=================================== ================== ================== ==================
Figure                              Trial 1, r11 base  Trial 2, r11 base  Round 1, r12 base
=================================== ================== ================== ==================
Hold buffers, before                1.77%              1.77%              2.69%
Hold buffers, after                 2.30%              2.30%              2.69%
Setup WNS at slow, before           -0.604 ns          -0.604 ns          -1.564 ns
Setup WNS at slow, after            -0.093 ns          +0.019 ns          +0.017 ns
Setup WNS at fast, before / after   +2.705 / +2.749 ns +2.705 / +2.757 ns +2.409 / +2.734 ns
Hold WNS at slow, before / after    -0.369 / +0.054 ns -0.369 / +0.064 ns +0.145 / +0.146 ns
Hold WNS at fast, before / after    -0.253 / +0.016 ns -0.253 / +0.017 ns +0.036 / +0.036 ns
Transitions over 0.8 ns, before     750                750                1
Transitions over 0.8 ns, after      3                  1                  0
Cells added, resized, moved         893, 274, 118      876, 321, 163      2, 88, 46
Share of instances changed          1.11%              1.17%              0.12%
Wall time (threads)                 143 min (4)        125 min (4)        24 min (6)
=================================== ================== ================== ==================


The trials ran on r11, which had no route repair, so the ECO did that work
as well. The first trial's database could not be read by the netlist
checks, because detour buffers and their nets shared names; the repair
procedures name them apart since dc846af. It also ended with a repeater of
its own second round over the limit, so the script now runs up to three
rounds, sizes setup 0.1 ns past zero and estimates changed nets from
placement between extractions. The second trial met setup and hold at every
corner in sign-off, with the frozen check passing, but left two SRAM pins
over their limits (u_bb1 A_ADDR[2] at 0.665 ns against 0.595 ns, u_filt0
A_DOUT[8] at 64.9 fF), which the script's own extraction saw just inside.

Round 1 ran on r12, whose route repair had already left hold 50 ps and
transitions 40% inside gorse_eq's limits. The 40 ps of extra hold
uncertainty was covered by that margin, one transition was over 0.8 ns, and
the setup figure before the round is a scan enable path of the flow's
constraints. Two buffers went in and 88 cells were resized.

Trial on the r20 base
---------------------

The ECO ran with 6 threads on r20's database after the trials' fourth
round and antenna repair (``runs/r20_placement_keepouts.rst``), so this is
a trial on a base that no clean run made. Its three rounds took 80 minutes
on a loaded machine.

=================================== ==================
Figure                              r20 trial base
=================================== ==================
Hold buffers, before / after        2.22% / 2.22%
Setup WNS at slow, before / after   +0.083 / +0.100 ns
Setup WNS at fast, before / after   +3.435 / +3.435 ns
Hold WNS at slow, before / after    +0.050 / +0.050 ns
Hold WNS at fast, before / after    -0.004 / -0.004 ns
Transitions over 0.8 ns, before     116
Transitions over 0.8 ns, after      1
Cells added, resized, moved         14, 3, 1
Share of instances changed          0.02%
=================================== ==================

Two misses stay. The output port ``stat_error`` reads 1.06 ns at slow: its
register sits in u_in, the port on the east edge, and the port buffer
(``output14335``, sg13g2_buf_4) stands beside the register and drives
0.47 pF across the die. The base passes it under 1.2 ns, and no round of
the ECO buffered that net. One hold endpoint stays at -0.004 ns at fast,
which the rounds' hold repair left alone in all three rounds. Both are
for the base's scripts. The port buffers are now moved to their pins after
global placement (``flow/port_buffers.tcl``): on the placement of that
commit, repair then put four repeaters before the stat_error buffer, and
its port read 0.16 ns on placement estimates. The base's hold margin is to
be met at fast as well as at slow.

Trial on the r21 base
---------------------

The ECO of commit 2536f5a ran with 6 threads on the r21 trial database
(r21's third round, its antenna repair replayed with the route repair of
2536f5a, and the flow's finish stage, all outside a clean run). One round
met every target and took 22.6 minutes:

=================================== ==================
Figure                              r21 trial base
=================================== ==================
Hold buffers, before / after        2.00% / 2.00%
Setup WNS at slow, before / after   +0.005 / +0.089 ns
Setup WNS at fast, before / after   +3.209 / +3.209 ns
Hold WNS at slow, before / after    +0.094 / +0.088 ns
Hold WNS at fast, before / after    +0.032 / +0.031 ns
Transitions over 0.8 ns, before     81
Transitions over 0.8 ns, after      0
Cells added, resized, moved         11, 17, 17
Share of instances changed          0.04%
=================================== ==================

The base now leaves 32 ps of hold at fast under the 60 ps uncertainty, so
the round repaired transitions only (three buffers, 26 nets) and sized
setup past its 0.1 ns aim on the way. No transition is left over 0.8 ns,
the ``stat_error`` port's included, which the r20 trial had left at
1.06 ns.

Sign-off's groups other than the function groups and DRC ran on its
database (``signoff run signoff/gorse_eq_b.toml --only ...`` with the base
and ECO folders given by ``-D``, 6 cores) and passed: setup +0.089 ns at
slow, hold +0.031 ns at fast with 60 ps of uncertainty, worst transition
0.790 ns (``_1202_/B1``) against 0.8 ns, the frozen check with logic, pins,
pin order, outline and clock tree unchanged, the proof against the RTL, IR
drop 0.30% and LVS. The one failing item was the pending row for its hold,
which asked to be removed, since nothing failed under it any more.

Sign-off of round 1
-------------------

``signoff run signoff/gorse_eq_b.toml --only
frozen,slack,clocks,electrical,parasitics,goals,placement,equiv,structure``
with the base and ECO folders given by ``-D``::

  PASS  structure    6 of 6 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  placement    3 of 3 items passed, 161 s
  PASS  frozen       5 of 5 items passed, 161 s
  PASS  electrical   28 of 28 items passed, 277 s
  PASS  parasitics   3 of 3 items passed, 280 s
  PASS  slack        57 of 57 items passed, 281 s
  FAIL  clocks       17 of 24 items passed, 410 s
  figures: setup_slack_ns=0.01722 hold_slack_ns=0.03612 eco_changed_pct=0.11684

Setup is met in every mode at slow, typical and fast (worst +0.017 ns),
hold with 60 ps of uncertainty (worst +0.036 ns at fast), every transition
within 0.8 ns, and the frozen check finds function, pins, pin order,
outline and clock tree unchanged. The changed share is 0.12% against 3%.
The clock misses are those of the base: port skew 0.83 ns at slow and
clock slew of 238.5 ps at typical, which the frozen tree carries over. The
goals group failed only for want of the bench figures, which this partial
run does not measure.

SRAM placement has no item of its own in the frozen check, and its placement
item fails on every nudged cell, so the script compares the SRAMs with the
base and stops if one moved (seen failing on a copy with u_bb0 moved 10 um),
as it stops past 3% changed instances (seen failing at 3.04%).

Not checked and not run
-----------------------

The sign-off's constraint check compares the second stepping's constraints
with the locked limits (40 ps, 1.2 ns), so the 60 ps and 0.8 ns stand in
``constraints/gorse_eq_b_*.sdc`` alone; timing and electrical checks use them
from there. At the time of the r12 round, DRC and the function groups had
not run on the second stepping; its whole sign-off is the r23 round's,
below.

Setup by mode (trial)
---------------------

The base's route repair now sizes setup in the func and capture modes, and
its flow's constraints still time scan enable at the clk period, which would
start every ECO round and take its moves. The ECO (commit f543164) judges
and sizes setup in the same two modes. It was tried on the r14 database
after a trial of the new route repair (not a base of the current flow), on
3 threads:

====================================== ============= =============
Figure                                 Before        After round 3
====================================== ============= =============
Worst setup, func and capture, slow    +0.013 ns     +0.101 ns
Worst setup, fast                      +2.969 ns     not read
Worst hold, fast, 60 ps uncertainty    +0.024 ns     not read
Transitions over 0.8 ns                6             not read
Hold buffers                           2.12%         not read
Cells new or resized per round         19, 7, 1
====================================== ============= =============

The trial was stopped in its third round's detailed route to land this
work, so its after figures, share of changed instances and sign-off were
not read. No ECO round has run on a base of the current flow.

r22 base (clean run of beb53a7)
-------------------------------

``make eco-b`` ran inside r22's clean ``make signoff`` on that run's base
database, which itself missed setup at slow by 11 ps after its antenna
repair (r22 record). One round, 19.1 minutes (flow's extraction):

=================================== ==================
Figure                              r22 base
=================================== ==================
Hold buffers, before / after        2.00% / 2.00%
Setup WNS at slow, before / after   -0.011 / +0.083 ns
Setup WNS at fast, before / after   +3.206 / +3.218 ns
Hold WNS at slow, before / after    +0.091 / +0.085 ns
Hold WNS at fast, before / after    +0.030 / +0.032 ns
Transitions over 0.8 ns, before     85
Transitions over 0.8 ns, after      0
Cells added, resized, moved         13, 18, 17
Share of instances changed          0.04%
=================================== ==================

Its whole sign-off (signoff/gorse_eq_b.toml) passed every group that it
reached, slack (57 of 57) and frozen included, and was killed by the
kernel for lack of memory after the macros group, so routing, LVS, IR,
rtl, mutants and DRC did not run and gorse_eq_b has no verdict from r22.
Because the r22 base itself fails sign-off, this round is not the closing
one either.

r23 base (clean run of 8182de6), the closing round
--------------------------------------------------

``make eco-b`` ran inside r23's clean ``make signoff`` on that run's base
database, the one that gorse_eq is signed off on (``runs/r23_closing.rst``).
One round, 19.1 minutes (453% of one core), with fill and GDS done at 19:52
(flow's extraction, the second stepping's constraints):

=================================== ==================
Figure                              r23 base
=================================== ==================
Hold buffers, before / after        2.00% / 2.00%
Setup WNS at slow, before / after   +0.062 / +0.104 ns
Setup WNS at fast, before / after   +3.206 / +3.218 ns
Hold WNS at slow, before / after    +0.094 / +0.093 ns
Hold WNS at fast, before / after    +0.030 / +0.032 ns
Transitions over 0.8 ns, before     86
Transitions over 0.8 ns, after      0
Cells added, resized, moved         10, 3, 2
Share of instances changed          0.01%
=================================== ==================

Its sign-off (signoff/gorse_eq_b.toml, whole, with ``--record``) was killed
for lack of memory inside ``make signoff`` and run again by hand on the
same databases; it gave SIGNOFF PASS on 29 groups, frozen (0 changes to
logic, pins, pin order, outline and clock tree) and the goal on changed
instances (0.013%, at most 3%) among them. Sign-off read setup +0.104 ns
at slow, hold +0.032 ns at fast with 60 ps of uncertainty, and the worst
transition 0.798 ns against 0.8 ns. The scan shift through every chain and
``make check-layout`` (hold buffers 2.00%) passed on its database. This is
the closing round of the second stepping.

As in the earlier rounds, the 60 ps and the 0.8 ns are held by the second
stepping's constraints alone (``constraints/gorse_eq_b_*.sdc``). The
sign-off's constraint check compares them with the locked limits (40 ps,
1.2 ns), which they are tighter than, and its slack and electrical groups
then judge the layout under those constraints.

r26 trial base
--------------

One round on the database of the r26 trial (commit a54c102, the reset and
schedule mends with release 1.1's tree, 8 threads), inside that trial's
``make signoff``. It is a trial round, not the closing one of the base that
carries these mends.

=================================== ==================
Figure                              r26 trial base
=================================== ==================
Hold buffers, before / after        2.00% / 2.00%
Setup WNS at slow, before / after   +0.102 / +0.102 ns
Setup WNS at fast, before / after   +3.192 / +3.192 ns
Hold WNS at slow, before / after    +0.064 / +0.040 ns
Hold WNS at fast, before / after    +0.031 / +0.032 ns
Transitions over 0.8 ns, before     92
Transitions over 0.8 ns, after      0
Cells added, resized, moved         11, 0, 0
Share of instances changed          0.01%
=================================== ==================

Its sign-off failed electrical on the fanout of ``u_rsse_gate/u_cell/GCLK``
(10 against 8), a pin of the frozen clock tree that the base had left so
(``runs/r26_reset_mends.rst``).

r27 base (clean run of 269749c)
-------------------------------

One ECO run on the base of r27, the clean closing run of the reset and
schedule mends with release 1.1's tree (``runs/r27_closing.rst``), inside
its ``make signoff``. Its repair took all three rounds that the script
allows (25, 5 and 0 cells changed), 68 minutes in all:

=================================== ==================
Figure                              r27 base
=================================== ==================
Hold buffers, before / after        2.75% / 2.76%
Setup WNS at slow, before / after   +0.013 / +0.101 ns
Setup WNS at fast, before / after   +3.240 / +3.247 ns
Hold WNS at slow, before / after    +0.035 / +0.039 ns
Hold WNS at fast, before / after    +0.019 / +0.031 ns
Transitions over 0.8 ns, before     108
Transitions over 0.8 ns, after      2
Cells added, resized, moved         15, 16, 9
Share of instances changed          0.03%
=================================== ==================

The two transitions left are the clock gate ``u_bb2/_3_`` and the chain
buffer that it drives over 363 um of wire (0.856 and 0.859 ns at slow), in
the frozen tree, so no round could mend them and the second stepping's
sign-off failed electrical on them. It passed 27 groups, frozen (0 changes)
and the ECO goal (0.033%) among them, and failed rtl inside the run, which
passed when run again alone (``runs/r27_closing.rst``). The base's tree stage now places the
first buffer of such a chain within 150 um of a drive-1 driver (commit
7ebf3bb), which the next clean run carries. This is not a closing round.

r28 base (clean run of c95abf7)
-------------------------------

The ECO inside r28's ``make signoff`` stopped in its first round's antenna
repair, which could not connect a diode to a frozen clock net
(ODB-0373). With the mend of 1739a69 it was run again by hand on the same
base (``make eco-b`` in the run's clone, 6 cores, 53 minutes). Two rounds
changed 16 and 4 cells and placed 4 and 1 antenna diodes, one of them on
the clock net ``clock_spine_split_2_clk``:

=================================== ==================
Figure                              r28 base
=================================== ==================
Hold buffers, before / after        2.70% / 2.70%
Setup WNS at slow, before / after   +0.106 / +0.105 ns
Setup WNS at fast, before / after   +3.185 / +3.185 ns
Hold WNS at slow, before / after    +0.112 / +0.110 ns
Hold WNS at fast, before / after    +0.034 / +0.034 ns
Transitions over 0.8 ns, before     129
Transitions over 0.8 ns, after      0
Cells added, resized, moved         21, 3, 1
Share of instances changed          0.02%
=================================== ==================

No transition was left on the clock tree, which r27's base had left on
one gate's net. The round's sign-off is in ``runs/r28_closing.rst``.


r29 base (clean run of 413bf02)
-------------------------------

r29's base repeats r28's, and the ECO ran inside ``make signoff`` with the
mend of 1739a69. Its two rounds gave the figures of r28's rerun by hand:

=================================== ==================
Figure                              r29 base
=================================== ==================
Hold buffers, before / after        2.70% / 2.70%
Setup WNS at slow, before / after   +0.106 / +0.105 ns
Setup WNS at fast, before / after   +3.185 / +3.185 ns
Hold WNS at slow, before / after    +0.112 / +0.110 ns
Hold WNS at fast, before / after    +0.034 / +0.034 ns
Transitions over 0.8 ns, before     129
Transitions over 0.8 ns, after      0
Cells added, resized, moved         21, 3, 1
Share of instances changed          0.02%
=================================== ==================

This is the closing round: gorse_eq_b passed sign-off on it
(``runs/r29_closing.rst``).
