r18: the route repair's incremental routes
=========================================

r18 was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean
checkout of commit 5daf341, with build/ empty. It was meant to close
gorse_eq and run the second stepping beside its sign-off. It was stopped in
the first round of the route repair, because that round's routes were not
converging, and no sign-off ran.

Flow to the routed database
---------------------------

============================ ============ =====================================
Stage                        Wall time    Result
============================ ============ =====================================
Synthesis                    0.8 min      87,488 cells, as in r15
Placement                    14 min       same fence and spine as r16
Clock tree                   5.8 min      same taps and balance as r17
Global route                 5.5 min      no overflow, 8.11 m
Detailed route               27.9 min     0 violations, 6.15 m
============================ ============ =====================================

The tree stage repaired setup in the func and capture modes to +0.003 ns
(commit 7f66216), and its hold repair then placed 2,179 buffers. Their
legalization moved cells up to 151 um, and setup in the two modes ended at
-0.275 ns on placement parasitics.

At the first extraction the ACS lane 5 nets beside u_md0's pins were again
detoured, as in r17::

  setup in mode func: worst slow -10.179 ns, fast 2.268 ns, TNS -321.734 ns, 215 endpoints
  slew violations 536
  capacitance violations 9

Clock leaves
------------

The first round buffered five clock leaves whose far registers read over
0.16 ns of slew at slow (commit 5daf341, written after r17 gave 153.3 ps at
typical on two registers of one such leaf). A replay of the step on r17's
extracted database took the worst of those registers from 0.194 ns to
0.030 ns at slow. r18 has no extracted figure after the step, since its
round did not finish.

Incremental global route
------------------------

The first round sized setup to -0.029 ns in func and +0.100 ns in capture
(flow's reckoning on placement estimates for the changed nets), and
changed 1,131 cells and 2,782 nets. Its incremental global route then ran
for 40 minutes, dropped the spacing rule of ten RSSE clock nets::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_rsse\/_06392_

and ripped up the routes of 2,312 nets that no repair had touched (a probe
in a copy of the round counted 2,772 nets without a wire before the global
route and 5,084 after it). The detailed route started from 37,245
violations and stood at 33,570 and 32,174 after its next two iterations,
75 minutes in. r17's first round had shown the same pattern (35,642
violations in the first iteration) and had been stopped too.

The incremental global route is now called with no congestion iterations
and leaves any overflow to the detailed router (commit 1eb9192). The same
round replayed on r18's routed database with 8 threads:

================================== ================ ================
Figure                             Default          No iterations
================================== ================ ================
Incremental global route           40 min           5.5 min
Nets without a wire before the     5,084            2,778
detailed route
Spacing rules dropped (GRT-0273)   10               0
Detailed route, first iteration    37,245           14,189
Detailed route, later iterations   33,570, 32,174   3,200, 2,822, 469
================================== ================ ================

The replay's detailed route then slowed to a few hundred violations on
Metal4 and Metal5, 247 after 15 iterations, and rose again to 637 in the
17th. A second replay stopped after six iterations to read them::

  333 violations: Short Metal4 247, Metal Spacing Metal4 63, Metal5 19, Via4 4
  by source: VSS 186, VDD 87, u_md0/u_macro 42, rsse_dec_addr[3] 33, ...
  all within x 2,300 to 3,000 um, y 1,300 to 1,500 um (u_md0 and u_dec0)

They are repaired nets routed over u_md0 and u_dec0 on Metal4, shorted to
the SRAMs' supply pins, which stand upright on Metal4 across each macro.
The global router had taken that layer as free there. Counting Metal4 over
every SRAM as full for the incremental global route (commit 3b7b1a8) changed
nothing: r19's first round started its detailed route from the same 14,189
violations, and the change was reverted. The first round, which changes
thousands of nets, now routes the whole design again from scratch, as the
main route does in 28 minutes on 14 threads without a violation (commit
6fd06e1). Its global route may leave a little overflow to the detailed
router (commit 76a89a7), since in r19 thirty iterations left six gcells
beside u_dec0 one track over. The later rounds, which change tens of nets,
stay incremental.

Not run
-------

The route repair to its end, fill, GDS, both sign-offs and the own checks.
r19 runs the flow of commit 1eb9192 from a clean build, with the route
repair of commit 76a89a7.
