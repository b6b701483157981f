r29: clean closing run of 413bf02
=================================

r29 was ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 413bf02 with build/ empty, 14 threads, started at 04:35 UTC on
2026-12-25 with nothing else running. It is the first clean run that
carries the ECO's antenna mend of 1739a69. Among the flow's files, 413bf02
differs from r28's c95abf7 only in that mend, which acts on frozen nets in
the ECO alone. Both levels signed off: SIGNOFF PASS for gorse_eq and for
gorse_eq_b, and every own check passed on each database.

Flow
----

The flow reached GDS at 06:34, 1 h 59 min after the start. Every figure of
the flow repeats r28's to the last digit, as expected with the same inputs
and thread count: no overflow at global routing, the pad stage at
0.113 ns, 119 pad stages, and the same repair rounds::

  setup in mode func: worst slow -0.462 ns, fast 3.267 ns, TNS -16.570 ns, 121 endpoints   (routed)
  Pad stage on the extracted parasitics: 0.113 ns, mean of 1391 pads
  Routed spine balance: latest register tap 3.839 ns, 44 of 47 taps padded with 119 stages
  setup in mode func: worst slow -0.216 ns, fast 3.220 ns, TNS -3.323 ns, 43 endpoints     (round 1)
  setup in mode func: worst slow -0.019 ns, fast 3.219 ns, TNS -0.019 ns, 1 endpoints      (round 2)
  setup in mode func: worst slow 0.106 ns, fast 3.219 ns, TNS 0.000 ns, 0 endpoints        (round 3)
  Antenna repair 1: 24 pins on 23 nets, one diode each
  setup in mode func: worst slow 0.106 ns, fast 3.214 ns, TNS 0.000 ns, 0 endpoints        (antennas)

``make picture`` on r29's database gives a file identical to r28's
``doc/layout.png``.

Sign-off of gorse_eq
--------------------

gorse_eq's sign-off ran from 06:34 to 08:58 (DRC 8,635 s)::

  PASS  slack        57 of 57 items passed, 619 s
  PASS  electrical   28 of 28 items passed, 611 s
  PASS  clocks       24 of 24 items passed, 1256 s
  PASS  mutants      2 of 2 items passed, 1808 s
  PASS  rtl          7 of 7 items passed, 1707 s
  PASS  drc          3 of 3 items passed, 8635 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS gorse_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal r28's (``runs/r28_closing.rst``): setup at slow
