r19: the first repair round routed from scratch
===============================================

r19 ran ``make finish NUM_CORES=14`` in a clean build of commit 1eb9192.
Up to the routed database it repeated r18 exactly (the same 28,508
violations in the first detailed-route iteration, the same first
extraction at -10.18 ns). Its route repair stage ran three times, each on
the routed database of the run:

========= ================================ =====================================
Commit    Round 1 routes                   Outcome
========= ================================ =====================================
1eb9192   incremental, global route with   as in the r18 replay, stopped
          no congestion iterations
3b7b1a8   the same, Metal4 over the SRAMs  detailed route started from the same
          counted as full                  14,189 violations; stopped, reverted
6fd06e1   whole design from scratch        global route stopped with GRT-0116,
                                           six gcells one track over
76a89a7   whole design from scratch,       0 violations after 12 iterations,
          overflow left to detailed route  round 1 took 56 minutes
========= ================================ =====================================

The full route converges as the main route does::

  0th 27,701   1st 6,039   2nd 5,187   3rd 115   4th 25 ... 10th 3   11th 0

but it routes the repaired ACS lane 5 beside u_md0's pins into detours
again, worse than before the round::

  setup in mode func: worst slow -20.405 ns, fast -1.114 ns, TNS -257.304 ns, 104 endpoints
  slew violations 340
  capacitance violations 16

============================== ================= =================
Figure, func at slow           First extraction  After round 1
============================== ================= =================
Worst setup                    -10.18 ns         -20.41 ns
Setup endpoints missed         215               104
Slew, capacitance violations   536, 9            340, 16
Worst hold (flow constraints)  -0.329 ns         -0.119 ns
Wire                           6.15 m            6.28 m
============================== ================= =================

Cause
-----

Every full route of this placement (r17, r18, r19's round 1) detours the
nets of ACS lane 5 and of the RSSE's u_md0 and u_dec0 interfaces in the
channel beside those SRAMs' pins, to 0.14 to 0.25 pF on nets whose pins lie
within 100 um. An incremental route of the repaired nets cannot get through
the same place either: it ends in shorts to the SRAMs' Metal4 supply pins
(r18). The repair stage is treating the result of a placement hot spot.
The next step is at placement: keep the east band's logic, lane 5 first,
out of the pin channel of u_md0 and u_dec0 (a partial blockage or a
density limit there), and judge it at global route by the first
extraction, before any repair.

Sign-off groups after round 1
-----------------------------

``signoff run signoff/gorse_eq.toml --only clocks,slack,electrical`` on the
database after round 1 (no fill), which also shows what routing the clock
nets again from scratch costs::

  fail port_skew/func/slow_1p08V_125C/clk: 0.55862 ns (at most 0.5), u_est/ring_i[394]$_DFF_P_/CLK at 3.795, mean 3.237
  fail slew/func/typ_1p20V_25C: 294.16 ps (at most 150), u_rsse/buffer_soft[112]$_DFFE_PP_/CLK; 6 of 13224 pins over
  fail capacitance/func/slow_1p08V_125C: 15 pins over; worst u_md0/u_macro/A_DOUT[26] 169.9 fF (at most 64)
  fail fanout/func/slow_1p08V_125C: 16 pins over; worst clkbuf_0_ring_clk_regs/X 16 (at most 8)

- Port skew at slow went from 0.460 ns (r17, main route) to 0.559 ns, and
  clock slew at typical to 294 ps on six RSSE registers: the clock leaves
  that round 1 had buffered for the main route's wires were routed anew,
  and the second round found six new leaves over 0.16 ns at slow. A full
  route must keep the clock nets' wires.
- Sixteen clock tree buffers drive more loads than the library's fanout
  limit of 8: eleven level-0 buffers of the tree builder drive 16 (the
  ring_clk root, the estimator and FIR multipliers, RSSE gates and the
  solver), four of clock_gate_driver_4's level-2 buffers drive 9 to 15.
  r12 had one such buffer (clkbuf_4_8_0_clk_regs, 13). The tree stage does
  not yet hold the tree builder's upper levels to 8.

Not run
-------

r19's second round (400 cells, 1,106 nets, routed incrementally) was
stopped in its detailed route to record these results; fill,
GDS, the other sign-off groups and the ECO did not run.
