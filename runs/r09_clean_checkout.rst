r09: make signoff from a clean checkout
=======================================

Commit 651ce18, checked out into an empty worktree with an empty build
folder, built by ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. The
floorplan now keeps the SRAMs of each back-to-back pair 2 um apart. The
whole sign-off ran beside r10, r11 and the routed-database repair
experiments and was stopped by the machine's memory limit (``Out of memory:
Killed process ... python3 ... anon-rss:10141912kB``) while the extra DRC
deck 0 was still running. Every other check had finished, so the figures
below stand, but ``runs/signoff.csv`` was not written by this run. The
project's own checks ran afterwards from the same make.

Stage times
-----------

======================== =========
Stage                    Wall time
======================== =========
Synthesis                1 min
Floorplan                1 min
Global placement         2 min
Placement repair         12 min
Detailed placement       3 min
Clock tree and repair    7 min
Global route             5 min
Detailed route, antennas 37 min
Fill, report, GDS        4 min
======================== =========

The same stages took 2.4 times as long in r06 on a loaded machine.

Results
-------

================================ ==================================================
Figure                           r09
================================ ==================================================
func setup, placed, ideal        -0.643 ns (TNS -3.98 ns), solver multiplier
func setup after the tree        -0.811 ns (TNS -9.20 ns)
Global route                     no overflow, 28.8% of the resources
Setup at slow, func and capture  -1.016 ns, 104 of 26,720 endpoints, TNS -22.74 ns
Hold, every mode                 slow -0.269 ns (23), typical -0.182 ns (38), fast -0.151 ns (79)
Slew over 1.2 ns at slow         153 pins, worst 2.21 ns (u_fir)
Capacitance                      7 pins, worst u_bb1 B_DOUT[20] 212 fF (64 allowed)
Clock slew at typical            201.7 ps on 4 pins (u_bb1 read registers), 150 allowed
Port skew                        within 0.5 ns
IR drop                          VDD 0.11%, VSS 0.10%, 37.7 mW
Hold buffers                     1,909 cells, 1.62% of the standard-cell area
Utilization                      53.2% at floorplan, 61.0% routed
LVS, antenna, routing, grid      pass
DRC                              260 NW.b1 markers inside u_filt0 and u_filt1, see below
================================ ==================================================

The setup misses are the solver multiplier's slice products
(``u_solve/operand_b[13] -> u_solve/u_multiplier/partial[3][18]``), which
the solver restructure of c024b81 and the register arrays of 969082e address
(r10, r11). The hold misses end on scan data pins (SCD) of short scan paths,
for example ``u_trace/east_decision[0] -> u_rsse/rotated_real[99]/SCD``,
which nothing repairs after routing yet.

NW.b1
-----

The 2 um gap removed the markers where the pairs abutted in r06 (u_bb1 and
u_bb2 have none now), but 260 remain, all inside u_filt0 and u_filt1::

  polygon: (1727.85,727.925;1727.85,801.265;1729.51,801.265;1729.51,727.925)

Each is a 1.66 um strip of P-well between two N-well strips of the macro's
array, 73 um tall. The GDS that the sign-off DRC checks holds these N-well
strips of u_filt0 and u_filt1 as loose shapes, without the rest of the macro
that ties them to one supply, and nothing of the same macro type at u_md0
and u_md1. The kit's deck on a clip of the routed GDS with the macros' own
layout finds no N-well marker around any of the twelve SRAMs (``make
check-wells``), so the markers are taken as an effect of the sign-off's view
of the kit's macros. The item stays open with a ``tool:`` reason.

Not run
-------

The extra DRC deck 0 did not finish, and the sign-off record was not
written.
