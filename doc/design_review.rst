Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan carries the fix. The last column names the bench run (``+test=NAME``
in ``design.json``) or the run record in ``runs/`` that covers it.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
R1    high     A reset of one domain leaves the  Each reset reaches the far end   bench runs reset_core_odd,
               toggle crossings in a state that  of every crossing through a      reset_core_even and reset_ring
               depends on the parity of earlier  synchronizer, and both domains
               writes, so the core can keep      send their registers once after
               CTRL.enable while the ring shows  both resets end. Pinv writes
               defaults.                         during a core reset are refused.
R2    high     Enable cleared just after an      The core grants each pinv write  bench run pinv_collision
               admission lets a pinv write land  from its own enable copy, only
               while the estimator reads the     outside the estimator slot and
               same training sequence.           out of reset, holds admission
                                                 while a write is pending and
                                                 flags refusals.
R3    medium   With out_ready low across an      First beat at cycle 3,200 or     bench run backpressure, and the
               output slot the next burst cannot the cycle after the previous     latency check in every run
               start at 3,200.                   last beat, whichever is later.
R4    medium   A full-scale sample derotated by  Derotated samples carry 17 bits. bench run corners, model case set
               3pi/8 does not fit 16 bits.                                        corners
R5    medium   An all-zero or +/-1 burst gives   Pivot floor, noise floor,        bench run corners
               zero pivots and an undecided      saturated reciprocals, and equal
               modulation.                       energy is GMSK.
R6    medium   One bank of path metrics lets a   Banks chosen by step (three      assertions in eq_rsse, and the
               deep ACS pipeline overwrite a     rotating over the half-steps),   bit-exact comparison in every
               metric that the same step still   so a step reads only the         bench run
               reads.                            previous step's results.
R7    medium   At N = 4 the ACS loop has three   N = 4 only after a stage budget. runs/ placement records, worst
               stages, too few for 117 MHz.      N = 1 is used (see the plan,     RSSE paths at N = 1
                                                 Size).
R8    low      The beat count read as 30 or 88.  29 or 87 beats in all, out_last  bench run workload
                                                 on the last.
R9    medium   The south row does not fit the    Core width from the south row.   scripts/check_floorplan and the
               planned core width.               After the first synthesis the    placement records in runs/
                                                 core follows 2:1 at 53%
                                                 (2,971 x 1,486 um since r06),
                                                 wider than the row.
R10   medium   SRAM input hold and the u_pinv    Early SRAM clock tap of about    make check-layout (hold cells
               read time exceed the first        0.4 ns, u_pinv data straight     1.67% in r06), make clock-report,
               budget.                           into a flop.                     SRAM path excerpts in
                                                                                  runs/r06_first_pass.rst
R11   low      Sign-off feeds the grid along     Sources at the crossings of a    signoff ir with the stated
               every TopMetal1 pin, which hides  stated chip TopMetal2 pitch.     sources, run r06
               the block's real drop.
===== ======== ================================= ================================ =================================

Second round
------------

The plan was reviewed again after the first synthesis, which changed the
size, the number of ACS units, the outline and the RSSE banks. The reviewer
had only the requirements, the plan and the interface note.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
S1    medium   The clock tree is frozen for the  Base targets stated in the plan: clock-tree and repair settings of
               second stepping, so a clock net   clock slew 0.55 ns, data nets    the next stage (not yet run)
               at 0.95 ns passes the base and    0.7 ns, hold against 60 ps.
               cannot be mended for 0.8 ns.
S2    medium   rst_n asserted just after the     The u_pinv write enable has no   bench runs reset_core_odd and
               SRAM edge of a granted pinv write asynchronous reset; address and  reset_core_even (u_pinv kept
               clears MEN, WEN and the address   data are held words without      through the reset); the hold
               inside the macro's hold window.   reset.                           window itself is not simulated
S3    low      With an in-order stream at most   Interface note and plan          mutant and coverage runs under
               three buffers are ever held, so   corrected; buffers are taken in  the sign-off command
               u_bb3 was never used and the      turn so all four carry traffic.
               note overstated the slack.
S4    low      Chain 7's scan ports were listed  Interface note lists bit 7 on    early sign-off (sdc, constrained)
               on clk.                           ring_clk; the SDC already did.
S5    low      Several ports had no stated       Port budget table added to the   early sign-off (sdc, constrained)
               budget.                           interface note.
S6    low      The plan signed off setup at the  Setup and hold in every mode at  sign-off timing (not yet run)
               slow corner only.                 both corners.
S7    low      The SRAMs' VDDARRAY! pins need    VDDARRAY! joins VDD in the grid  floorplan check, grid check (not
               the grid too.                     script, Metal5 straps cross      yet run)
                                                 every macro.
S8    low      The plan's size figures came from Unit table taken from run r04,   runs/r04_outline.rst
               different syntheses.              which names its commit.
===== ======== ================================= ================================ =================================

Third round
-----------

