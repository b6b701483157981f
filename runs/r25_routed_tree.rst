r25: clean run of 60b5fef, release 1.1's tree routed
=====================================================

r25 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean
checkout of commit 60b5fef (design of 12addff), with build/ empty, started
at 14:48 UTC on 2026-12-23. It is the first run of release 1.1's clock tree
through routing. Its flow took 4 h 35 min against r23's 2 h 0 min, so the
run could not reach the end of both sign-offs in the time it had, and it
is not the closing run of release 1.1. The figures below were read
from the flow's logs and from the sign-off's own reports while gorse_eq's
sign-off was still running.

Flow
----

Synthesis, floorplan, placement and the tree stage repeated r24's trial
t10 byte for byte (the same sha1 of ``3_3_place_gp``, ``3_4_place_resized``,
``3_5_place_dp`` and ``4_1_cts`` in the stage log). Global routing left no
overflow (7.53 m of wire). Time by stage, 14 threads:

======================= =========== ==========================
Stage                   r25         r21, for scale
======================= =========== ==========================
Synthesis               3.3 min     1.9 min
Placement               34 min      23 min
Tree                    19 min      9 min
Global route            8 min       6 min
Detailed route          58 min      27 min
Route repair            144 min     45 min in three rounds
Fill, GDS and report    8 min
In all                  4 h 35 min  r23: 2 h 0 min
======================= =========== ==========================

Placement's netlist and result are those of r23, so its longer time
(repair_design alone took 22 min) is this machine's speed, not the design.
The route repair is where the tree changed the run. Its rounds, from the
first extraction of the routed block (flow's extraction, func and capture
at slow)::

  setup in mode func: worst slow -0.685 ns, fast 3.291 ns, TNS -19.786 ns, 136 endpoints
  Routed spine balance: latest register tap 4.876 ns, 46 of 47 taps padded with 193 stages
  Round 1: new or resized cells 961
  setup in mode func: worst slow -0.437 ns, fast 3.246 ns, TNS -4.740 ns, 33 endpoints
  Round 2: new or resized cells 228
  setup in mode func: worst slow -0.070 ns, fast 3.304 ns, TNS -0.258 ns, 5 endpoints
  Round 3: new or resized cells 32
  setup in mode func: worst slow -0.101 ns, fast 3.299 ns, TNS -0.402 ns, 5 endpoints
  Round 4: new or resized cells 7
  setup in mode func: worst slow 0.102 ns, fast 3.298 ns, TNS 0.000 ns, 0 endpoints
  Antenna repair 1: 38 pins on 33 nets, one diode each
  Antenna repair 2: 3 pins on 2 nets, one diode each
  setup in mode func: worst slow -0.000 ns, fast 3.296 ns, TNS -0.000 ns, 1 endpoints
  Round 7: new or resized cells 10
  worst slack min 0.051
  setup in mode func: worst slow 0.072 ns, fast 3.296 ns, TNS 0.000 ns, 0 endpoints
  Round 7 took 19.5 min

r23 needed three rounds and the antenna repair. Two things made r25 slower.

- Every round and every antenna pass routes the whole block again in
  detail. A round took 20 to 24 minutes however few nets it changed (14 in
  round 4), of which detailed routing took 10 to 13 minutes and the two
  extractions 5. The antenna step, with two passes, took 32 minutes.
- The routed spine balance found the latest register tap at 4.876 ns,
  0.48 ns later than the tree stage's estimate of 4.392 ns, and padded 46
  of the 47 taps with 193 sg13g2_buf_1 stages (r23: 44 taps, 99 pads).
  Round 1 then sized setup on placement estimates to +0.102 ns, and its
  routing took that back to -0.437 ns. Each pad is a sg13g2_buf_1, whose
  delay follows its wire more than a larger buffer's does, and chains of
  up to 25 of them stand in front of a tap.

