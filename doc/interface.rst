Oahu-MLSE interface
===================

The block has three data interfaces: the channelizer input on the west edge,
the register port on the west edge, and the decided-bit output on the east
edge. All ports are synchronous to one of the two clocks, sampled and driven
on its rising edge. This document gives what is seen at each port, fully
enough to verify the block from it. The arithmetic behind the decided bits is
in *Oahu-MLSE specification*.

Ports
-----

=================  =====  =========  ======  ===========================================
port               dir    width      clock   meaning
=================  =====  =========  ======  ===========================================
clk_core           in     1                  core clock, 1.024 GHz
clk_reg            in     1                  register clock, 200 MHz, asynchronous
core_rst_n         in     1                  core reset, active low, asynchronous input
reg_rst_n          in     1                  register reset, active low, asynchronous input
in_valid           in     1          core    beat offered
in_ready           out    1          core    beat accepted when both are 1
in_data            in     64         core    four complex samples
in_stream          in     8          core    stream number, 0 to 159
in_mode            in     2          core    PHY mode of the frame
in_first           in     1          core    first beat of a frame
in_mark            in     2          core    block mark of the frame
reg_req            in     1          reg     four-phase request
reg_ack            out    1          reg     four-phase acknowledge
reg_write          in     1          reg     1 for a write
reg_addr           in     12         reg     word address
reg_wdata          in     32         reg     write data
reg_rdata          out    32         reg     read data, valid while reg_ack is 1
out_valid          out    1          core    beat offered
out_ready          in     1          core    beat taken when both are 1
out_data           out    16         core    decided bits, bit 0 the oldest
out_stream         out    8          core    stream number
out_mode           out    2          core    PHY mode of the bits
out_count          out    5          core    number of valid bits, 0 to 16
out_start          out    1          core    first beat of a new sequence
out_last           out    1          core    last beat of an end-of-block flush
scan_en            in     1                  scan shift enable
scan_mode          in     1                  scan test mode
scan_in            in     16                 scan chain inputs
scan_out           out    16                 scan chain outputs
=================  =====  =========  ======  ===========================================

Mode encoding (``in_mode`` and ``out_mode``): 0 is LE 1M, 1 is coded S = 8,
2 is coded S = 2, and 3 is reserved.

Channelizer input
-----------------

A frame is four consecutive beats of one stream, one symbol per beat. Beat
``m`` carries symbol ``m`` of the frame. Within a beat, sample ``k`` (0 to 3,
the earliest first) has its I part in ``in_data[16k+7:16k]`` and its Q part in
``in_data[16k+15:16k+8]``, both two's complement.

The first beat of a frame has ``in_first = 1``. ``in_stream``, ``in_mode``
and ``in_mark`` are read on that beat and ignored on the other three. The
beats of a frame may be spread over any number of cycles, but no beat of
another frame may come between them.

=============  ============================================================
``in_mark``    meaning (coded modes; ignored in LE 1M)
=============  ============================================================
0              none
1              start of block: first frame of FEC block 1
2              end of block, all four symbols belong to the block
3              end of block, only symbols 0 and 1 belong to it (S = 2)
=============  ============================================================

At S = 8 mark 3 acts as mark 2.

LE 1M start mark
~~~~~~~~~~~~~~~~

Release 1.0 ignores ``in_mark`` in LE 1M. Release 1.1 reads mark 1 on an LE
1M frame as the start of a packet, and the channelizer must keep this
contract:

* the marked frame holds the packet's preamble symbols 0 to 3, and the
  stream's next frame holds symbols 4 to 7;
* no other frame of the packet carries a mark. Marks 2 and 3 count as no
  mark in LE 1M;
* the preamble is the 8-symbol alternating preamble of either polarity.

The block then acquires the carrier from those two frames (specification,
section LE 1M frequency acquisition). An LE 1M packet without a mark is
decoded as in 1.0, from wherever the stream's loop stands. A mark on a frame
that does not hold a preamble is rejected by the preamble check unless the
two frames alternate like a preamble, and the packet then decodes as if the
mark were absent. The check never accepted a frame pair of equal symbols in
the model's runs. A mark on a pair that does alternate loads the estimate
in mid-packet, with the right frequency, and can cost one bit just before
the load (*Oahu-MLSE design review*, section LE 1M frequency ECO review).

