Gorse-EQ interface
==================

Gorse-EQ takes GSM and EGPRS normal bursts as a descriptor and 156 I/Q
samples on a valid/ready stream, and returns max-log soft bits on a second
stream exactly 3,200 core cycles after the last sample was accepted. A serial
register ring on its own clock configures the block, loads the pseudo-inverse
memory and reads status. This note gives everything that is seen at the ports
and in the registers. The algorithms and number formats are in the plan.

Ports
-----

All outputs are driven from flip-flops. Every stream and status port is timed
on ``clk``, every ring port on ``ring_clk``.

============== ===== ====== ========== =========================================
Port           Dir   Width  Clock      Use
============== ===== ====== ========== =========================================
clk            in    1                 core clock, 117 MHz
rst_n          in    1      async      core reset, active low
ring_clk       in    1                 ring clock, 26 MHz, asynchronous to clk
ring_rst_n     in    1      async      ring reset, active low
in_valid       in    1      clk        sample stream word valid
in_ready       out   1      clk        sample stream word accepted
in_sop         in    1      clk        word is a burst descriptor
in_data        in    32     clk        descriptor or sample
out_valid      out   1      clk        soft-bit beat valid
out_ready      in    1      clk        soft-bit beat accepted
out_sop        out   1      clk        first beat of a burst
out_last       out   1      clk        last beat of a burst
out_mod        out   1      clk        modulation, 0 GMSK, 1 8PSK
out_tag        out   8      clk        tag from the burst's descriptor
out_data       out   32     clk        four soft values
stat_busy      out   1      clk        a burst is inside the block
stat_error     out   1      clk        one-cycle pulse per malformed input event
ring_in_data   in    1      ring_clk   ring frame bit from the previous node
ring_in_frame  in    1      ring_clk   ring frame marker from the previous node
ring_out_data  out   1      ring_clk   ring frame bit to the next node
ring_out_frame out   1      ring_clk   ring frame marker to the next node
test_mode      in    1      static     test mode, bypasses reset synchronizers
scan_en        in    1      clk        scan shift enable, clock gate test enable
scan_in        in    8      clk        scan chain inputs, bit 7 on ring_clk
scan_out       out   8      clk        scan chain outputs, bit 7 on ring_clk, low
                                       until scan insertion
============== ===== ====== ========== =========================================

In functional use ``test_mode`` and ``scan_en`` are held low.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers. Every
port is driven by an sg13g2_buf_4 and loaded with 20 fF.

================================== ========== ============ =============
Ports                              Clock      Input delay  Output delay
================================== ========== ============ =============
in_valid, in_sop, in_data          clk        3.4 ns
in_ready                           clk                     3.8 ns
out_ready                          clk        3.4 ns
out_valid, out_sop, out_last,      clk                     3.8 ns
out_mod, out_tag, out_data
stat_busy, stat_error              clk                     3.8 ns
ring_in_data, ring_in_frame        ring_clk   19 ns
ring_out_data, ring_out_frame      ring_clk                19 ns
scan_in[6:0], scan_en (shift)      clk        10 ns
scan_out[6:0] (shift)              clk                     10 ns
scan_in[7] (shift)                 ring_clk   10 ns
scan_out[7] (shift)                ring_clk                10 ns
rst_n, ring_rst_n                  both       one period of the receiving
                                              clock, no hold check
================================== ========== ============ =============

``test_mode`` is static in every mode. In shift mode both clocks run at 40 ns
and are not related, so chain 7 is timed on ``ring_clk`` alone.

Sample stream
-------------

