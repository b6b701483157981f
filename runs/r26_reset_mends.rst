r26: trial of the reset and schedule mends
==========================================

r26 is ``make finish NUM_CORES=8`` and then ``make signoff`` (without
``--record``) in a clone of commit a54c102, started at 04:19 UTC on
2026-12-24 beside another run. It is a trial, not a clean closing run: it
ran with 8 threads where the project records 14, and its bench is the one
of a54c102, without the tests added after it. It carries the mends of
release 1.0's faults (``doc/release.rst``, Known faults): the RSSE start
derived from N, the reset crossings that reach the other domain as sampled
data, ``scan_en`` timed in shift and the routed pad stage measured on the
extracted parasitics. The ring's logic grew by a few dozen cells, so
placement differs from r25's.

Flow
----

Global routing left no overflow (7.48 m of wire). Time by stage, 8 threads,
with a second flow on 6 threads beside it until detailed routing ended:

======================= ===========
Stage                   r26
======================= ===========
Synthesis               1.7 min
Placement               23 min
Tree                    15 min
Global route            5 min
Detailed route          56 min
Route repair            102 min
Fill, GDS and report    8 min
In all                  3 h 30 min
======================= ===========

The tree stage measured 0.104 to 0.116 ns a pad stage. The route repair's
first round measured the stage again on the extracted parasitics::

  Pad stage on the extracted parasitics: 0.112 ns, mean of 2028 pads
  Routed spine balance: latest register tap 4.308 ns, 41 of 47 taps padded with 115 stages

r25 had divided by the fixed 0.15 ns and padded 193 stages to a latest tap
of 4.876 ns. Rounds, func and capture at slow after each round's routing::

  setup in mode func: worst slow -0.639 ns, fast 3.268 ns, TNS -15.872 ns, 120 endpoints   (routed)
  setup in mode func: worst slow -0.567 ns, fast 3.202 ns, TNS -2.937 ns, 23 endpoints     (round 1)
  setup in mode func: worst slow -0.030 ns, fast 3.200 ns, TNS -0.030 ns, 1 endpoints      (round 2)
  setup in mode func: worst slow 0.102 ns, fast 3.200 ns, TNS 0.000 ns, 0 endpoints        (round 3)
  setup in mode func: worst slow 0.102 ns, fast 3.203 ns, TNS 0.000 ns, 0 endpoints        (antennas)
  setup in mode func: worst slow -0.229 ns, fast 3.203 ns, TNS -1.734 ns, 8 endpoints      (round 7)
  setup in mode func: worst slow 0.102 ns, fast 3.203 ns, TNS 0.000 ns, 0 endpoints        (round 8)

The antenna repair left one slew miss on ``u_bb1/u_macro/A_ADDR[3]``.
Round 7 mended it with two buffers and two resized cells, and the reroute
of 16 nets cost 0.33 ns on eight endpoints, which round 8, the last that
the stage allows, took back. A run that needs one more such round would end
with a setup miss. The paths of round 7 were not kept.

Sign-off
--------

Every group of gorse_eq's sign-off that had ended when this was written
passed except electrical:

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_rsse_gate/u_cell/GCLK 10 (at most 8)

The same pin failed in every mode and corner. The tree stage splits a clock
buffer with more than eight loads into copies on the buffer's input net.
The RSSE gate's driver had 80 loads, so its ten copies stood on the gate's
output. Commit 24fd803 feeds such copies in eights from a new level of
buffers. Run again from r26's placement (6 threads), the tree stage had no
clock net over eight loads, with two feeders, and setup in func and capture
of -0.005 ns against r26's -0.009 ns. No routed run has that change yet.

gorse_eq's verdict::

  SIGNOFF FAIL gorse_eq (not signed off): 26 passed; failed: electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Passed: design, size, structure, bench, crossings (the two sampled resets
and CTRL's held word as listed), coverage, equiv, rtl, gatesim, mutants,
grid, placement, antenna, parasitics, slack (setup +0.102 ns, hold
+0.051 ns), corners, clocks, sdc, constrained, exceptions (the
``ring_rst_n`` bound to clk matches paths through the node's reset
synchronizer), routing, macros, power, ir, lvs and drc (every deck 0, in
9,752 s). The goals group met the power goal and failed only because
``signoff/pending`` still listed it::

  fail pending/power_mw: nothing fails under the pending row gorse_eq:goals:power_mw: remove the row

The record group compared the run with r23's ``runs/signoff.csv``, which
this run did not renew: power (28.47 against 40.1 mW), cell area, wire
length and the timed endpoints (99,908 against 86,385, since shift now
times ``scan_en``) differ by more than its margins.

Shift mode now times ``scan_en``. Its worst setup path at slow starts at
``scan_en`` and ends at ``u_ring/request_data[26]`` with 20.81 ns to spare
against the 10 ns budget at 40 ns. Hold in shift is +0.051 ns at fast.

Power, sign-off's ``power/instances.tsv`` by ``make power-roles``: 28.47 mW
in all, 10.13 mW of it in the clock network (r25: 28.61 and 10.10 mW).

Second stepping
---------------

``make eco-b`` ran on r26's database in the same ``make signoff``: 92
transitions over 0.8 ns before, none after, setup +0.102 ns at slow
before and after, hold +0.031 ns at fast before and +0.032 ns after with
60 ps, hold buffers 2.00% of the standard-cell area, 11 cells added of
117,015, 0.01% against 3% (``runs/eco_b_rounds.rst``). Its sign-off failed
electrical on the same clock gate pin, which the ECO may not change.

Not checked
-----------

- The bench runs added after a54c102 did not run in this sign-off.
- No routed run has the tree fanout mend of 24fd803.
- The memory in use peaked at 39,135 MiB by 08:45, with a tree-stage run
  beside both sign-offs.
- The second stepping's sign-off and the own checks after the base's had
  not ended when this was written.