A further reading of the plan and the requirements, without runs, raised
the reset and framing cases below. Each was checked on the design as it
stood, and the test named in the last column was added for it.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
T1    high     rst_n falls while eq_est reads    Resets are sampled by clk in the make pinv-reset (fails on the
               u_pinv. Its read enable and       core. u_pinv reads stop two      earlier netlist and on
               address registers cleared at      cycles before the core resets,   tests/cases/pinv_reset_async.tcl),
               once, inside the macro's hold     and the registers at its pins    bench runs reset_core_odd and
               window, and can disturb stored    have no asynchronous reset.      reset_core_even (u_pinv kept)
               words that a core reset keeps.
T2    high     A ring reset clears the pinv      A request waits four cycles and  make pinv-reset (ring_rst_n),
               request toggle. Its fall and the  is cancelled by either reset; a  bench run reset_ring; the race
               reset cross into clk through      granted write always finishes.   itself needs metastability, which
               separate synchronizers, and a                                      RTL simulation does not show
               toggle that arrives first would
               write a zero word into u_pinv.
T3    medium   After a core reset alone, or a    Already specified and built: a   bench runs reset_core_odd and
               restarted front end, the next     sample word outside a burst is   malformed
               word is not a descriptor.         dropped and a descriptor inside
                                                 a burst restarts it, each with
                                                 stat_error.
T4    medium   A long ring reset in mid-traffic  The core's copy of CTRL takes    bench run reset_ring
               left open whether bursts are      its reset value four cycles
               admitted with old settings or     after the reset. Enable is then
               defaults, and what happens to     clear and admission waits.
               the stream.                       Admitted bursts keep their
                                                 settings.
===== ======== ================================= ================================ =================================

Clock plan review
-----------------

The clock tree changed from the tree builder's own tree to a spine of our
own with balanced taps. The new clock section of the plan was reviewed by a
reviewer who had only the requirements and the plan. The fanout of the
splitters, the 0.2 ns hop, the 0.33 ns derate cost, the port spread at the
three corners and the ring ports were recomputed and held.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
C1    medium   The plan said the 0.4 ns SRAM     Plan corrected: the lead takes   make check-layout (hold-buffer
               lead takes most of the hold       0.4 ns off the delay that each   area) and sign-off hold at slow
               repair off the SRAM inputs. With  SRAM input needs, and the rest   and fast on the next whole run
               0.85 to 1.06 ns of hold and 5%    is repaired and counted against
               derate, each pin is still 0.4 to  the 8% limit. The lead is
               0.6 ns short at slow.             measured at the SRAM clock pins.
C2    medium   A core reset while a unit's gate  No design change: every unit     bench runs reset_core_odd and
               is closed would give its          gate's enable includes the core  reset_core_even (reset in
               registers no edge, and a select   reset, and the bank gates that   mid-traffic), and the proof
               bit could keep its old value.     synthesis adds are proved as     against the RTL (r15)
                                                 enables. The plan now states it.
C3    low      The first clocked elements after  Plan corrected: clock gates are  sign-off clocks on r17 (port
               in_valid and out_ready are clock  no sinks of the tree and do not  skew met at every corner), and
               gates, up to 0.75 ns ahead of     count in the port mean. Their    slack (gating checks) on the
               the port registers' mean.         enable paths keep over 3.5 ns.   next whole run
===== ======== ================================= ================================ =================================

Routed balance review
---------------------

The route repair's first round now balances the spine's taps again on the
extracted parasitics. The changed clock section was reviewed by a reviewer
who had only the requirements and the plan. The derate cost between units
at the new insertion delay, fanout and the enable budget of the port-driven
gates were recomputed and held.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
B1    high     The plan still named 15 output    Plan corrected: the late groups  sign-off clocks (port skew at
               registers 0.7 to 1.1 ns after     were those of the r13 placement, slow, typical and fast) on the
               their unit's mean. Padding at the before the unit balance. The     next whole run; r20 trial
               tap input cannot make them        routed figure is given (every    clock report at slow
               earlier, so the port spread       port register within 0.21 ns of
               would exceed 0.5 ns.              the mean at slow).
B2    medium   The 0.4 ns SRAM lead is nominal.  Plan states the derated lead and make check-layout (hold-buffer
               With 5% derate and little shared  that the hold repair adds the    area) and sign-off hold at slow
               clock, hold sees about 0.06 ns at rest.                            and fast on the next whole run
               slow, so the hold repair at the
               SRAM inputs is larger than the
               plan said.
B3    low      Stages of 0.13 ns cannot meet a   Plan states the tolerance of     make clock-report (SRAM lead,
               0.4 ns lead or the latest tap     about 0.07 ns from rounding to   tap arrivals) on the next whole
               exactly, and a late tap cannot    the nearest stage, and that a    run
               be made earlier.                  late tap stays as it is.
===== ======== ================================= ================================ =================================


Clock power review
------------------

