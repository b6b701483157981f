Integration notes
=================

Gorse-EQ is delivered as a hard block in two revisions with one cell name,
``gorse_eq``. The base revision (``gorse_eq``) meets the specification's
40 ps of hold uncertainty and 1.2 ns transition limit. The industrial-grade
stepping (``gorse_eq_b``) is an ECO on the base's routed database that meets
60 ps of hold uncertainty and a 0.8 ns transition limit. Both have the same
function, RTL, outline, pins, SRAM placement and clock tree, so the chip
floorplan takes either without change. These notes give what the chip must
provide around the block, and how each view is made.

Outline and pins
----------------

The block is 2,990.88 x 1,508.22 um, long axis west to east. Every signal pin
is a 1 um Metal3 pin on the west or east edge. Signals inside the block use
Metal1 to Metal5, so chip routing over the block is limited to TopMetal2.

================================= ===== ============ =====================
Pins                              Edge  y (um)       Clock
================================= ===== ============ =====================
test_mode, scan_en, scan_in[7:0]  west  339 to 377   static, clk, ring_clk
in_data[31:0]                     west  682 to 821   clk
rst_n                             west  750          asynchronous
clk                               west  754          
in_sop, in_valid, in_ready        west  825 to 834   clk
ring_in_data, ring_in_frame,      west  1118 to 1131 ring_clk
ring_rst_n, ring_clk
scan_out[7:0]                     east  348 to 377   clk, ring_clk (bit 7)
out_data[31:0]                    east  657 to 788   clk
out_tag[7:0]                      east  792 to 821   clk
out_mod, out_last, out_sop,       east  825 to 843   clk
out_valid, out_ready
stat_error, stat_busy             east  847 to 851   clk
ring_out_data, ring_out_frame     east  1127 to 1131 ring_clk
================================= ===== ============ =====================

Every output is driven by a flop through a port buffer placed at its pin.
The port budgets assume a driver of sg13g2_buf_4 strength and a load of
20 fF at every port. The ports' functions and protocols are specified in
the interface note.

Power
-----

- VDD and VSS are brought out as upright TopMetal1 straps, 2.2 um wide at a
  pitch of 75.6 um (39 VDD and 40 VSS straps over the full height). The chip
  connects them from its own TopMetal2 straps, which must run west to east
  across the block.
- The static drop of 3% per rail is met with the chip's TopMetal2 straps at
  a pitch of 150 um or less, each crossing of a TopMetal2 strap with a
  TopMetal1 pin of the same net counting as one feed point. A coarser chip
  grid needs a new drop analysis. The drop on the chip's own TopMetal2 comes
  on top of the block's, so the chip's share of the drop must be budgeted
  with the block's figure (see the README).

Clocks and resets
-----------------

============ =========== ====================================================
Signal       Frequency   Requirement
============ =========== ====================================================
clk          117 MHz     from the chip PLL (9 x 13 MHz), 250 ps of setup
                         uncertainty allowed for jitter and skew. It may be
                         stopped while rst_n is low (interface note, Resets).
ring_clk     26 MHz      asynchronous to clk, shared with the ring. It may
                         stop between frames.
rst_n        static      asynchronous assert, released by the block itself
ring_rst_n   static      asynchronous assert, released by the block itself
============ =========== ====================================================

Either reset may be asserted alone. A core reset drops every burst in
flight, holds ``in_ready`` and ``out_valid`` low and keeps the ring registers
and the pseudo-inverse memory. A ring reset returns the ring registers to
their defaults and changes only bursts admitted after it. The block restarts
the crossings between its two domains by itself, as the interface note
describes.

The clk tree is a balanced spine from the clk pin to taps at the units,
register groups and SRAMs (the plan, Clock tree). Both revisions have the
same tree. On run r29, routed, extracted and repaired,
``make clock-report`` gives the clock arrival at its 139 port registers
after the clk pin as:

========== ============== ====================================
Corner     Mean arrival   Furthest port register from the mean
========== ============== ====================================
slow       3.57 ns        0.32 ns
typical    2.27 ns        0.21 ns
fast       1.54 ns        0.14 ns
========== ============== ====================================

Release 1.0's tree (r23) had its mean at 3.61, 2.32 and 1.60 ns. Sign-off
counts 151 port registers and reads the furthest at 0.476 ns from their
mean at slow in r29, against its limit of 0.5 ns.

The port budgets count from that mean, which the hand-off constraints name
as the reference register of each budget (``-reference_pin``). The chip's
own clock distribution must deliver clk to the pin within the 250 ps of
setup uncertainty allowed.

Test
----