A frame is dropped, and the drop counter counts it once, when

* its stream number is above 159,
* its mode is 3,
* its stream is disabled when its first beat is accepted, or when its burst
  would start,
* a beat with ``in_first = 1`` arrives before its fourth beat (the partial
  frame is dropped, and the new beat starts a frame).

A rejected frame is counted when its first beat enters the frame assembly,
and a partial frame when the next first beat arrives. A beat with
``in_first = 0`` while no frame is open is discarded without being counted. This happens after a core reset until the channelizer's next frame
starts, so a reset in mid-frame never misaligns later frames. Every beat
offered while ``in_ready`` is 1 is accepted, dropped or not.

``in_ready`` comes from a flop, and falls when the input register is full.
That happens when the next frame's stream has both of its frame-buffer slots
full or the frame descriptor queue (16 frames) is full. A stalled frame stalls
the whole port. While the output has room for a traceback, a frame whose
stream waits for its own traceback or burst is set aside with its stream and
leaves the queue, so it holds back only the later frames of that stream. While
the output is full (``out_ready`` low for a while), frames stay in arrival
order, and back-pressure reaches ``in_ready`` after 16 frames.

Coded start mark
~~~~~~~~~~~~~~~~

Release 1.2 takes a coded packet's carrier from its preamble, so its mark
contract asks two more things of the channelizer:

* the eight frames before mark 1 carry the preamble's last eight frames,
  tagged S = 8 and timed and aligned to the frame grid as the packet's
  later frames are;
* a packet that received mark 1 ends each FEC block that it starts with an
  end-of-block mark, and FEC block 2 too when the packet is abandoned after
  FEC block 1.

A packet whose preamble does not meet the first point is decoded as in
release 1.1. A missing end-of-block mark leaves the stream inside a packet,
so the next packet loads no estimate. In release 1.2 coded frames outside a
block (after a sequence start, or after the end-of-block mark of FEC block
2, until the next mark 1) are not decoded: they send no beat, and an
end-of-block mark there sends one beat with ``out_count = 0``,
``out_start = 1``, ``out_last = 1`` and the marked frame's mode.

Decided-bit output
------------------

Each beat carries up to 16 decided bits of one stream, oldest in bit 0, with
the number of valid bits in ``out_count``; bits above the count are 0. Beats
of one stream leave in the order of the bits. Beats of different streams can
interleave in any order.

============================  ===================================================
event                         beats
============================  ===================================================
LE 1M periodic traceback      one beat of 16 bits every 16 symbols, 16 to 31
                              symbols after the last of them was received
coded periodic traceback      two beats of 16 information bits every 32 bits
flush                         every bit not yet sent, in beats of 16, the last
                              one partial; at least one beat
============================  ===================================================

``out_start`` marks the first beat after a sequence starts (see *Modes and
sequences* in the specification). ``out_last`` marks the final beat of the
flush that an end-of-block mark triggers. ``out_mode`` gives the mode of the
sequence that made the bits.

Output holds its values while ``out_valid = 1`` and ``out_ready = 0``.

Decoding latency
~~~~~~~~~~~~~~~~

With ``out_ready`` high, a decided bit leaves at the latest traceback that
covers it:

* LE 1M: symbol ``n`` leaves with the beat after symbol ``n + 16 + (15 - n mod 16)``
  has been received, within one frame time (4 us at 1 Msym/s) plus the burst
  and traceback times.
* Coded: information bit ``k`` leaves after code step ``k + 32 + (31 - k mod 32)``.
* End of block: every bit of the block leaves with the flush. With
  ``out_ready`` high, the flush's ``out_last`` beat is taken within 1,024
  clk_core cycles (1 us) of the cycle in which the marked frame's fourth
  beat is accepted. This holds for frames in any order and spacing at no more
  than the rated load on average (160 frames in 4 us), as long as at most
  two end-of-block frames of other streams, or their flushes, wait at some
  time between that cycle and the start of its own flush. Each further one
  can add up to 172 cycles.

Register port
-------------

