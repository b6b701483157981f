Runs
====

Every run of the flow that decided something, in order. r12 and r14 carry
the route repair stage. The RTL is frozen
at c024b81 (r11); a later RTL change needs a reason from a report, a review
or a failing test. Timing is at the slow corner (1.08 V, 125 C) in mode func
with ideal clocks unless a record says otherwise. Records of the runs are in the files named in the last column. r16's
figures are those of its placement (it was stopped in detailed routing).
r17's are those of its routed database at the first extraction of the route
repair stage, with propagated clocks and extracted parasitics, before the
stage (which did not finish) repaired anything; its clocks were judged by
the sign-off's clocks group. r18 was a clean ``make signoff`` stopped in the
first round of its route repair; its figures are those of the first
extraction, func and capture at slow. r19's are those after its first repair round, which
routed the design again from scratch (flow of 1eb9192, route repair of
76a89a7). r20 was a clean ``make signoff`` stopped by an error in the
antenna repair after its third repair round; its figures are those after
that round (func at slow, hold under the flow's constraints). r21 was a
clean ``make signoff`` of acd8449 stopped in its first repair round by a
script error, and resumed from its routed database with the route repair
of 44700e0; its figures are sign-off's on the database after its third
round (slack, clocks and electrical groups), and its cells and area are
those of its trial database after the antenna repair of 2536f5a. r22 was
a clean ``make signoff`` of beb53a7 that ran to the end; its figures are
sign-off's on gorse_eq's final database. r23, a clean ``make signoff`` of
8182de6, ran to the end and is the run that signs off gorse_eq; its
figures are sign-off's on gorse_eq's final database. r24 is a set of clock
tree trials on one placement of 26d90a0 made with 14 threads; its figures
are those of trial t10 at the tree stage (func and capture at slow, placement
parasitics, hold under the flow's constraints).

==== ========= ============== ======== ========== ========= ======== ===== ========== ========== =====================
Run  Commit    Stage reached  WNS (ns) TNS (ns)   Hold (ns) Overflow DRC   Cells      Area (mm2) Record
==== ========= ============== ======== ========== ========= ======== ===== ========== ========== =====================
r01  2d84d4e   synthesis      n/a      n/a        n/a       n/a      n/a   128,397    2.50       r01_synthesis.rst
r02  2d84d4e   synthesis      n/a      n/a        n/a       n/a      n/a   96,917     2.14       r01_synthesis.rst
r03  4e47b2c   placement      -6.13    -4,262.8   -0.51     not run  n/a   118,803    2.30       r03_placement.rst
r04  78b434c   global route   -2.43    -81.5      -0.28     0        n/a   113,843    2.19       r04_outline.rst
r05  62d5b85   placement      -1.22    -11.4      -0.28     not run  n/a   118,346    2.35       r05_pipelined.rst
r06  9e7e3c8   GDS, sign-off  -0.79    -17.2      -0.19     0        134+  113,861    2.68       r06_first_pass.rst
r07  b05f151   clock tree     -1.03    -10.5      +0.05     0        n/a   n/a        n/a        r07_tree_repair.rst
r08  bb7a366   placement      -0.71    -8.0       -0.62     not run  n/a   n/a        n/a        r08_narrow_products.rst
r09  651ce18   GDS, sign-off  -1.02    -22.7      -0.27     0        260   114,985    2.69       r09_clean_checkout.rst
r10  a6d0b10   clock tree     -0.57    -4.5       +0.05     not run  n/a   n/a        n/a        r10_gated_read_registers.rst
r11  8dd39e0   GDS, sign-off  -0.60    -10.4      -0.35     0        0     114,966    2.70       r11_solver_tree.rst
r12  715c5f6   GDS, sign-off  -0.09    -0.34      +0.06     0        0     116,400    2.72       r12_route_repair.rst
r13  715c5f6   placement      -0.02    -0.11      n/a       not run  n/a   n/a        n/a        r14_clock_wires.rst
r14  dc846af   GDS, timing    -0.07    -0.12      +0.06     0        n/a   n/a        n/a        r14_clock_wires.rst
r15  c8e62b4   synthesis      n/a      n/a        n/a       n/a      n/a   87,488     2.13       r15_register_names.rst
r16  caca723   detail route   -0.003   -0.012     n/a       not run  n/a   n/a        n/a        r16_clock_spine.rst
r17  a44bbcb   route repair   -11.93   -343.2     -0.28     0        n/a   115,231    2.69       r16_clock_spine.rst
r18  5daf341   route repair   -10.18   -321.7     -0.33     0        n/a   n/a        n/a        r18_route_repair_runtime.rst
r19  76a89a7   route repair   -20.41   -257.3     -0.12     0        n/a   n/a        n/a        r19_full_route.rst
r20  2b18f75   route repair   -0.10    -0.63      +0.02     0        n/a   n/a        n/a        r20_placement_keepouts.rst
r21  acd8449   route repair   +0.008   0          +0.05     0        n/a   115,553    2.69       r21_routed_balance.rst
r22  beb53a7   GDS, sign-off  -0.011   -0.011     +0.05     0        0     115,753    2.70       r22_clean_closing.rst
r23  8182de6   GDS, sign-off  +0.062   0          +0.05     0        0     115,754    2.70       r23_closing.rst
r24  12addff   clock tree     -0.013   n/a        +0.04     n/a      n/a   115,807    n/a        r24_clock_power.rst
r25  60b5fef   GDS, timing    +0.072   0          +0.05     0        n/a   116,796    n/a        r25_routed_tree.rst
r26  a54c102   GDS, sign-off  +0.102   0          +0.05     0        n/a   117,015    n/a        r26_reset_mends.rst
r27  269749c   GDS, sign-off  +0.013   0          +0.04     0        0     117,369    2.62       r27_closing.rst
r28  c95abf7   GDS, sign-off  +0.106   0          +0.05     0        0     117,222    2.62       r28_closing.rst
r29  413bf02   GDS, sign-off  +0.106   0          +0.05     0        0     117,222    2.62       r29_closing.rst
==== ========= ============== ======== ========== ========= ======== ===== ========== ========== =====================

Cells are the synthesized count for synthesis runs and the placed count
(with buffers and ties) for later stages. Area includes the 0.77 mm2 of SRAM.
r29, a clean ``make signoff`` of 413bf02, signs off both levels: its base
repeats r28's to the last digit, and the ECO with the antenna mend of
1739a69 runs inside it (r29 record).
r28, a clean ``make signoff`` of c95abf7, signs off gorse_eq again with
the tree stage's mend of r27's clock net; its second stepping's ECO stopped
on an antenna diode for a frozen clock net, and was run again with the
mend of 1739a69 (r28 record). r27, a clean ``make signoff`` of 269749c, signs off gorse_eq with the mends
of release 1.0's faults; its second stepping failed electrical on one clock
net and rtl, which passed alone (r27 record). r26 is a trial at 8 threads whose sign-off ran without --record; it failed
electrical, goals (a pending row of a met goal) and record (r26 record),
with DRC 0. r25 is timed by the sign-off command's timing reports, read before its
verdict. r06, r09, r11, r12 and r14 are timed by the sign-off command on extracted
parasitics with propagated clocks (r14 by its timing groups only), r07 by the flow after the tree (flow constraints, clocks
propagated), r08 after placement with ideal clocks, r10 by the flow after the
tree. The DRC of r06 had not finished when this table was written; 134 is what
its finished parts found. The DRC count of r09 is the sign-off's NW.b1 markers
inside u_filt0 and u_filt1, which the kit's deck does not find on the macros'
own layout (r09 record); its extra deck 0 did not finish. In r11 every deck
finished and sign-off counts no violation; the same markers stand inside the
two macros' outlines, which it reads as black boxes.
