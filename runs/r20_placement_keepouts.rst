r20: SRAM keep-outs in the east band
====================================

r20 was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` from a clean
checkout of commit 2b18f75, with build/ empty. It was meant to close
gorse_eq. Its route repair stage stopped on an error in the antenna repair
after the third round, so no GDS was written and no sign-off ran. The
placement fix that it carried removed the lane 5 detours of r17 to r19.

Cause
-----

The east band is a region of its own for global placement
(place_fences.tcl). The placer spreads a region's cells over the region's
bounding box and counted neither the four SRAMs inside the band nor their
keep-outs (r19's log gives ``Fixed instances: 0`` for the region). It put
495 cells into the keep-outs under u_md0 and u_dec0, and detailed
placement pushed them down into the rows next to those SRAMs' pins, which
it filled to 90 to 110% of the row area. That is the place where every
routing of r17 to r19 detoured the nets of ACS lane 5 and of the md/dec
interfaces.

Fix
---

Hard placement blockages over the four SRAMs and their keep-outs, cut to
the band, are made before global placement and removed after it. The
placer then counts them::

  [INFO GPL-0017] Fixed instances area:       232029.101 um^2
  [INFO GPL-0019] Utilization:                    50.342 %

In the same commit the tree stage splits every clock buffer with more than
8 loads into copies beside it (16 buffers split in r20), and the first
route repair round is routed incrementally again.

Results
-------

==================================== ================ ================
Figure                               r19 (1eb9192)    r20 (2b18f75)
==================================== ================ ================
East band utilization, placer's view 43.7%            50.3%
Rows under u_md0, after placement    90 to 115%       50 to 78%
Worst setup after placement (ideal)  -0.003 ns        -0.027 ns
Global route wire, overflow          8.11 m, 0        7.66 m, 0
Detailed route wire, violations      6.15 m, 0        5.74 m, 0
First extraction, func at slow       -10.18 ns (215)  -0.732 ns (92)
First extraction, slew and cap       536, 9           169, 3
First extraction, hold               -0.329 ns        -0.331 ns
Clock buffers over 8 loads (tree)    16               0
==================================== ================ ================

Row use is the standard-cell area in 50 x 20 um bins below u_md0 (x 2,300
to 2,800 um, y 1,220 to 1,338 um). Stage times at 14 threads: synthesis
1.5 min, placement 21 min (its repair 16 min), clock tree 10 min, global
route 5 min, detailed route 34 min.

Route repair
------------

========= ======= ========= ====================== ========= ===========
Round     Cells   Nets      Detailed route         Time      func, slow
========= ======= ========= ====================== ========= ===========
1         991     2,340     6,614 to 0 in 5 iter.  16.0 min  -0.223 ns
2         37      153       1,027 to 0 in 4 iter.  14.3 min  -0.102 ns
3 (hold)  2       8         converged              11.2 min  -0.101 ns
========= ======= ========= ====================== ========= ===========

Every round sized setup to +0.10 ns by the flow's reckoning, and the
routed, extracted result missed by 0.10 to 0.22 ns on the same u_est
multiplier path (lane 1, ``partial[60]`` to ``partial[65]``). Slew and
capacitance were clean after the second round, and hold stood at
+0.013 ns under the flow's constraints.

The stage then stopped in its antenna repair::

  [INFO GRT-0015] Inserted 37 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The rounds leave global route overflow to the detailed router, and the
diodes' global route did not.

Fixes after r20
---------------

Two trials ran further rounds on r20's third-round database, outside the
flow (build folders of their own, 14 threads):

============================ ======= =================== ==================
Fourth round                 Cells   Flow's reckoning    Routed, extracted
============================ ======= =================== ==================
sizes and swaps pins (r20)   10      +0.100 ns           -0.094 ns
sizes only                   20      +0.100 ns           +0.083 ns
============================ ======= =================== ==================

With pins swapped, one resize and seven swaps took the lane 1 path from
-0.101 to +0.045 ns by the flow's reckoning, and after routing and
extraction it stood at -0.094 ns. A swapped pin keeps no share of the
extracted wire until the next extraction, so the swaps' gain was not real.
Sized only, the round met setup in func and capture at slow by 0.083 ns
with no slew or capacitance violation, and hold at +0.016 ns under the
flow's constraints. The changes that followed:

- The setup sizing of the rounds no longer swaps pins.
- Rounds repeat, up to six, while a sign-off mode misses setup, or slew,
  capacitance or hold miss. Hold short of its 50 ps margin alone starts no
  round: r20's third round changed two cells for it and took hold from
  +0.013 to +0.016 ns.
- The antenna repair keeps overflow for the detailed router
  (``repair_antennas -allow_congestion``), as the rounds do.

Sign-off groups on the trial database
-------------------------------------

The trial's database after the fourth round and its antenna repair (38
diodes) was filled and given GDS by the flow's finish stage, outside the
flow, and judged by ``signoff run`` with ``--only`` and ``-D flow=`` on a
folder holding it. This is not a clean run and its verdict is not a
sign-off, but it shows what the next clean run has left:

============ ============================================================
Group        Result on the trial database
============ ============================================================
slack        pass: setup +0.083 ns at slow (func, capture), hold
             +0.016 ns at fast, shift +25.2 ns
clocks       fail: port skew at slow 0.552 ns (limit 0.5), u_in's
             registers at 3.609 ns against a mean of 3.057 ns; typical
             0.301 ns, fast 0.185 ns; clock slew at typical 120.1 ps
electrical   pass: no slew, capacitance or fanout violation (largest
             clock fanout 8)
rtl          pass on the routed netlist (799 of 42,515 points rest on
             random cycles)
grid         pass
power        pass
ir           pass
============ ============================================================

Equiv, structure, crossings, placement, macros, routing, antenna,
parasitics, corners, sdc, constrained and exceptions passed as well.

DRC ran on the GDS of the finish stage but was stopped unfinished: the
main deck's two parts and extra decks 1, 2, 3 and 5 had finished with no
marker, extra decks 0 and 4 had not, and the wells deck had written 260
markers, the same count as r09's NW.b1 markers inside u_filt0 and u_filt1,
which sign-off had not yet judged.
The ``slack``, ``electrical``, ``clocks`` and ``rtl`` groups each asked for
their pending rows to be removed, since nothing fails under them.

Spine balance on the routed tree
--------------------------------

Port skew at slow failed on the trial database because the routed clock
reached the big east and middle units earlier than the small west taps.
Measured on the extracted parasitics (late arrival at slow), the RSSE's tap
stood at 3.15 ns, the solver's at 3.19 ns and u_in's at 3.59 ns, while
the tree stage had balanced them within 0.14 ns on placement estimates. A
fifth trial round first padded every tap again on the extracted parasitics
(``::balance_routed_spine``: 46 of 47 taps, 135 stages of sg13g2_buf_4, to
the latest register tap at 3.81 ns), then repaired and routed as usual
(175 cells, 291 nets, 37 minutes on the loaded machine). ``make
clock-report`` at slow, before and after:

================================= ================= =================
Figure at slow                    Trial database    After the balance
================================= ================= =================
Mean arrival, every clk register  3.057 ns          3.661 ns
Port registers                    2.995 to 3.609 ns 3.517 to 3.870 ns
Latest port register from mean    0.552 ns          0.209 ns
SRAM clock lead                   -0.01 to 0.34 ns  0.32 to 0.45 ns
Setup, func and capture           +0.083 ns         +0.049 ns
Hold (flow's constraints)         +0.016 ns         +0.011 ns
================================= ================= =================

At fast, after the balance, the port registers arrived 1.53 to 1.66 ns
against a mean of 1.61 ns over all registers. The first round of the route
repair now does this balance (commit 1bb30ce). Typical was not measured
after the balance, and no sign-off group ran on this database.