- ``test_mode`` is held high and ``scan_en`` toggles in scan test. Shift runs
  at 25 MHz on both clocks (40 ns in the shift constraints). There are eight
  chains of balanced length, ``scan_in[i]`` to ``scan_out[i]``, seven on
  ``clk`` and chain 7 on ``ring_clk``. No chain changes clock, so none needs
  a lockup latch. The chain order is written by the flow
  (``scan_chains.txt`` in its results).
- Each unit's clock gate passes the clock while ``scan_en`` is high.
- ``test_mode`` bypasses the reset synchronizers so that the tester controls
  both resets directly.
- In functional use ``test_mode`` and ``scan_en`` are tied low.

Register ring
-------------

The block is one node of the chip's register ring and answers ring
addresses 0x000 to 0x003 and 0x400 to 0x5FF. It repeats each frame on
``ring_out_data`` and ``ring_out_frame`` one ``ring_clk`` cycle later. The
pseudo-inverse memory must be loaded over the ring, with CTRL.enable clear,
before the first burst. The values are the least-squares pseudo-inverses of
the eight training sequences, written by ``model/channel.py``
(``pseudo_inverse_words``) and listed in ``tests/cases/pinv.hex``. Both
revisions answer with the same ID register value, since their RTL is the
same.

The two revisions
-----------------

================================ ===================== =====================
Item                             gorse_eq              gorse_eq_b
================================ ===================== =====================
Hold uncertainty                 40 ps                 60 ps
Transition limit                 1.2 ns                0.8 ns
Setup uncertainty                250 ps                250 ps
Instances added, resized, moved  none (the base)       0.01% (r23)
Hold buffers, share of cell area 2.00% (r23)           2.00% (r23)
Sign-off (r23)                   SIGNOFF PASS          SIGNOFF PASS
================================ ===================== =====================

The second stepping's cells differ from the base's only where its ECO added
hold delay cells, resized cells or moved them to legal sites
(``runs/eco_b_rounds.rst``). Its netlist, SPEF and timing models must
therefore be used together, never mixed with the base's.

Hand-off views
--------------

``make handoff`` writes the views of one revision from its routed database
into ``build/handoff``. The second stepping is made by the same target with
``HANDOFF_RESULTS`` set to the results folder of its ECO run and
``HANDOFF_NAME=gorse_eq_b``. That name begins every file name and selects
the mode constraints, while the cell is ``gorse_eq`` in both revisions.

=========================== ==================================================
File                        Contents and how it is made
=========================== ==================================================
``<name>.gds``              the flow's final layout with the standard cells
                            and SRAMs merged, copied unchanged
``<name>.lef``              abstract from ``write_abstract_lef`` with the
                            signal pins on Metal3, VDD and VSS as the
                            TopMetal1 straps and one obstruction over the
                            block on each of Metal1 to Metal5
``<name>.v``                flat netlist from ``write_verilog``, with the
                            antenna diodes and without the fill cells
``<name>_<corner>.spef``    OpenRCX extraction with the kit's rules, at slow,
                            fast and typ
``<name>_<mode>.sdc``       constraints of func, capture and shift from
                            ``write_sdc``
``<name>_<corner>.lib``     timing model from ``write_timing_model`` at slow,
                            fast and typ, for mode func with propagated clocks
                            and the extracted parasitics
=========================== ==================================================

- The corners are slow (1.08 V, 125 C), fast (1.32 V, -40 C for the standard
  cells and -55 C for the SRAMs) and typ (1.20 V, 25 C). Capacitance is the
  kit's nominal extraction times 1.12 at slow and 0.88 at fast, as at
  sign-off, and unscaled at typ.
- The project's mode constraints count the port budgets from the mean clock
  arrival of the built tree. Each mode is read on the routed design at the
  slow and fast corners, as at sign-off, and written out again. The hand-off
  SDC therefore names the reference register of every budget
  (``-reference_pin``) and needs none of the project's scripts.
- Each Liberty model is written in a session of its own with one corner
  loaded, because the writer takes clock-to-output delays as the latest over
  every corner loaded. It is made from the written func constraints without
  the port driving cells, which the writer would otherwise add to every arc.
  Setup, hold and output delays are taken at the ``clk`` and ``ring_clk``
  pins and include the block's clock insertion delay, which the models also
  give as ``min_clock_tree_path`` and ``max_clock_tree_path``. They carry no
  on-chip variation derate, which the chip applies at its own level.
- The tool writes an obstruction on every layer that holds a shape. TopMetal1
  holds only the supply straps, which are pins, so its obstruction is removed
  from the LEF.
- None of the views is committed. The release note gives the reading of each
  revision's netlist, SPEF and SDC in OpenSTA at slow and fast beside the
  sign-off's figures.
