r23: clean closing run of 8182de6
=================================

r23 was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean
checkout of commit 8182de6, with build/ empty, started at 17:29 (UTC,
2026-12-22). The flow reached GDS at 19:29 (2 h 0 min with 14 threads),
and gorse_eq's sign-off ran from then to 21:48 (2 h 19 min, of which DRC
took 8,366 s). gorse_eq is signed off: SIGNOFF PASS on every group. The
sign-off of gorse_eq_b, side by side with it, was killed by the kernel for
lack of memory a second time, and was run again by hand on the same
run's databases once the memory allowed (below).

Flow
----

Synthesis, floorplan, placement, tree, routing and the first three repair
rounds repeated r22 exactly. So did the antenna repair, which again cost
the path u_est/symbol_near to u_est/res_i[20] 19 ps. The repair round
after the antennas, new in 8182de6, then ran once (flow's extraction,
func and capture at slow)::

  Round 3: new or resized cells 20
  setup in mode func: worst slow 0.008 ns, fast 3.217 ns, TNS 0.000 ns, 0 endpoints
  [INFO ANT-0002] Found 24 net violations.
  [INFO ANT-0002] Found 1 net violations.
  [INFO ANT-0002] Found 0 net violations.
  setup in mode func: worst slow -0.011 ns, fast 3.214 ns, TNS -0.011 ns, 1 endpoints
  Round 7: worst setup in func 0.078 ns
  Round 7: new or resized cells 22
  Round 7: nets to route again 73, wires removed here 72
  [INFO ANT-0002] Found 0 net violations.
  worst slack min 0.050
  setup in mode func: worst slow 0.062 ns, fast 3.214 ns, TNS 0.000 ns, 0 endpoints
  slew and capacitance violations, SRAM nets checked one by one: 0
  Round 7 took 9.3 min

Nothing missed after round 7, so round 8 did not run.

Sign-off of gorse_eq
--------------------

::

  PASS  slack        57 of 57 items passed, 592 s
  PASS  electrical   28 of 28 items passed, 578 s
  PASS  clocks       24 of 24 items passed, 819 s
  PASS  rtl          7 of 7 items passed, 1638 s
  PASS  lvs          14 of 14 items passed, 1047 s
  PASS  mutants      2 of 2 items passed, 2940 s
  PASS  drc          3 of 3 items passed, 8366 s
  SIGNOFF PASS gorse_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group passed: design, size, structure, bench, crossings, equiv, rtl,
coverage, mutants, placement, grid, antenna, parasitics, electrical,
corners, gatesim, power, exceptions, constrained, clocks, sdc, routing,
LVS, macros, IR, slack, DRC and goals. lock is not applicable because the
run's checkout has no locked set beside it (``signoff lock`` compares it
separately); frozen, rebuilt, levels and faults have nothing to judge on
this level, and record wrote the figures.

The worst setup path at slow, func (setup.rpt, excerpt)::

  Startpoint: u_est/operand_b[50]$_DFF_P_
  Endpoint: u_est/g_lane[1].u_multiplier/partial[32]$_DFFE_PP_
    3.6865 ^ u_est/operand_b[50]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    4.1887 ^ u_est/operand_b[50]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   ...     five fanout buffers, then the multiplier's first stage
   12.0291 ^ u_est/g_lane[1].u_multiplier/partial[32]$_DFFE_PP_/CLK
           -0.2500 clock uncertainty, +0.2447 clock reconvergence pessimism
           -0.3452 library setup time
   11.6787 data required time, 11.6169 data arrival time
    0.0617 slack (MET)

Port registers and clock slew (report.json of the run, clocks group)::

  port_skew/func/slow_1p08V_125C/clk: 0.266 ns (at most 0.5), u_rsse/g_unit[0].u_acs/g_lane[0].u_lane/sum_row[14]$_DFF_P_/CLK at 3.881, mean 3.615; 0 of 153 port registers over
  port_skew/func/typ_1p20V_25C/clk: 0.19688 ns (at most 0.5), ... at 2.52, mean 2.323; 0 of 153 port registers over
  port_skew/func/fast_1p32V_m40C/clk: 0.1578 ns (at most 0.5), ... at 1.753, mean 1.595; 0 of 153 port registers over
  slew/func/typ_1p20V_25C: 92.575 ps (at most 150), u_fir/u_multiplier_real_real/product[4]$_DFFE_PP_/CLK; 0 of 13224 pins over

====================================== ================= =================
Figure (sign-off)                      r22               r23
====================================== ================= =================
Worst setup, func and capture, slow    -0.0109 ns        +0.0617 ns
Worst setup, typical / fast            +2.297 / +3.202   +2.297 / +3.202
Worst hold, fast / slow                +0.050 / +0.111   +0.050 / +0.114
Clock slew at typical                  92.6 ps           92.6 ps
Port skew, slow                        0.266 ns          0.266 ns
Mean clk arrival, slow / typ / fast    3.615 / 2.323 / 1.595 3.615 / 2.323 / 1.595
Static IR drop                         0.295% VDD        0.295% VDD
Power                                  40.1 mW           40.1 mW
DRC                                    0, every deck     0, every deck
Placed cells                           115,753           115,754
Logic cells (size check)               82,386            82,386
====================================== ================= =================