Release 1.1 sizes the clock buffers to their loads, lets the spine's chains
share their hops and puts pad stages that several taps need once at a
shared hop. The changed clock and power sections were reviewed by a
reviewer who had only the requirements and the plan. The power table, the
buffer ratios, the fanout of hops and leaves, the derate between units at
the new insertion delay and the duty-cycle distortion of the pad chains
were recomputed and held.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
C1    high     u_in_gate opens on in_valid &     No change. The registers behind  bench runs reset_core_odd and
               in_ready only, and in_ready is    u_in_gate (burst buffer write    reset_core_even (reset in mid-
               low in a core reset, so its       address and data, training       burst, transfer in the first
               registers see no edge during a    sequence and tag) have no reset  cycle after it), and the four-
               reset. State behind it would      and hold no state: each is       state reset simulation
               keep its old value after a reset  loaded with every accepted       (make reset-x)
               in mid-burst.                     transfer, and the write enable,
                                                 sample count and admission state
                                                 are on the ungated clock with
                                                 the core reset.
C2    medium   A hop may carry up to seven       The 150 ps bound applies at the  sign-off clocks (clock slew at
               chains that part 500 um after     register clock pins, below the   typical) and electrical (max
               it. Four such branches load a     tap's tree, which rebuilds the   transition) groups on the routed
               sg13g2_buf_8 with about 0.32 pF   slew. The hop nets are held to   database of each run
               (0.27 ns of slew at slow, 0.17    the transition limits (1.2 ns,
               ns at typical), and seven with    0.8 ns for the second stepping).
               0.45 ns at slow.                  Plan states both.
C3    medium   The SRAM lead and the SRAM path   Plan gives the lead of the new   make clock-report at slow and
               slacks in the plan were measured  tree. On placement estimates     fast on the tree stage (r24, t10)
               on the release 1.0 tree. With     the SRAM clocks lead the mean    and on the routed database; make
               4.8 ns of insertion the derated   register leaf by 0.32 to 0.44    check-layout (hold-buffer area)
               lead seen by hold is about        ns at slow and 0.13 to 0.37 ns
               -0.06 ns, so more SRAM inputs     at fast, and after hold repair
               need two delay cells.             the worst SRAM input hold is
                                                 +0.037 ns at slow and +0.046 ns
                                                 at fast, with fewer delay cells
                                                 in all (2,022) than release 1.0
                                                 (2,126) on the same placement.
===== ======== ================================= ================================ =================================

Reset crossing review
---------------------

The reset crossings changed so that each reset reaches the other domain as
sampled data and a core reset clears no crossing flop, and the RSSE start
is derived from N. The changed schedule and crossing paragraphs of the plan
and the reset sections of the interface note were reviewed by a reviewer
who had only the requirements, the plan and the note. The schedule at N = 1
to 4 (the filter's lead, u_dec and u_md reuse, buffer release), a ring
reset with ``clk`` running, a core reset around a pinv decision and the
parity of every toggle through a core reset were worked through and held.

===== ======== ================================= ================================ =================================
ID    Severity Failing case                      Fix                              Covered by
===== ======== ================================= ================================ =================================
X1    high     A core reset while ``ring_clk``   The ring catches rst_n with a    bench run reset_admit (core
               is stopped is never seen by the   synchronizer that asserts        reset with ring_clk stopped)
               ring, which then never sends      asynchronously and samples its
               CTRL again: the core's copy stays output as data, so CTRL is sent
               at its reset value while CTRL     again once ``ring_clk`` runs.
               reads enabled.                    The core's end of the crossing
                                                 keeps its parity through a core
                                                 reset, so the copy waits for
                                                 that resend.
X2    high     A ring reset while ``clk`` is     ``clk`` stops only with rst_n    bench run reset_ring (ring
               stopped clears the ring's toggles low, so the core is reset before resets with clk stopped, both
               but not the core's, so the core   it leaves the stop. The ring     toggle parities)
               can take a false request, a false takes an answer only for a
               answer or a stale CTRL copy.      pending request and a status
                                                 copy only while it sees the core
                                                 out of reset.
X3    medium   A ring reset in the setup window  The core loads CTRL three cycles bench runs reset_ring and
               of a CTRL write's last bit can    after its toggle and not while
               leave the held word torn, and the the ring reset is seen, and      reset_admit (load and admission
               toggle that the reset clears can  holds admission in the load      timing); the race itself needs
               reach the core two cycles before  cycle.                           metastability, which RTL
               the reset does.                                                    simulation does not show
X4    medium   The plan and the interface note   Both now give the same scheme,   document review only
               disagreed on how the core reset   and the note counts edges from
               reaches the ring and on edge      the first edge that samples the
               numbers.                          node's reset.
X5    medium   A status copy sent just after a   The status timer runs through a  bench runs reset_core_odd and
               short core reset, or a CTRL       core reset, so copies stay 64    reset_core_even (STATUS after a
               resend next to a CTRL write, can  cycles apart. A CTRL write in    core reset); the torn load needs
               change a held word while the      progress takes the place of the  path delays that RTL simulation
               other domain loads it.            resend.                          does not have
X6    low      For a few ring cycles after a     The note gives the refusal       bench run reset_pinv (19 writes
               core reset the ring refuses pinv  window, and the ring passes no   around a core reset release)
               writes, and a request sent just   pinv write to the core before it
               before the CTRL resend was        has sent CTRL again.
               decided with the copy clear.
===== ======== ================================= ================================ =================================