A transfer takes place on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` comes from a flip-flop and does not
depend on ``in_valid`` in the same cycle. The source may present a word before
``in_ready`` is high and must hold it until it is taken.

A burst is one descriptor word (``in_sop`` high) followed by 156 sample words
(``in_sop`` low).

=========== ============ ===================================================
Word        Bits         Content
=========== ============ ===================================================
descriptor  [2:0]        training sequence code (TSC), 0 to 7
descriptor  [15:8]       tag, returned on ``out_tag``
descriptor  others       reserved, ignored
sample      [15:0]       I, two's complement
sample      [31:16]      Q, two's complement
=========== ============ ===================================================

Sample 0 is the first symbol of the burst (the first tail symbol) and the
training sequence occupies samples 61 to 86.

Flow control
~~~~~~~~~~~~

``in_ready`` is low while the core is in reset. Otherwise the word that is
next in order is accepted under these conditions.

================== =========================================================
Next word          ``in_ready`` is high when
================== =========================================================
descriptor         a burst buffer is free
samples 0 to 154   always, because the buffer was reserved by the descriptor
sample 155 (last)  CTRL.enable (core copy) is set, the front stage is free,
                   the burst two before this one has had its last beat
                   accepted, and no pinv write is pending
================== =========================================================

Acceptance of the last sample is the burst's admission. The edge that accepts
it is cycle 0 of the burst. The configuration (CTRL) is sampled at that edge
and holds for the whole burst. The front stage is free 1,700 cycles after the
previous admission, so bursts are admitted at most once every 1,700 cycles.

A burst buffer is reserved when the descriptor is accepted and freed 2,900
cycles after the burst's admission, or at once if the burst is dropped.
Buffers are taken in turn. Because the stream is in order, at most two
admitted bursts and one loading burst hold buffers at any time, so a
descriptor always finds a free buffer and the fourth buffer is slack.

Malformed input
~~~~~~~~~~~~~~~

=================================== =========================================
Event                               Outcome
=================================== =========================================
sample word while a descriptor is   the word is accepted and dropped,
expected                            ``stat_error`` pulses
descriptor before the 156th sample  the partial burst is dropped and its
                                    buffer freed, ``stat_error`` pulses, and
                                    the word starts a new burst
=================================== =========================================

Each event also increments STATUS.malformed. A dropped word or burst produces
no output.

Soft-bit stream
---------------

A beat is transferred on a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, with
all ``out_*`` signals stable, until the beat is accepted.

============ ================================================================
Signal       Content
============ ================================================================
out_data     four signed 8-bit soft values, the earliest bit in [7:0], then
             [15:8], [23:16] and [31:24]
out_sop      high on the first beat of a burst
out_last     high on the last beat of a burst
out_mod      0 for a GMSK burst, 1 for an 8PSK burst, constant over the burst
out_tag      the descriptor's tag, constant over the burst
============ ================================================================

A soft value is positive for a likely 0 and negative for a likely 1. Its
magnitude is at most 127, and 0 marks a bit with no reliability. A GMSK burst
has 116 data bits in 29 beats and an 8PSK burst has 348 data bits in 87
beats. Bits are in transmission order: the 58 data symbols before the
training sequence (samples 3 to 60), then the 58 after it (samples 87 to
144). For 8PSK the three bits of a symbol are sent most significant first.

Latency
~~~~~~~

With cycle 0 the edge that accepted a burst's last sample, the burst's first
beat is presented (``out_valid`` first sampled high) at cycle 3,200, or one
cycle after the edge that accepted the previous burst's last beat, whichever
is later. Each further beat is presented in the cycle after the previous one
was accepted. So with ``out_ready`` held high, the last beat is sampled at
cycle 3,228 (GMSK) or 3,286 (8PSK).

The latency is exactly 3,200 cycles for every burst whose first beat was not
delayed by the rule above, that is whenever ``out_ready`` stayed high from
the previous burst's due cycle on.

Status outputs
~~~~~~~~~~~~~~

``stat_busy`` is high from the edge after a descriptor is accepted until the
edge after that burst's last beat is accepted, and while any other burst is
inside. A dropped burst stops counting when it is dropped. ``stat_error`` is
a one-cycle pulse, registered, for each malformed input event.

Register ring
-------------

Ring nodes form a chain, and every frame passes through every node. The
block answers ring addresses 0x000 to 0x003 and 0x400 to 0x5FF, so other
nodes on the same ring must use other addresses. A frame
is 44 bits sent most significant bit first on ``ring_in_data``, one bit per
rising edge of ``ring_clk``, with ``ring_in_frame`` high for exactly those 44
cycles. At least one cycle with ``ring_in_frame`` low separates frames.

========= ========== ===================================================
Bits      Field      Use
========= ========== ===================================================
[43]      write      1 write, 0 read
[42:32]   address    word address
[31:0]    data       write data, or the slot that a read fills
========= ========== ===================================================

The node repeats ``ring_in_data`` and ``ring_in_frame`` on ``ring_out_data``
and ``ring_out_frame`` one ``ring_clk`` cycle later. In a read frame whose
address is one of the registers below, the node replaces the 32 data bits on
the way through with the register's value, captured when the last address bit
arrives. A frame to any other address passes unchanged. A write takes effect
at the edge that receives the 44th bit. A frame whose marker falls before the
44th bit is discarded without effect. A short write frame passes through as
received, and a short read frame passes with the data bits that were already
replaced.

Registers
~~~~~~~~~

========= ======== ======= ============================================
Address   Name     Access  Reset value
========= ======== ======= ============================================
0x000     ID       RO      0x47450001
0x001     CTRL     RW      0x00000070
0x002     STATUS   RO      0x00000000
0x003     FLAGS    RW1C    0x00000000
0x400 to  PINV     WO      (memory, kept through both resets)
0x5FF
========= ======== ======= ============================================

Reads of PINV addresses return 0.

CTRL

======= ============ ========================================================
Bits    Field        Use
======= ============ ========================================================
[0]     enable       admit bursts; pinv writes are refused while it is set
[6:4]   soft_shift   right shift from metric difference to soft magnitude
others  reserved     read as written
======= ============ ========================================================

STATUS, copied from the core every 64 core cycles

======= ============ ========================================================
Bits    Field        Use
======= ============ ========================================================
[15:0]  bursts       bursts whose last beat was accepted, modulo 65,536
[23:16] malformed    malformed input events, saturating at 255
[24]    busy         ``stat_busy``
[25]    enabled      the core's copy of CTRL.enable
others  zero
======= ============ ========================================================

FLAGS, each bit cleared by writing 1

======= ============ ========================================================
Bits    Field        Use
======= ============ ========================================================
[0]     refused      a pinv write was refused
[1]     written      a pinv write was granted and done
======= ============ ========================================================

Pseudo-inverse memory
~~~~~~~~~~~~~~~~~~~~~

A write to address 0x400 + 64 t + i stores word i of training sequence t in
``u_pinv``. Word i holds coefficient 2i in bits [15:0] and coefficient 2i+1
in bits [31:16], as the plan lays them out. Each write is passed to the core,
which holds its address and data, waits four cycles and then grants it only
while all of these hold:

- the core is out of reset and ``rst_n`` has not been seen low,
- the ring reset has not reached the core since the request arrived,
- the core's own copy of CTRL.enable is clear,
- no admitted burst is inside its estimator slot (cycles 0 to 299).

A granted write is made in the core in the cycle after the grant and sets
FLAGS.written. A write that has been granted is always finished, whatever
reset follows. The four-cycle wait covers a request toggle that arrives
ahead of the ring reset which cleared it, so a ring reset never writes
``u_pinv``. A write that is
not granted is dropped and sets FLAGS.refused. While a write is pending the
core admits no burst. The grant is decided in the core, so a write that
follows a write of CTRL.enable = 0 in the next frame still sees the old
enable if the new value has not yet arrived in the core; it is then refused.
A write frame received while the core is in reset, and a write still pending
when the core enters reset, is refused.

Resets
------

``ring_rst_n`` asserts asynchronously in the ring domain and is released
through a two-stage synchronizer there. ``rst_n`` is sampled by ``clk``
through a two-stage synchronizer. Counting the first ``clk`` edge that
samples ``rst_n`` low as edge 1, the last access to ``u_pinv`` can be made at
edge 3, and the core registers are reset just after edge 4. A transfer at
edge 4 or earlier is taken as in normal operation and then dropped with the
burst. Counting the first edge that samples ``rst_n`` high as edge 1, the
core leaves reset just after edge 4 and can accept its first word at edge 6.
``rst_n`` must be held low for at least 8 ``clk`` cycles with ``clk`` running.
This order keeps
``u_pinv`` intact through a core reset, because its pins change only on
``clk`` edges and no access is under way when the core's registers clear.

Each reset also reaches the far end of every crossing through a two-stage
synchronizer in the other domain. In the ring domain the core reset asserts
asynchronously. In the core the ring reset is sampled like ``rst_n``: a
pending pinv write is cancelled from edge 3, and the core ends of the
crossings are reset just after edge 4 and released just after edge 4 of the
release. With ``test_mode``
high every synchronizer is bypassed and both resets act at once.

================ ============================================================
Reset            Effect
================ ============================================================
rst_n            Every burst in flight is dropped and every buffer freed.
                 ``in_ready``, ``out_valid``, ``stat_busy`` and
                 ``stat_error`` are low. The core's copy of CTRL returns to
                 its reset value. Ring registers and ``u_pinv`` keep their
                 contents. STATUS counters restart from 0. A pending pinv
                 write is refused.
ring_rst_n       CTRL and FLAGS return to their reset values and a frame in
                 progress is dropped (it leaves the node as received). From
                 the fourth ``clk`` edge after ``ring_rst_n`` falls, the
                 core's copy of CTRL is at its reset value, so CTRL.enable
                 is clear and no burst is admitted. A burst being loaded waits at its last
                 sample with ``in_ready`` low until CTRL.enable is written
                 1 again. Every burst admitted before the reset finishes
                 with the configuration sampled at its admission.
                 ``u_pinv`` keeps its contents.
================ ============================================================

Once both domains are out of reset, the ring sends CTRL to the core and the
core sends STATUS to the ring, each once and unconditionally, whatever was
written before the reset. The core's copy of CTRL is therefore equal to the
ring's within 20 core cycles and 8 ring cycles of the later reset release.

No port accepts a transfer while the logic behind it is in reset. In the
first cycle after the core leaves reset ``in_ready`` rises for a descriptor, and the first ring
frame may start in the first ``ring_clk`` cycle after ``ring_rst_n`` has
passed its synchronizer.

Shared resources
----------------

================================ ============================================
Meeting                          Outcome
================================ ============================================
pinv write against an estimator  cannot happen: writes are refused while a
read of ``u_pinv``               burst is in cycles 0 to 299, and admission
                                 waits for a pending write
pinv write against admission     the write is decided first and admission
in the same cycle                waits one cycle
burst-buffer write against read  cannot meet on one address: a buffer is
                                 written only before admission and read only
                                 after it
filtered-burst memory reuse      burst k + 2 is admitted only after burst k's
                                 last beat is accepted, so its samples never
                                 overwrite soft bits still to be sent
FIR write against RSSE read of   the RSSE read wins, the FIR write waits one
the filtered-burst memory        cycle; the schedule leaves room for it
backpressure against the frame   beats wait, later bursts are admitted
timer                            later, the processing schedule is unchanged
CTRL write against admission     the copy in the core at the admission edge
                                 is used
================================ ============================================
