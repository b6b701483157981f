r14: long clock wires and route repair from a fresh tree
======================================================

r13 built commit 715c5f6 from an empty build folder on 7 threads and was
stopped after placement, with the same placed figures as r11 (func -0.016
ns, TNS -0.114 ns, ideal clocks). r14 took r13's placement and ran the
clock tree, routing and the route repair stage with the scripts of commit
dc846af on 7 threads:

- long clock wires fed through buffer chains (17e7349, 1605823),
- clock gates kept out of the setup repair after the tree, but open to its
  hold repair (715c5f6, 340e59e),
- new route-repair nets named apart from their buffers (dc846af).

Only the timing groups of the sign-off were run (``--only
slack,clocks,electrical,parasitics``), because a whole run takes over two
hours and r12's was still running.

Clock tree
----------

The first try put the chains in after the SRAM taps had been aimed. The
chains on the root moved the register leaves 0.3 ns later, and the SRAM
clocks ended 0.6 ns behind to 0.1 ns ahead of them. The chains now go in on
the tree as built and again after the late branches, and the taps are aimed
last::

  Long clock wires, pass 1: 29 nets, 108 buffers added
  Register clock slew at slow: worst 0.179 ns at rsse_read_bank[1]$_DFF_P_/CLK, 0 pins over 0.18 ns
  Root-fed groups with leaves over 0.45 ns late: 0
  SRAM clock u_bb1/u_macro/A_CLK arrival 4.614 ns, 0.542 ns ahead of the register leaves

145 chain buffers went in. With placement parasitics the SRAM taps land
0.24 to 0.54 ns ahead of the mean leaf. The second try stopped in the hold
repair after the tree (``RSZ-3009 insert_buffer failed on drvr_pin
'input14058/X'``): with every clock gate untouchable, the only load that
the repair had to pad behind the in_sop input buffer was a gate's enable.
The gates are now kept out of the setup repair only.

Route repair
------------

=================================== ============== ============== ==============
Flow constraints, extracted         Before         After round 1  After round 2
=================================== ============== ============== ==============
Setup WNS / TNS (endpoints)         -0.543 / -11.5 -1.051 / -50.5 TNS -4.86 (56)
                                    (71)           (261)
Hold WNS                            -0.140 (84)    +0.032         +0.055
Slew / capacitance violations       85 / 7         46 / 0         8 / 1
Cells new or resized, nets rerouted                851, 1,929     95, 206
=================================== ============== ============== ==============

The rise after round 1 is on scan enable pins (``u_rsse/_13728_/SCE``,
``u_trace_gate/u_cell/SCE``). The flow's constraints leave scan_en free and
time it at the clk period, so that placement repairs the shift paths with
the functional ones. Sign-off holds scan_en as a constant in func and
capture, and at the time of this run also in shift, so no sign-off mode
timed these paths. Shift mode now leaves scan_en free and times it against
its 10 ns budget at 40 ns. The setup repair on the routed database should
take scan_en as a constant. The stage
took 65 minutes.

Sign-off, timing groups
-----------------------

============================== ============================ ============================
Item                           r12 (whole run)              r14
============================== ============================ ============================
Setup, func and capture, slow  -0.086 ns, 9 endpoints,      -0.074 ns, 4 endpoints,
                               TNS -0.34 ns                 TNS -0.12 ns
Hold, every mode and corner    met                          met, worst +0.055 ns
Clock slew at typical          238.5 ps on 19 pins          met
Port skew, slow                0.83 ns (13 of 152)          0.64 ns (14 of 152)
Port skew, typical             0.50 ns (1 of 152)           met
Slew over 1.2 ns               none                         8 pins, worst 1.48 ns
Capacitance over 64 fF         none                         u_filt0 A_DOUT[22], 68 fF
============================== ============================ ============================

The worst setup path of r14 is ``u_solve/stage_a_source[3] ->
u_solve/operand_b[18]``. The chains closed the clock slew item. Seven of the
slew pins are the loads of one net behind a repair buffer (``wire28521``,
1.47 to 1.48 ns), two of them antenna diodes, and the eighth is u_bb1
A_ADDR[3] at 0.61 ns against its 0.60 ns. The second round left them, and a
third round limited to such nets would take them.

Not run
-------

Function, logic, layout and deck checks were not run on r14, and no sign-off
record was written from it.