The port runs on ``clk_reg`` with a four-phase handshake. The master drives
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``; they must
stay stable until ``reg_ack`` rises. The block performs the access in the
clk_core domain, then raises ``reg_ack`` with ``reg_rdata`` valid (0 for a
write). The master lowers ``reg_req``, and the block lowers ``reg_ack``. A new
request may start once ``reg_ack`` is low. An access takes about six clk_reg
cycles.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unused addresses read 0 and ignore writes, and
are acknowledged like any other.

=============  ======  ============================================================
address        access  contents
=============  ======  ============================================================
0x000-0x00F    RW      shadow reference table, word ``2p + h`` for pattern ``p``:
                       bits 7:0 I and 15:8 Q of sample ``2h``, bits 23:16 I and
                       31:24 Q of sample ``2h + 1``
0x010          RW      commit: writing bit 0 as 1 requests a copy of the shadow table
                       into the active table; reads 1 while the request waits; with
                       no frame in progress, the copy waits for the next frame of an
                       enabled stream
0x011          RW      control: bits 2:0 ``bm_shift`` (reset 4), 6:4 ``soft2_shift``
                       (reset 1), 10:8 ``soft8_shift`` (reset 3), 14:12 ``kp_shift``
                       (reset 0), 19:16 ``ki_shift`` (reset 3), 22:20
                       ``kf_shift`` (reset 1)
0x020-0x024    RW      stream enables, stream ``32i + j`` in bit ``j`` of word
                       ``0x020 + i``; bits above stream 159 read 0; reset 0
0x030          RO      dropped-frame count, 16 bits, saturating; cleared by core reset
0x031          RO      status: bit 0 busy (a frame from its first beat, also a partial
                       one still open, a burst or a traceback in flight)
0x03F          RO      identification, 0x4D4C5345
=============  ======  ============================================================

Bits that a row does not name read 0 and ignore writes.

Writes reach the registers in the order they are acknowledged. A change of
enable takes effect for every frame whose first beat is accepted, and every
burst that starts, after the write is acknowledged. A stream whose enable
goes from 0 to 1 starts a new sequence with its next frame. A write to the
control register applies to bursts that start after it is acknowledged; a
burst that starts while the write is in flight may use the old or the new
value.

When a register write and the commit's copy meet in one cycle, the copy takes
the shadow table as it was before that write. A second commit while one waits
has no further effect, and a commit written in the cycle of a copy is served by
that copy. A core reset clears both the shadow and the active table to 0.

Resets
------

Each domain has its own reset. Assertion and release are synchronized to the
domain's clock; the reset must be held for at least four cycles of that clock,
with the clock running, to take effect.

================  ===================================================================
reset             effect
================  ===================================================================
core_rst_n alone  Every frame, burst, traceback and output beat in flight is lost,
                  including beats accepted up to the cycle in which ``in_ready``
                  falls. All streams are disabled and invalid, the reference tables,
                  control register and drop counter return to their reset values.
                  ``in_ready`` and ``out_valid`` fall within three clk_core cycles
                  of the assertion and stay low until two cycles after the units
                  leave reset. A register access in flight is performed exactly
                  once. If clk_core performed it before its units entered reset,
                  it completes with the data read then (a write is then undone by
                  the reset), and ``reg_ack`` rises either within three clk_reg
                  cycles of the assertion or after the units leave reset.
                  Otherwise it waits, with ``reg_ack`` low, and is performed once
                  clk_core has left reset.
reg_rst_n alone   The bridge forgets the access in flight and lowers ``reg_ack``
                  within three clk_reg cycles. A write whose request had already
                  reached clk_core may still take effect. clk_core traffic goes on.
================  ===================================================================

No port accepts a transfer while the logic behind it is in reset: the gates
on ``in_ready``, ``out_valid`` and ``reg_ack`` close before the logic behind
them enters reset and open only after it has left. The first cycle in which
``in_ready`` is 1 again after a reset accepts a beat, and a register request
raised in the first clk_reg cycle after ``reg_rst_n`` is released is served.

Scan
----

In scan test, ``scan_mode`` is 1 and both clocks run at 100 MHz. ``scan_en``
selects shift. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``; the
chain lengths and order are in the run record of the layout that stitched
them. In functional use ``scan_en`` and ``scan_mode`` must be 0, and
``scan_out`` is then a don't-care.