Own checks on gorse_eq's database, all passed: scan shift through the
eight chains (1,864 to 1,865 bits and 171), the four-state reset
simulation (12 outputs, no unknown), the u_pinv port reset check, the
N-wells around the twelve SRAMs, and ``make check-layout``: starting
utilization 53.6%, 61.1% routed, hold buffers 2,361 cells, 38,554 um2,
2.00% of the standard-cell area, 82,353 logic cells placed, 108 ports on
their planned edges. ``make clock-report``: 139 port registers, furthest
from the mean 0.212, 0.113 and 0.098 ns at slow, typical and fast; the
SRAM clocks lead the mean register leaf by 0.34 to 0.49 ns at slow.

Second stepping
---------------

``make eco-b`` on the r23 base, one round::

  ECO before: worst setup slack in func slow 0.062 ns
  ECO before: hold violations 0, transition violations 86 (limit 0.80 ns), capacitance violations 0
  ECO after: worst setup slack in func slow 0.104 ns
  ECO after: worst setup slack in func fast 3.218 ns
  ECO after: worst hold slack slow 0.093 ns
  ECO after: worst hold slack fast 0.032 ns
  ECO after: hold violations 0, transition violations 0 (limit 0.80 ns), capacitance violations 0
  ECO cells: added 10, removed 0, resized 3, moved 2 of 115764 placed, 0.01% changed against the allowance of 3%

Its own checks ran on its database and passed: ``make check-layout``
(hold buffers 2.00%, ports on their edges) and the scan shift through
every chain.

Its sign-off started beside gorse_eq's, passed every group that it
reached (slack, frozen, electrical, clocks, LVS among them) and was
killed at 20:06 while both runs were in their DRC decks::

  PASS  sdc          33 of 33 items passed, 820 s
  Killed
  Out of memory: Killed process 17573 (python3) total-vm:14576136kB, anon-rss:10630740kB

A memory log kept beside the run (``free`` every 30 s) read 46,574 MiB
used just before the kill. Each sign-off holds about 9 to 11 GB in its
main process, and its DRC runs up to four decks at a time on a die of this
size, at 2 to 5 GB each. Two sign-offs in their first DRC decks at once
therefore need about the machine's 48 GiB, and five cores each (the r22
fix) did not change that. The killed run's DRC processes, left running
without their parent, were stopped.

At 20:17, with gorse_eq's sign-off past its first decks, the sign-off of
gorse_eq_b was started again by hand in the same checkout on the same
databases, ``signoff run signoff/gorse_eq_b.toml --record -j 4``, with the
kernel told to take it first if memory ran out. The machine then peaked
at 42,761 MiB used (20:48), with both runs in their DRC decks. That is
a margin of about 6 GiB, measured once, not a bound.

It ran to the end at 22:55 (DRC 9,117 s)::

  PASS  frozen       5 of 5 items passed, 660 s
  PASS  slack        57 of 57 items passed, 1604 s
  PASS  electrical   28 of 28 items passed, 1599 s
  PASS  lvs          14 of 14 items passed, 1525 s
  PASS  drc          3 of 3 items passed, 9117 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS gorse_eq_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

====================================== ================= =================
Figure (sign-off)                      gorse_eq          gorse_eq_b
====================================== ================= =================
Worst setup, func and capture, slow    +0.0617 ns        +0.1036 ns
Worst setup, typical / fast            +2.297 / +3.202   +2.297 / +3.203
Worst hold, fast / slow                +0.050 / +0.114   +0.032 / +0.093
Hold uncertainty                       40 ps             60 ps
Worst transition, slow                 within 1.2 ns     0.798 ns (limit 0.8)
Clock slew at typical                  92.6 ps           97.8 ps
Port skew, slow                        0.266 ns          0.266 ns
Static IR drop                         0.295% VDD        0.295% VDD
Changed instances (goal at most 3%)                      0.013%
Frozen: logic, pins, pin order,                          0 changes each
outline, clock tree
====================================== ================= =================

The clock slew at typical rose from 92.6 to 97.8 ps, at
u_bb2/rd_data[20], although the frozen check finds no change in the
clock tree's cells or connections. The ECO's detailed routing moves
neighbouring wires, clock wires among them, which is the likely cause; it
was not traced. It stays well inside 150 ps.

Cause and fix
-------------

- Setup after the antenna repair (r22): closed by the repair round after
  the antennas. One round, +0.062 ns in the flow's extraction and
  +0.0617 ns at sign-off.
- Memory of two sign-offs side by side: the two DRCs must not start
  together. The Makefile now starts the second stepping's sign-off
  once the base's first DRC decks have finished
  (``build/signoff/gorse_eq/drc/back.lyrdb`` exists, at most 90 minutes),
  the point at which the run by hand was started. Not yet run in a clean
  run.

Release runs
------------

Both levels were then run with the release bars in the same checkout, each
with its own ``--out``. At a release of over 10,000 cells the sign-off
leaves out the kit's extra DRC rules, which the two runs above had passed::

  signoff run signoff/gorse_eq.toml --release -j 5 --out build/signoff/gorse_eq_release
  PASS  drc          3 of 3 items passed, 1473 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gorse_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  signoff run signoff/gorse_eq_b.toml --release -j 12 --out build/signoff/gorse_eq_b_release
  PASS  frozen       5 of 5 items passed, 451 s
  PASS  drc          3 of 3 items passed, 1364 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS gorse_eq_b: 30 passed; not applicable: lock, rebuilt, levels, faults

gorse_eq's release run took 29 minutes (21:56 to 22:25) and gorse_eq_b's
28 (22:55 to 23:23). The record group compared each run's figures with
the ones that the ``--record`` runs had just written, within 2%.