+0.1059 ns, hold at fast +0.0537 ns, shift +22.14 ns, worst slew 1.185 ns,
port skew at slow 0.476 ns, clock slew at typical 98.4 ps, static IR drop
0.115%, 28.88 mW at the workload (10.52 mW in the clock network), coverage
99.7% of lines and 99.3% of branches, mutants 27 of 30 and 18 of 20. The
proof against the RTL rests 831 of 42,539 compare points on random cycles
(the tool's note).

Own checks on gorse_eq's database, all passed, with r28's figures: scan
shift through the eight chains (1,865 bits and 177), the four-state reset
simulation (12 outputs, no unknown), the u_pinv port reset check, the
N-wells around the twelve SRAMs, ``make check-layout`` (53.6% at floorplan,
59.4% routed, hold buffers 3,066 cells, 2.70% of the standard-cell area,
82,198 logic cells, ports on their planned edges) and ``make clock-report``
(139 port registers, furthest 0.316, 0.205 and 0.138 ns from the mean at
slow, typical and fast; every SRAM clock 0.31 to 0.43 ns ahead at slow).

Second stepping
---------------

The ECO started at 06:34 beside gorse_eq's sign-off and ended at 07:41.
This time its antenna repair connected the diodes without error, one of
them on a frozen clock net as in r28's rerun by hand, and the round's
figures equal that rerun's::

  ECO before: worst setup slack in func slow 0.106 ns
  ECO before: worst hold slack fast 0.034 ns
  ECO before: hold violations 0, transition violations 129 (limit 0.80 ns), capacitance violations 0
  Antenna repair 1: 4 pins on 4 nets, one diode each      (round 1)
  Antenna repair 1: 1 pins on 1 nets, one diode each      (round 2)
  ECO after: worst setup slack in func slow 0.105 ns
  ECO after: worst hold slack fast 0.034 ns
  ECO after: hold violations 0, transition violations 0 (limit 0.80 ns), capacitance violations 0
  ECO cells: added 21, removed 0, resized 3, moved 1 of 117243 placed, 0.02% changed against the allowance of 3%

The second stepping's sign-off ran from 07:41 to 10:16 on three cores,
started once the base's first DRC decks had finished (DRC 9,220 s)::

  PASS  frozen       5 of 5 items passed, 577 s
  PASS  rtl          7 of 7 items passed, 4913 s
  PASS  electrical   28 of 28 items passed, 5755 s
  PASS  slack        57 of 57 items passed, 5762 s
  PASS  clocks       24 of 24 items passed, 8694 s
  PASS  gatesim      24 of 24 items passed, 8899 s
  PASS  drc          3 of 3 items passed, 9220 s
  PASS  mutants      2 of 2 items passed, 9307 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS gorse_eq_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Frozen read 0 changes of logic, pins, pin order, outline and clock tree.
Setup at slow +0.1053 ns, typical +2.223 ns, fast +3.186 ns, shift
+22.15 ns. Hold with 60 ps of uncertainty +0.1100 ns at slow and
+0.0336 ns at fast. Worst data slew at slow 0.7979 ns against 0.8 ns
(``route_detour28796/A``), worst capacitance 57.89 fF against 64 fF at
``u_filt1/u_macro/A_DOUT[13]``, worst fanout 5. Port skew at slow
0.477 ns, clock slew at typical 98.4 ps, static IR drop 0.113% on VDD,
28.88 mW at the workload, the ECO goal 0.017% of the instances against
3%, DRC 0 on every deck (862 rules) and LVS clean. The rtl group, which
failed inside r27's loaded run, passed here inside a loaded run in
4,913 s.

Own checks on the ECO's database, both passed: ``make check-layout``
(hold buffers 3,066 cells, 2.70% of the standard-cell area, ports on their
edges) and the scan shift through all eight chains of its netlist.
``make signoff`` ended at 10:21 with status 0.

Memory
------

With the two sign-offs of the run alone, memory in use peaked at
39,827 MiB of 48,327 MiB at 08:38, while both ran their DRC decks. At
09:19, once gorse_eq's sign-off had ended, a release run of gorse_eq
(``--release -j 6``, own ``--out``) was started by hand beside the second
stepping's sign-off, inside a memory cgroup capped at 20 GiB so that it
could not take memory from the run. It reached the cap at 09:38, when the
machine's memory in use read 44,340 MiB (the peak that ``make signoff``
printed), and the kernel killed that release run inside its cgroup after
15 groups had passed. The closing run lost nothing. A release run of
gorse_eq needs more than 20 GiB at six cores.

Release runs
------------

After ``make signoff`` ended, the clone was brought forward to 49e8395,
which changes only records and documents, and both ``--release`` runs
were made side by side with their own ``--out`` (five and four cores,
10:23 to 11:00 and 11:06 UTC, memory peak 41,854 MiB)::

  SIGNOFF PASS gorse_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS gorse_eq_b: 30 passed; not applicable: lock, rebuilt, levels, faults

Their record groups compared 17 and 18 figures with ``runs/signoff.csv``
and passed. At a release of over 10,000 cells the sign-off leaves out the
kit's extra DRC rules, which both ``--record`` runs had run and passed.

Hand-off views
--------------

``make handoff`` then built both revisions' views in 7 minutes each, and
OpenSTA read them at slow and fast in every mode within 0.4 ps of
sign-off's slacks (``doc/release.rst``, Release 1.1).

Not checked
-----------

- The hand-off GDS against sign-off's, and the Liberty models' arcs
  against the netlist's timing.
