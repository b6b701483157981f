r10: register arrays and SRAM read registers
============================================

Commit a6d0b10, through the clock tree, on 7 threads beside r09. Two
changes against r09 (651ce18): synthesis keeps register arrays as registers
(``--no-implicit-memories``), and every SRAM wrapper loads its read register
only in the cycle after a read, so that synthesis gives the register a clock
gate. The reset sequencing of the third review round is in as well.

Placement
---------

=============================== ============ ============
Figure                          r09          r10
=============================== ============ ============
func setup at slow, ideal       -0.643 ns    -0.077 ns
TNS                             -3.98 ns     -0.083 ns
Worst endpoint                  solver       solver
                                multiplier   multiplier
After the tree (flow SDC)       -0.811 ns    -0.565 ns
Hold buffers after the tree     1,909        770
=============================== ============ ============

The solver multiplier's slice products were an unpacked array of full-width
words. As a memory the front end merged them into one wide word, and the
mapped adders were slower; as registers the same RTL met -0.09 ns at the end
of placement repair::

      final |  19 | 139 | 205 | 0 | 82 | +0.0% | -0.091 | -0.1 | -0.1 | 1 | u_solve/u_multiplier/partial[44]
  worst slack max -0.077

Clock tree
----------

``make clock-report`` on the tree database (placement parasitics):

=============================== ====================== ======================
Figure                          r09                    r10
=============================== ====================== ======================
Ungated clk leaves              410, 4.03 to 5.09 ns   57, 5.38 to 6.27 ns
SRAM read registers             ungated                12 gates, 5.04 to 5.43 ns
Mean of all clk leaves          4.13 ns                5.09 ns
Scheduler gate leaves           4.20 ns                5.98 ns (0.89 ns late)
SRAM taps ahead of the mean     0.12 to 0.60 ns        0.27 to 0.66 ns
=============================== ====================== ======================

The read registers now sit on balanced gated branches. The scheduler's gate
is fed late by the tree builder, although its 29 registers lie by the units
they start, so stat_busy, a port register, was 0.89 ns after the mean
against the 0.5 ns allowed. ``flow/cts_finish.tcl`` now feeds a root gate
whose leaves come over 0.45 ns late from an earlier point of the root tree
(8dd39e0). On this database it moved the scheduler's gate clock from 4.47
to 3.76 ns and its leaves from 0.97 ns late to 0.05 ns late.

The run stopped after the tree; r11 carries both changes with the solver
restructure.