The endpoints that stayed open after round 1 were the estimator's
multiplier partial products (``u_est/g_lane[1].u_multiplier/partial[60]``
to ``[64]``), launched by ``u_est/operand_b[*]``. In a probe of round 3's
database (OpenSTA, slow corner, round 3's SPEF, func cases), the launching
register was clocked at 4.731 ns through three unit balance pads under
``clock_gate_driver_1``, and the capturing register at 4.116 ns through a
bank gate on a branch of its own (``clock_branch_55``), so the path lost
0.6 ns to the clock against 0.2 ns in r23's worst path. The unit balance
judges each gate's group on placement parasitics, and routing moved that
branch 0.6 ns early against the unit's other registers.

Sign-off of gorse_eq, read while it ran
---------------------------------------

gorse_eq's sign-off started at 19:25. The figures here are read from the
reports that its timing group had written by 19:45 (worst slack of each
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``); the run's verdict was
not in when this record was written.

====================================== ==================== ====================
Figure                                 r23 (8182de6)        r25 (60b5fef)
====================================== ==================== ====================
Worst setup, func and capture, slow    +0.0617 ns           +0.0718 ns
Worst setup, typical / fast            +2.297 / +3.202 ns   +2.264 / +3.277 ns
Worst setup, shift, slow               +25.10 ns            +24.92 ns
Worst hold, fast / slow                +0.050 / +0.114 ns   +0.051 / +0.066 ns
Mean clk leaf arrival, slow / fast     3.615 / 1.595 ns     4.393 / 1.902 ns
Port registers from their mean, slow   0.212 ns             0.377 ns
Port registers from their mean, fast   0.098 ns             0.126 ns
SRAM lead at slow                      0.34 to 0.49 ns      0.19 to 0.50 ns
Hold buffers, share of cell area       2.00%                2.19%
====================================== ==================== ====================

The clock rows are ``make clock-report`` on the final database with its
extracted parasitics; the sign-off's own port-skew figures were not read.

The worst setup path at slow, func (``timing/func/slow_1p08V_125C/setup.rpt``,
excerpt)::

  Startpoint: u_est/operand_b[41]$_DFF_P_
  Endpoint: u_est/g_lane[1].u_multiplier/partial[64]$_DFFE_PP_
     4.6721 ^ u_est/operand_b[41]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
     5.1967 v u_est/operand_b[41]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    12.7360 ^ u_est/g_lane[1].u_multiplier/partial[64]$_DFFE_PP_/CLK
            -0.2500 clock uncertainty, +0.3190 clock reconvergence pessimism
            -0.3253 library setup time
    12.4796 data required time, 12.4078 data arrival time
     0.0718 slack (MET)

The capturing register is clocked 0.48 ns before the launching one, the
estimator's lane 1 bank gate case described above. The clock report shows
the same spread inside that gate's group (``u_est/g_lane[1].u_multiplier/_4043_``,
114 leaves from 4.251 to 4.852 ns) and 0.725 ns across all of
``u_est_gate``'s leaves, against 0.3 to 0.4 ns in most units.

The SRAM leads of u_bb1 (0.194 ns) and u_scratch (0.243 ns) at slow are
below the plan's 0.4 ns. Their input hold at slow, where the lead costs
hold, is +0.198 and +0.201 ns, and their reads keep +2.53 and +2.10 ns.
The furthest port registers are again ``u_in/admit_tag[*]``, at +0.377 ns
of the 0.5 ns allowed.

Power
-----

The sign-off's power group wrote the power of each instance by 19:55
(``power/instances.tsv``: typical corner, func mode, the workload's
activity on the routed netlist, extracted parasitics, 0 pins left
unannotated). ``make power-roles`` on it, against r24's reading of
release 1.0's tree (t0) by the same roles::

  Role                                     t0 (1.0)   r25 (1.1)
  registers                                   12.67       12.58
  other logic, hold delay cells, fill          5.34        5.28
  clock pads                                   3.67        2.02   sg13g2_buf_1 1668
  trees under bank gates                       3.32        1.93
  tree leaves under unit gates                 4.41        1.90
  branches, wire buffers, fanout copies        0.99        1.11
  tree upper levels under unit gates           2.20        1.10
  spine hops                                   4.14        0.92   sg13g2_buf_8 45
  rest of the clock network                    2.30        1.13
  SRAMs and clock gates                        0.66        0.66
  total                                       39.68       28.61   mW

The sum is 28.61 mW, 29% below r23's signed-off 40.1 mW and inside the
goal of 32.0 mW. The clock network takes 10.10 mW (35%) against 21.01 mW.
Routing added 0.19 mW to the tree stage's 28.42 mW, most of it in the
pads (1,668 against 1,476, with the 193 that the routed balance added). t0 is a
tree-stage reading (placement parasitics) of release 1.0's tree, within 1%
of r23's routed 40.1 mW. The rest of the clock network is the spine taps,
the trees under register and SRAM taps, the root and splitters, the
ring_clk tree, the tree builder's dummy loads and the unit gate drivers.
This is the instance table that the sign-off's power check reads; the
check's own figure and verdict were not in when this record was written.


Second stepping
---------------

``make eco-b`` started on r25's base beside the sign-off::

  ECO before: hold buffers 2.19% of the standard-cell area
  ECO before: worst setup slack in func slow 0.072 ns
  ECO before: worst hold slack slow 0.046 ns
  ECO before: worst hold slack fast 0.031 ns
  ECO before: hold violations 0, transition violations 74 (limit 0.80 ns), capacitance violations 0

The ECO's rounds had not ended when this record was written, so its
figures after the round and the changed share are not recorded here.

What the run decided
--------------------

- Release 1.1's tree routes and meets setup at every corner and hold, on
  the flow's figures and on the sign-off's timing reports, with the same
  outline, pins and SRAM placement. Its routed power by instance sums to
  28.61 mW, inside the goal of 32.0 mW.
- A clean run of it takes too long on this machine. The flow alone took
  4 h 35 min, and r23's sign-off of gorse_eq took a further 2 h 19 min,
  most of it DRC, with the second stepping's sign-off ending after it. The
  closing run needs a shorter route repair. Each round costs a whole
  detailed routing pass, so the rounds must be fewer, and that needs the
  routed tap balance and the unit balance to land closer to the tree
  stage's estimate than the 0.48 ns and 0.6 ns seen here.

What was not run
----------------

The run was stopped before its end. DRC, LVS, the RTL, mutant and
coverage groups and the verdict of gorse_eq's sign-off, the second
stepping's sign-off, the own checks after sign-off and the release
runs are not part of this record. Nor is the memory peak with both
sign-offs in their DRC decks: the log read 26,021 MiB at most up to 19:45,
before the second stepping's sign-off had started.
