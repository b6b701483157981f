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

Not run
-------

r19's second round had started its incremental route when the session's
work was landed, and was stopped; fill, GDS, sign-off and the ECO did not
run. The sign-off's clocks, slack and electrical groups were started on the
database after round 1 (see below if they finished).
