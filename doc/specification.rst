Oahu-MLSE specification
=======================

Oahu-MLSE demodulates and decodes every BLE channel of the gateway at once.
The channelizer delivers 4-symbol frames of 160 streams (40 channels on four
sector antennas) at 4 samples per symbol. For each frame the block runs one
burst on a shared array of ``L`` add-compare-select (ACS) lanes: it restores
the stream's context from SRAM, correlates and derotates the four symbols,
advances a 16-state GFSK trellis four steps and, in the coded modes, advances
the 8-state BLE convolutional code on the same lanes. Decisions go to survivor
SRAM, and one traceback engine turns them into decided bits on the east port.

This document fixes the arithmetic, the memories, the burst schedule and the
floorplan. The ports and registers are specified in the interface document
(*Oahu-MLSE interface*), and the unit boundaries in *Oahu-MLSE
microarchitecture*. The Python reference model (``model/mlse_model.py``)
implements every rule below bit for bit, and the testbench compares the RTL
with it.

Signal and trellis
------------------

Each symbol ``a[n]`` is +1 (bit 1, positive frequency deviation) or -1 (bit 0).
The modulation is GFSK with modulation index h = 1/2 and BT = 0.5, so each
symbol turns the carrier phase by ``a[n] * pi/2`` in total. We truncate the
Gaussian frequency pulse to three symbol intervals centred on the symbol's
own interval. Symbol ``n`` makes about 11%, 79% and 11% of its phase change in
intervals ``n-1``, ``n`` and ``n+1``.

Interval ``n`` is therefore shaped by the pattern ``(a[n-1], a[n], a[n+1])``
on top of a base phase ``phi[n] * pi/2``, where ``phi[n]`` is the sum of all
symbols up to ``n-2`` modulo 4. The eight patterns are numbered

``p = 4*b[n-1] + 2*b[n] + b[n+1]``

with ``b`` the bit of each symbol. The trellis state after step ``n`` holds
the base phase of the next interval and the two most recent symbols:

``s = 4*phi[n+1] + 2*b[n] + b[n+1]``

so bit 1 of the state is the older symbol ``b[n]`` (the one whose main part
lies in interval ``n``) and bit 0 is the newest hypothesis ``b[n+1]``.
Step ``n`` consumes the four samples of interval ``n``. The predecessors of
state ``s' = (phi', y, x)`` are, for ``z`` in {0, 1},

``pred(s', z) = 4*((phi' - (2z - 1)) mod 4) + 2*z + y``

and the branch from ``pred(s', z)`` uses pattern ``p = 4z + 2y + x`` rotated by
the predecessor's phase ``r = (phi' - (2z - 1)) mod 4``. The decision stored
for ``s'`` is ``z``, the symbol that leaves the state.

The phase state's parity flips at every step, and both predecessors of a state
share a parity. The 16 states therefore form two halves of eight that never
meet in an ACS, one for each 90-degree carrier hypothesis. At every burst
boundary half A is the set of states with even ``phi`` and half B the states
with odd ``phi``. Inside a burst, after step ``j`` (``j`` = 0 to 3), half A is
the set with ``phi`` parity equal to ``(j + 1) mod 2``.

Sample format and correlation
-----------------------------

Samples are 8-bit two's-complement I and Q. The reference table holds eight
waveforms of four complex 8-bit samples each: ``r[p][k]`` for pattern ``p``
and sample ``k``. The default table is the truncated BT = 0.5 pulse at
h = 1/2 with amplitude 127, sampled at ``(k + 0.5)/4`` of the interval, as
``model/reference_table.py`` prints it. The table is programmable, and the
block holds no default: software writes it after every core reset.

For symbol ``m`` of a frame with samples ``x[k]``:

| ``Cre[p] = sum_k ( xI[k]*rI[p][k] + xQ[k]*rQ[p][k] )``
| ``Cim[p] = sum_k ( xQ[k]*rI[p][k] - xI[k]*rQ[p][k] )``

Both are exact 19-bit values. They are reduced to 13 bits by an arithmetic
shift, ``C13 = C >>> 6`` (rounding toward minus infinity), which needs no
saturation because ``|C| <= 2^17``.

NCO and derotation
------------------

Each stream has a 12-bit phase ``theta`` (4096 units a turn) and a 12-bit
two's-complement frequency ``f`` in phase units per symbol, which covers
+-0.5 cycle per symbol. The context stores the phase of the frame's first
symbol. Symbol ``m`` of the frame (``m`` = 0 to 3) uses
``theta_m = (theta + m*f) mod 4096``.

The cosine and sine come from a 64-entry table indexed by ``idx = theta_m[11:6]``
with no rounding adder ahead of it. Each entry is taken at the centre of its
bin, so truncation adds no bias:

``cos_q(idx) = round(127 * cos(2*pi*(idx + 0.5)/64))``, and ``sin_q`` alike,
rounding half away from zero (no entry is a tie).

The rotation by ``-theta_m`` is

| ``Zre = (C13re*cos_q + C13im*sin_q) >>> 7``
| ``Zim = (C13im*cos_q - C13re*sin_q) >>> 7``

Both fit in 13 bits. The branch metric of pattern ``p`` in rotation ``r`` is
the real part of ``Z[p] * j^-r``, saturated and offset to be non-negative:

============  ==================  ==================
``r``         ``Re(Z * j^-r)``    ``Im(Z * j^-r)``
============  ==================  ==================
0             ``Zre``             ``Zim``
1             ``Zim``             ``-Zre``
2             ``-Zre``            ``-Zim``
3             ``-Zim``            ``Zre``
============  ==================  ==================

``BM[p][r] = sat(Re(Z[p] * j^-r) >>> bm_shift, -32, 31) + 32``

so every branch metric lies in 0 to 63 (6 bits). ``bm_shift`` is a register
field (default 4). The four rotations cost only sign changes and swaps.

GFSK add-compare-select
-----------------------

Path metrics are 9-bit values taken modulo 512, and the larger metric wins.
For new state ``s'`` the two candidates are
``c[z] = (M[pred(s', z)] + BM[p_z][r_z]) mod 512``. The new metric is
``c[1]`` and the decision is 1 when ``(c[1] - c[0]) mod 512`` lies in 1 to 255,
otherwise ``c[0]`` with decision 0. Equal candidates therefore take ``z = 0``.

The modulo comparison is exact while two metrics of one half differ by less
than 256. Any state of a half is reached from any other of the same half in
three steps (two steps to set both symbols, one more to choose the phase),
so after three steps every metric of a half is at least the half's best of
three steps earlier, and no metric gains more than 3 x 63. The spread inside
a half is therefore at most 189.

The halves are never compared by metric. Each burst finds the best metric of
each half at its start (after the context is loaded) and at its end, and the
growth ``g = (best_end - best_start) mod 512`` of each half is exact because
it lies in 0 to 4 x 63. An 8-bit gap register accumulates

``G = sat(G + ((gA - gB) >>> 2), -128, 127)``

once per burst, in units of four metric points. Half A leads while ``G >= 0``,
otherwise half B. The leading half is fixed for a whole burst by the ``G``
loaded with the context. This replaces the re-basing of the trailing half in
the plan: the halves never meet in an ACS, so their metrics need no common
base, and the gap register alone decides which half is used.

Best state
~~~~~~~~~~

The best state of a set is the lowest-indexed state among those with the
largest metric. A tournament tree in index order with ties going to the lower
index gives exactly this.

Soft values
-----------

The soft value of frame symbol ``m`` is formed after step ``m`` over the
leading half, from the older symbol of each state (state bit 1), because by
then the main part of that symbol's pulse has been received:

``v[m] = (max{M[s] : s in lead, s[1] = 1} - max{M[s] : s in lead, s[1] = 0}) mod 512``

read as a 9-bit signed value. Its true value lies within +-189. A frame thus
yields the soft values of its own four symbols, and nothing is carried across
frames for the soft values.

Coded path
----------

The coded modes use the BLE convolutional code with rate 1/2 and constraint
length 4, ``c0 = b[n] ^ b[n-1] ^ b[n-2] ^ b[n-3]`` and
``c1 = b[n] ^ b[n-2] ^ b[n-3]``, with ``c0`` sent first. The code state is
``t = 4*b[n-1] + 2*b[n-2] + b[n-3]``; the predecessors of ``t' = (x, y, z)``
are ``(y, z, w)`` for ``w`` in {0, 1}, and the branch carries input bit ``x``
and code bits ``c0 = x^y^z^w`` and ``c1 = x^z^w``.

Soft code bits are 5-bit values in -15 to 15:

* S = 2: each symbol is one code bit, ``q[m] = sat(v[m] >>> soft2_shift, -15, 15)``.
  The frame carries two code steps, ``(q[0], q[1])`` and ``(q[2], q[3])``.
* S = 8: the pattern mapper sends bit 1 as symbols 1100 and bit 0 as 0011, so
  the frame's code bit is ``q = sat((v[0] + v[1] - v[2] - v[3]) >>> soft8_shift, -15, 15)``.
  The first code bit of a pair is staged in the context, and the frame that
  brings the second runs one code step.

The code branch metric is ``BMc = (c0 ? qa : -qa) + (c1 ? qb : -qb) + 30``,
in 0 to 60, with ``qa`` the soft value of the first code bit. Code metrics are
9-bit modulo values with the same comparison and tie rule as the GFSK ACS
(decision 1 when the ``w = 1`` candidate is strictly larger). All eight states
are reached from any state in three steps, so their spread stays within
3 x 60 = 180.

A code restart sets state 0 to 0 and the other seven to 384 (that is -128).
The spread then stays below 128 + 2 x 60 = 248 during the first two steps and
within 180 after the third, so the modulo comparison remains exact.

Phase loop
----------

The loop runs once per burst after the last GFSK step and updates the
stream's ``theta`` and ``f`` for the context write-back. A phase term acts in
every mode, and a frequency term only on S = 8 frames.

Both terms follow the best path of the leading half through the burst. Its
last state ``s3`` is the best state of the leading half after step 3, and the
burst's own decisions give the states after steps 2, 1 and 0:

``s(m-1) = pred(s(m), d_m[s(m)])`` for ``m`` = 3, 2, 1

where ``d_m[s]`` is the decision of state ``s`` in step ``m``. For
``s3 = (phi', y, x)`` with decision ``d = d_3[s3]``, the predecessor phase is
``r = (phi' - (2d - 1)) mod 4`` and the pattern ``p = 4d + 2y + x``. The phase
error is the 13-bit value ``e = Im(Z3[p] * j^-r)`` of the frame's last symbol.
The frame rotation ``n = s0[1] + s1[1] + s2[1] + s3[1] - 2`` lies in -2 to 2,
and the frequency term is ``t = (256*n) >>> kf_shift`` when the frame's mode is
S = 8 and the leading half grew by ``g >= 160`` in this burst (``g`` being
``gA`` or ``gB`` of the half gap), otherwise ``t = 0``. Then

| ``theta' = (theta + 4*f + (e >>> kp_shift)) mod 4096``
| ``f' = sat(f + (e >>> ki_shift) + t, -2048, 2047)``

with ``f`` as loaded with the context in both lines. The sum ahead of the
saturation needs 14 bits.

============  =====  =====  ==========================================
field         bits   reset  use
============  =====  =====  ==========================================
``kp_shift``  14:12  0      phase term into ``theta``
``ki_shift``  19:16  3      phase term into ``f``
``kf_shift``  22:20  1      frequency term into ``f``, S = 8 frames only
============  =====  =====  ==========================================

The phase detector sees the phase once a frame, and only modulo the 180
degrees between the states of one half. With ``e`` alone the loop has stable
false locks 125 kHz from the true offset, and from ``f = 0`` a 100 kHz offset
lies nearer the false lock at -25 kHz. In a false lock the trellis absorbs the
extra half turn a frame with one wrong symbol, so a decided S = 8 frame holds
one or three 1s where its chip patterns 1100 and 0011 hold two, and the sign
of ``n`` tells on which side the offset lies. Every coded packet starts with
S = 8 frames (the preamble and FEC block 1), so a stream has left a false lock
before its S = 2 block. The threshold on ``g`` keeps noise-only frames, whose
half grows by about 4 x 32 a burst, from walking ``f``. In the model, coded
S = 2 packets at +100 and -100 kHz decode in 40 of 40 runs each, against 4 and
6 with ``e`` alone. The first gains, ``kp_shift`` 1 and ``ki_shift`` 6, lost
lock at +20 kHz in every one of 40 runs. A detector from the drift between
the path's first and last residual phasors was tried and rejected, because
the wrong symbol of a false lock absorbs that drift too.

Lock range
~~~~~~~~~~

Each mode was run in the model at carrier offsets up to 300 kHz of either
sign, 40 seeded runs for each offset, and a run counts as failed on any bit
error after the LE 1M preamble or in either FEC block of a coded packet
(*Oahu-MLSE reference model*, section Lock range, which gives the command and
the whole table). The coded modes decode in every run well past the 150 kHz
that BLE allows, because the frequency term acts on the S = 8 preamble and
FEC block 1 of every packet. LE 1M has only the phase term. It fails in 15 of
40 runs at +20 kHz and in every run from 50 kHz of either sign, and its one
failure at +5 and +10 kHz is a single error in the first symbol after the
preamble.

=====  =====================  ===================  ===================
mode   locked in all 40 runs  first failure above  first failure below
=====  =====================  ===================  ===================
LE 1M  -25 to 0 kHz           +5 kHz, 1 of 40      -30 kHz, 1 of 40
S = 8  -240 to +300 kHz       none to +300 kHz     -250 kHz, 1 of 40
S = 2  -230 to +220 kHz       +230 kHz, 1 of 40    -240 kHz, 1 of 40
=====  =====================  ===================  ===================

The offset is constant over a packet and the model has no channelizer
filter, so drift and the filter's edge are not covered.

These runs start each packet from a fresh stream at a phase of 30 degrees,
which a live stream never is. Between packets a stream runs bursts on
noise, and the integral term walks ``f`` down. Rerun with a random phase per
packet and with lead-ins (section Lock range of release 1.1, run
``lock_range_1_0``), release 1.0's LE 1M locks from a fresh stream only from
-10 to +15 kHz, and fails at 0 kHz in 39 of 40 runs after 10 ms of noise
(``f`` then stood at -184 to -34 kHz), in 40 of 40 after 80 ms, and in 17 of
40 after an earlier packet 150 kHz off. This is release 1.0's main weakness,
and release 1.1 removes it.

Burst schedule
--------------

A step of the 16-state trellis is 16 radix-2 ACS operations, so it takes
``F = 16/L`` cycles on ``L`` lanes. In cycle ``c`` of a step the lanes compute
the new states whose two low state bits, shifted right by ``log2(L/4)``, equal
``c``, and so only need the patterns with those two low bits. The derotator
delivers the patterns of each symbol in that order, which lets the first step
start before all 32 branch metrics of the symbol exist.

==========  =========================================================================
cycle       action
==========  =========================================================================
before c0   frame-buffer reads of the frame's two words, correlation of the four symbols
c0          context read of both halves at address ``stream``
c1          macro clock to output, cos and sin of ``theta`` into registers
c2          partial products of the rotation for the first pattern group
c3          final add, rotation signs, branch metrics of the first group into the
            lane registers, metrics loaded into the metric bank
c4          first ACS step
c4 onwards  four GFSK steps, then the code steps of the coded modes
end         context write-back, decision merge, traceback request when due
==========  =========================================================================

The ACS step is one cycle from metric register to metric register. Steps run
back to back, and the branch-metric registers are double-buffered, so c0 to
c3 of the next burst overlap the ACS cycles of the current one.

Code steps use the same lanes after the four GFSK steps. A code step is eight
ACS operations, ``max(1, 8/L)`` cycles. Soft values come from the metric
registers through a two-stage pipeline (best of each group, then subtraction,
quantization and code branch metrics), so the code step that needs the soft
value of the last symbol starts two cycles after the last GFSK cycle, and an
earlier code step fills one of those cycles where it can. The lane occupancy
of a burst is then:

=====  ======  =====================  ==========================  ===========================
L      F       LE 1M                  coded S = 2                 coded S = 8 (with code step)
=====  ======  =====================  ==========================  ===========================
4      4       16                     16 + 2 x 2 = 20             16 + 2 + 2 = 20 (16 without)
8      2       8                      8 + 1 + 1 + 1 = 11          8 + 2 + 1 = 11 (8 without)
16     1       4                      4 + 1 + 1 + 1 = 7           4 + 2 + 1 = 7 (4 without)
=====  ======  =====================  ==========================  ===========================

At the real rate of 1 Msym/s a stream sends a frame every 4 us, so 160 streams
send 40 M frames a second, one every 25.6 cycles of clk_core. At L = 8 the
heaviest mode (S = 2) then loads the lanes to 11/25.6 = 43%, within the
12-cycle burst that the requirements allow. At L = 4 the load is 20/25.6 = 78%.

Memories
--------

All eight macros are ``fakeram_256x128`` behind ``mlse_sram_256x128``: single
port, 256 words of 128 bits, whole-word writes, read data valid in the cycle
after an enabled read and unknown otherwise. The wrapper adds no register,
because the context read must reach the derotator's cos and sin table in c1.
Every consumer captures the word in that cycle.

Frame buffer
~~~~~~~~~~~~

``address = 4*stream + 2*slot + half`` (0 to 639) over FB0 to FB2, macro
``address / 256`` and word ``address mod 256``. Half 0 holds symbols 0 and 1
(beat 0 in bits 63:0) and half 1 symbols 2 and 3. Two slots a stream let a
frame arrive while the previous one waits for its burst.

Context word
~~~~~~~~~~~~

One 256-bit word per stream, bits 127:0 in CTX0 and 255:128 in CTX1, both at
address ``stream``.

=========  =====  ===========================================================
bits       width  field
=========  =====  ===========================================================
143:0      144    GFSK metrics, state ``s`` in bits ``9s+8 : 9s``
215:144    72     code metrics, state ``t`` in bits ``144+9t+8 : 144+9t``
227:216    12     NCO phase ``theta`` of the next frame's first symbol
239:228    12     NCO frequency ``f``
244:240    5      staged S = 8 code bit ``q`` (two's complement)
252:245    8      half gap ``G``
255:253    3      zero
=========  =====  ===========================================================

Mode, slot flags, survivor position, window and the per-stream valid flag are
in flops, because SRAM is not reset. A stream whose valid flag is clear
ignores the word that it reads and starts from all-zero GFSK metrics, a code
restart, ``theta = f = 0`` and ``G = 0``.

Survivor store
~~~~~~~~~~~~~~

Each stream owns four words, ``address = 4*stream + word``, over SV0 to SV2
like the frame buffer. The survivor position ``pos`` counts steps since the
sequence started, modulo 64.

* LE 1M: step ``k`` (``k = pos mod 32``) uses word ``k / 8`` bits
  ``16*(k mod 8) + 15 : 16*(k mod 8)``, bit ``s`` being the decision of state ``s``.
  A burst writes four steps, one half of a word.
* Coded: code step ``k`` (``k = pos mod 64``) uses word ``k / 16`` bits
  ``8*(k mod 16) + 7 : 8*(k mod 16)``.

Words have no write mask, so each burst merges its decisions into the word by
a read and a write.

Traceback and output
--------------------

=============================  ====================  ====================
item                           LE 1M                 coded
=============================  ====================  ====================
steps held                     32                    64
periodic traceback when        ``pos mod 16 = 0``    ``pos mod 32 = 0``
start state                    best of leading half  best of all 8
steps walked                   32                    64
bits emitted (oldest)          16, one beat          32, two beats
first due at                   32 steps              64 steps
=============================  ====================  ====================

A per-stream window flag is set when the position first reaches the number of
steps held, and is cleared at every sequence start. No periodic traceback is
due before that, so no bit from before the sequence start is ever emitted.
The walk visits one step per cycle. From state ``s`` with decision ``d`` the
LE 1M bit is ``s[1]`` and the walk moves to ``pred(s, d)``, and the coded bit
is ``t[2]`` and the walk moves to ``2*(t mod 4) + d``.

The start state of a periodic traceback is the best state of the half that
led the burst (by the ``G`` loaded with the context) in LE 1M, and the best of
the eight code states in the coded modes. Each stream keeps the start state of
its last burst, and a flush raised by a mode change starts there. A periodic
traceback is due only in a burst that advances the position, so an S = 8
frame that only stages its code bit requests none.

A flush emits every step not yet emitted, oldest first, in beats of 16 with
the last beat's count in ``out_count``. The number of such steps is

* ``pos`` while the window flag is clear,
* ``H/2 + (pos mod H/2)`` once it is set, with ``H`` the steps held,
* ``H`` for an end-of-block flush in a burst in which a periodic traceback is
  also due, which the flush then replaces.

A mode-change flush is raised when the new frame's burst could start, so the
stream's last periodic traceback has always run by then. A mode-change flush
with nothing to emit sends no beat. An end-of-block flush always sends at least
one beat, with ``out_count = 0`` if nothing is pending, and sets ``out_last`` on
its final beat.

Traceback requests are kept per stream. The engine serves flushes, and the
periodic tracebacks of streams that hold back an end-of-block frame, before
all other periodic tracebacks, each class round-robin from the stream last
served.
It reads the four survivor words, then walks, then writes its beats into an
8-beat output FIFO. It starts a traceback only when the FIFO has room for four
beats, the most that one job sends, so it never stops half way. With
``out_ready`` low the block therefore holds at most nine beats of output
(eight in the FIFO and one in the output register) before tracebacks stop.

Modes and sequences
-------------------

The mode comes with each frame (LE 1M, coded S = 8, coded S = 2). A stream
runs one sequence from its start until a restart.

==============================================  ===============================================
event                                            action
==============================================  ===============================================
enable (0 to 1), core reset                      valid flag cleared: the next frame starts a
                                                 new sequence
LE 1M to coded, coded to LE 1M                   flush the old sequence from its best state,
                                                 then restart the stream with this frame
S = 8 to S = 2 and back                          flush the code trellis from state 0, keep NCO,
                                                 ``G`` and GFSK metrics, restart the code
start-of-block mark (coded)                      discard the staged bit and the unemitted code
                                                 steps, restart the code trellis and window
                                                 before this frame's code steps
end-of-block mark (coded)                        run this frame's code steps, then flush from
                                                 state 0 with ``out_last``, then restart the code
end-of-block mark, two symbols valid (S = 2)     run only the first code step of the frame
                                                 (symbols 0 and 1), then flush as above
marks in LE 1M                                   ignored
==============================================  ===============================================

Mode rules apply before marks, so a start mark on a frame that also changes
the mode only restarts the code trellis once more. A restart between LE 1M
and a coded mode is a new sequence: GFSK metrics 0, a code restart and
``theta = f = G = 0``. Disabling a stream neither flushes it nor cancels its
requested tracebacks, so its unsent bits are lost.

At S = 8 an end-of-block mark that finds a code bit staged without its pair
runs the last code step with ``qb = 0``. A code restart sets the code metrics
to the restart values, the position to 0, and clears the window and staged
flags; the next beat of the stream carries ``out_start``.

The end-of-block flush goes ahead of the periodic tracebacks, so the decoded
CI field leaves the block within a bounded time. It leaves before the first
frame of FEC block 2 arrives 4 us later as long as at most 19 other
end-of-block frames, or their flushes, wait while this one does:
676 + 172 ``k`` stays under 4,096 cycles up to ``k`` = 19. We count from the
cycle in which the marked frame's fourth beat is accepted to the cycle in
which its ``out_last`` beat is taken, with ``out_ready`` high, at L = 4. A
burst holds the lanes for at most 20 cycles, and a traceback takes at most
76 (4 reads, 64 steps and its beats). ``k`` is the number of other streams'
end-of-block frames and flushes that can be served first: those whose frame
or flush waits at some time while this one does.

==========================================  ================
term                                        cycles, at most
==========================================  ================
frame assembly and descriptor write         8
15 frames ahead in the descriptor queue     300
a set-aside frame chosen a cycle before     20
its stream's earlier burst, to retire       45
its stream's periodic traceback, if due     76 + 76 ``k``
pick of the set-aside frame, and the lanes  22 + 20 ``k``
its own burst, to the flush request         45
flush: the traceback in progress            76
flush: others first, then its own           76 ``k`` + 76
output FIFO ahead of its beats, and beats   8
total                                       676 + 172 ``k``
==========================================  ================

Every frame ahead in the queue leaves it within one burst time: it is
issued, dropped, or set aside in one cycle when its stream must wait. The
choice between the queue head and a set-aside frame is made a cycle ahead,
so one set-aside frame without a mark can start while the queue was empty a
cycle before. A set-aside frame with an end-of-block mark goes ahead of the
queue head, and its stream's periodic traceback goes ahead of the other
periodic tracebacks, so the marked frame waits for no traceback but its own
stream's and the ones counted in ``k``. With ``k`` = 2 the bound is 1,020
cycles, and so the interface promises 1 us for at most two other end-of-block
frames, or their flushes, waiting while this one does.

Hazards and interlocks
----------------------

The scheduler takes frame descriptors from a 16-entry queue in arrival order
and starts a burst only when all of these hold for its stream:

* no earlier burst of the stream is still in flight (context write-back and
  decision merge done); there is no bypass,
* no traceback of the stream waits to read its survivor words,
* the stream is enabled (a frame of a disabled stream is dropped where its
  burst would start, and its slot freed).

A queue head whose stream fails the first two conditions, or whose stream
already has a frame set aside, is set aside with its stream while the
output has room for a traceback. Each stream keeps up to two set-aside
frames (one for each frame-buffer slot), oldest first, so a stream that
waits for its own traceback holds back only its own frames. A round robin
picks streams whose oldest set-aside frame could start, those with an
end-of-block frame first. A picked end-of-block frame goes ahead of the
queue head, and any other one only when the queue is empty or the output is
full. The pick is registered twice, and every condition is checked again for
the picked stream before its burst starts.

Back-pressure propagates backward: with ``out_ready`` low the output FIFO
fills, tracebacks stop, streams with a traceback pending stop, and since
nothing is set aside while the output is full, the queue and the frame
buffer fill and ``in_ready`` falls. No survivor word is overwritten before
its traceback has read it.

Reference table writes go to a shadow table. A write to the commit register
copies the shadow table into the active table at the next boundary between
two frames' correlations, so every burst uses one whole table. Reads return
the shadow table.

Clocks and resets
-----------------

=========  ==========================  ==================  =========================
clock      period                      uncertainty         domain
=========  ==========================  ==================  =========================
clk_core   976.5625 ps (1.024 GHz)     setup 30, hold 8    everything but the
                                                           register port's front end
clk_reg    5 ns                        setup 150, hold 8   register port, bridge
=========  ==========================  ==================  =========================

Each domain has its own active-low reset. ``mlse_reset_sync`` passes the raw
reset through three flops on the domain's clock, so both assertion and
release are synchronous, and every output of the block changes only on its
own clock edge. The handshake outputs and the internal use of ``in_valid`` and
``reg_req`` are gated by a signal that closes one cycle before the units enter
reset and opens one cycle after they leave it. In ``scan_mode`` the
synchronizer is bypassed and the reset pin drives the units directly. All
flops of the design use a synchronous reset, because no ASAP7 scan flop has
an asynchronous one.

A stopped clock during reset leaves the domain's outputs unknown until the
clock runs; no transfer can complete without a clock edge either, so the
neighbours see no transfer. This answers the first concern of review item R8
in favour of the later finding that an asynchronously asserted gate changes
the handshake inside the neighbours' setup window.

Clock trees
~~~~~~~~~~~

Both clock ports are on the west edge, and each clock has one buffered tree
that starts at its port. ``clk_core`` has 11,753 register clock pins across
the whole strip, plus the eight SRAM clock pins. ``clk_reg`` has 87 pins in
the register port and the bridge, all in the west bay. The tree is built
after detailed placement, from the figures below. Skew and insertion delay
are measured at the register clock pins, midway between the early and late
arrival, as sign-off measures them.

========  ======  ==============  ==============  ===========  ============
clock     corner  insertion, ps   skew, ps        port window  SRAM window
========  ======  ==============  ==============  ===========  ============
clk_core  SS      at most 330     at most 40      48.8 ps      60 ps
clk_core  FF      at most 200     at most 30      48.8 ps      60 ps
clk_reg   SS      at most 200     at most 40      250 ps       none
clk_reg   FF      at most 120     at most 30      250 ps       none
========  ======  ==============  ==============  ===========  ============

The port window is the sign-off bar for registers on port paths: each must
lie within the larger of 5% of its period and 30 ps of the clock's mean
arrival, at every corner. The SRAM window bounds how far an SRAM clock pin
may lie from the mean arrival of the flops.

Cells and wires
^^^^^^^^^^^^^^^

The trees use whole-drive buffers of the flops' Vt (LVT) alone: BUFx4 at the
leaves, BUFx6f, BUFx8 and BUFx12f inside, and BUFx16f at the roots. No
inverter and no fractional drive is used, so the kit update finds nothing to
swap in the trees. The builder's skew bound is 25 ps, which also keeps it from
spending skew on data paths and so keeps the port registers near the mean.
Clock wires are estimated as M5 wires and routed on M4 to M7.

The 45 clock gates (``ICGx1`` behind ``mlse_clock_gate``) are sinks of the
root tree, and the registers behind each gate get their own branch, which
the builder balances against the free branches.

SRAM clock pins
^^^^^^^^^^^^^^^

Left on the root net, the eight SRAMs would get a tree of their own and be
clocked well ahead of the flops that feed and read them. Their clock pins
are therefore taken off the net before the tree is built. Afterwards each is
hung on its own ungated leaf of the ``clk_core`` tree, the one whose driver
stands nearest to the pin. An SRAM clock pin loads 25 fF, as much as about
fifty flop clock pins, so the driver of that leaf becomes a BUFx16f. The
SRAMs then lie 23 to 27 ps after the flops' mean at SS and FF on the
routed layout.

After the tree
^^^^^^^^^^^^^^

Once the tree stands, the constraints are read again, so that the port
budgets count from the tree's mean arrival. Setup and hold are then repaired
at SS and FF together. Hold is padded with BUFx2 alone (10 ps margin), and
the HB delay cells stay barred with the other fractional drives. Hold buffers
that setup repair adds on its own are turned into BUFx2 of the same Vt before
the hold pass. One more hold pass covers the reset pins, whose path to the
first synchronizer stage needs hold in scan shift although the functional
constraints waive it. Detailed placement follows. The same repair runs again
on the global routes.

Measured
^^^^^^^^

On the routed and extracted layout of run ``route_l4_fix`` at L = 4
(``scripts/clock_report.tcl``),
with 880 buffers in the ``clk_core`` tree and 32 in the ``clk_reg`` tree:

========  ======  ==============  ========  ===============  ==========  ==========
clock     corner  insertion, ps   skew, ps  port offset, ps  SRAM, ps    slew, ps
========  ======  ==============  ========  ===============  ==========  ==========
clk_core  SS      267.8           20.5      10.3             +23.0       59.0
clk_core  FF      162.4           14.1      4.3              +27.0
clk_reg   SS      136.6           6.2       3.1
clk_reg   FF      79.3            4.2       2.2
========  ======  ==============  ========  ===============  ==========  ==========

The slew is the worst at a register clock pin at SS. 309 registers lie on
port paths. Every figure is within the plan. On an earlier layout of the same
flow, sign-off read 32.0 ps of skew, 13.9 ps of port offset and 42.0 ps of
clock slew at TT (its limit is 60 ps).

Floorplan and sizing
--------------------

The block is an east-west strip between the radio subsystem to the north and
the application cluster to the south, with pins on its short edges only.
Clocks, resets, the channelizer input, the register port and the scan inputs
are on the west edge, and the decided-bit output and the scan outputs on the
east edge, all on M4. Signals route on M2 to M7, and M8 and M9 carry power.

The eight macros stand against the north edge in data-flow order, upright and
in four back-to-back pairs. In each pair the western macro is R0, with its pin
edge facing west, and the eastern one MY, facing east:

=======  ==========  =========  ===============================================
pair     west (R0)   east (MY)  bays their pins face
=======  ==========  =========  ===============================================
1        FB0         FB1        A (ingress, registers) and B (correlator)
2        FB2         CTX0       B and C (context, derotator, ACS, scheduler)
3        CTX1        SV0        C and D (survivor)
4        SV1         SV2        D and E (traceback, output)
=======  ==========  =========  ===============================================

The two context macros thus face each other across bay C, where the
derotator and the ACS array sit, so the 256-bit context word needs no stage
for transport. Each bay is at least 16 um wide and shares the spare width in
proportion to its units' cell area. Macros keep a 2 um halo, and a band along
the south edge joins the bays.

Utilization is standard-cell area (logic, scan flops at their scan size and
clock gates, without taps, fill or decap) plus macro area, over core area:
52% at the first placement.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 8c7224a, at L = 4. From then on an RTL change
needs a reason from a report, a review or a failing test. The frozen netlist
has 54,386 cells and 11,840 registers at synthesis, which give 8,596 um2 of
standard cells at the floorplan, beside 11,236 um2 of macros
(8 x 16.72 x 84.0 um), so

``core area = (8,596 + 11,236) / 0.52 = 38,139 um2``

At the 3:1 aspect this is a core of 337.93 x 112.86 um and, with a 2.16 um
margin, a die of 342.25 x 117.18 um (die_area_um2 = 40,105). The 84 um macros
and their halos leave a band of about 27 um along the south edge, and the
standard cells fill about 32% of the area that the macros leave, which leaves
the kit update room. This outline is fixed.

The power grid has M1 and M2 rails, M5 and M6 straps, and a mesh of M7
(0.544 um straps at 10.8 um), M8 (2.0 um at 10.8 um) and M9 (2.0 um at
21.6 um) with the block's supply pins on M9. The supply enters at bumps on the
M9 straps, and M9 is thin, so most of the static drop builds up in M9 and M8
close to each bump. These two layers carry no signals, so their straps are as
wide as the kit allows, and M8 has twice as many straps as M9 to take the
current off M9 sooner. Taps stand every 25 um along the rows.

ECO readiness
-------------

The kit update bans every fractional-drive cell and SDFHx1 and SDFLx1 in all
three Vts. The frozen flow keeps the platform's don't-use list of fractional
drives from synthesis through every repair, so the frozen netlist's only
banned cells are its SDFHx1 scan flops. Each scan flop carries one site of
placement padding, so its swap to SDFHx2 fits where it stands. The one-site
spacer FILLERxp5 has no drive and is read as outside the ban. Fill takes the
free sites in the final layout, so the ECO removes fill before the swaps and
fills again after them.

SDFHx1 is 1.350 um wide and SDFHx2 1.404 um, exactly one 0.054 um site more,
so with the site of padding on its right each scan flop can be swapped where
it stands, with its origin unchanged. On the frozen layout (run
``signoff_freeze``) the banned cells are 11,444 SDFHx1 flops and nothing else,
out of 66,081 placed standard cells (fill aside). The 95% rule then leaves at
most 3,304 of those cells free to move, and the swaps themselves use none of
that budget. The budget is for the cells that legalization has to shift
around the buffers that repair adds under the raised wire capacitance, so the
first sign-off keeps setup margin (+47 ps at SS) to keep that repair small.
An own script (``scripts/count_banned.py``) counts the banned cells of every
placed and routed netlist by type.

Frozen reference
----------------

The first sign-off database is the frozen reference of the kit update. It is
what ``make frozen`` builds into ``build/frozen`` from the frozen RTL
(8c7224a) and the frozen stages' scripts at four threads, from synthesis to
GDS, and its final DEF, netlist and GDS must hash to the values in
``runs/frozen.sha256``. Two rebuilds from empty folders gave the same three
files (run ``frozen_reference``). The scripts and inputs of those stages
(``tools/synth.tcl``, ``flow/config.tcl``, ``flow/setup.tcl``, the stage
scripts from ``flow/floorplan.tcl`` to ``flow/final.tcl``, ``flow/scan.tcl``,
``flow/grid.tcl``, ``flow/repair.tcl``, ``flow/stream.py``, the functional
constraints and the RTL) are not edited from now on. The ECO only reads them
and has files and targets of its own, so the content hashes of the frozen
stages stay as they are.

Kit update
----------

The foundry's late update is applied at build time by
``scripts/kit_update.py``, which reads the installed ASAP7 platform and
writes the updated kit into ``build/eco/kit``. The platform itself is never
changed. The updated kit holds every Liberty file that the flow and sign-off
read (AO, INVBUF, OA, SIMPLE and SEQ in LVT, RVT and SLVT, at SS, TT and FF)
with the banned cells removed, the SRAM's Liberty as it is, and scaled copies
of the extraction rules and of the per-layer wire RC for estimates. The
script stops with an error if a file is missing, if its parse of a Liberty
file does not account for every cell group, or if a banned cell is left in a
file that it wrote.

A cell is banned when the drive suffix of its name has a fractional part,
which is an ``x``, digits or none, then ``p`` and digits. This covers
``xp2``, ``xp25`` to ``xp75``, ``x1p5``, ``x2p67``, ``x5p33``, ``x6p67`` and
``x9p33``, and so takes in NAND5xp2, the CKINVDC inverters and the ICG...DC
clock gates. The smallest scan flops, SDFHx1 and SDFLx1, are banned as well.
The rule holds in all three Vts. The kit's list, the count on the frozen
layout and the count after the ECO all come from the same function in
``scripts/count_banned.py``.

FILLERxp5 matches the pattern but is read as outside the ban. It is a spacer
(LEF class CORE SPACER) one site wide, with supply pins only and no Liberty
view, so ``xp5`` names its width and not a drive. The fill needs it to close
gaps of an odd number of sites, because FILLER is two sites wide.

The updated kit bans 213 cells (``build/eco/kit/banned.txt``):

=====  ==  ======  ==  ======  ===  =====
Vt     AO  INVBUF  OA  SIMPLE  SEQ  total
=====  ==  ======  ==  ======  ===  =====
LVT    19  9       19  19      5    71
RVT    19  9       19  19      5    71
SLVT   19  9       19  19      5    71
=====  ==  ======  ==  ======  ===  =====

The five SEQ cells are ICGx2p67DC, ICGx5p33DC, ICGx6p67DC, SDFHx1 and SDFLx1.
Of these 213 cells the frozen layout holds only SDFHx1 in LVT, 11,452 times.

The wire capacitance rises by 10% on M1 to M3 and by 6% on M4 to M7, and the
resistance is unchanged. M8, M9 and Pad keep their values. In the extraction
rules every OVER, UNDER, OVERUNDER and DIAGUNDER table of a wire on layer N
has its coupling and fringe columns multiplied by the factor of N, while
distances and resistance stay as they are. The RESOVER tables hold
resistance alone and are copied unchanged. Each table belongs to the wire on
its own layer, so the capacitance of a wire on N to a layer above or below
is scaled by the factor of N and not by that of the other layer. For
example, the fringe of an M4 wire over M3 rises by 6%, and that of an M3
wire under M4 by 10%.

For estimates, the ``set_layer_rc`` capacitance of M1 to M7 rises by the
same factors. The ``set_wire_rc`` averages rise by 7.5% for signal wires and
7.9% for clock wires, the layer factors weighted by each layer's share of
wire capacitance in the frozen layout. The flow takes the clock wire RC from
M5, so its clock estimates rise by 6%.

``make rc-example`` extracts the routed frozen layout with the installed
and then with the updated rules, and picks the longest signal net of three
kinds. The ratio follows the share of a net's wire on M1 to M3.

=========  ==================  ==========  ==========  ===========  ==========  =====
kind       net                 M1-M3 (um)  M4-M7 (um)  before (fF)  after (fF)  ratio
=========  ==================  ==========  ==========  ===========  ==========  =====
M2 and M3  ``net3376``         76.1        2.5         7.781        8.546       1.098
M4 to M7   ``net1453``         2.2         220.5       33.867       35.912      1.060
mixed      ``_018995_``        40.6        58.1        16.881       18.167      1.076
all        67,874 signal nets  171,678     268,603     67,907       73,056      1.076
=========  ==================  ==========  ==========  ===========  ==========  =====

Kit-update ECO
--------------

The ECO runs on a copy of the frozen final database in ``build/eco`` and
saves a database after each stage (``make eco``). Every stage reads the
updated Liberty, so no banned cell can be chosen, and times both modes at
both corners in one session: each mode keeps its own constraints, and the
four scenes (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``)
are timed and repaired together.

Shift is timed with ``scan_en`` free, so that the scan links behind the 45
clock gates stay timed in any OpenSTA. With ``scan_en`` held at 1, the
conditional fall arc of each gate (``ENA + !ENA*SE``) becomes true, and OpenSTA
in OpenROAD then disables the gate's unconditional CLK to GCLK arc, which is
the only one that carries the rising edge. We counted this on the 1.0 ECO
final layout at the slow corner, in one OpenROAD session per state. With
``scan_en`` at 1, none of the 3287 flops behind the gates received a rising
edge and 7943 of 24896 endpoints lost their setup slack, including all 3287
scan links into those flops. With ``scan_en`` free, every one of them was
timed. The router's own timer times the same 24903 endpoints in both states.
The sign-off command times shift with ``scan_en`` at 1, as ``shift.sdc`` sets
it, and drops that arc condition from its own copies of the Liberty. In the
1.0 release run it gave a clock to all 11848 register clock pins and timed
every scan link, and it found no unconstrained endpoint. (run
``eco_findings``).

==================  ==================================================================
stage               work
==================  ==================================================================
``eco_0_whatif``    the frozen netlist timed with the installed Liberty, extracted with
                    the installed and then with the updated rules
``eco_1_swap``      fill removed, each banned instance swapped to its whole-drive twin
                    of the same Vt with origin and orientation unchanged, and the wires
                    of the nets on its changed pins removed
``eco_2_reroute``   those nets routed again, clock leaf nets first, then extracted with
                    the updated rules and timed (the second what-if)
``eco_3_repair``    rounds of repair until every scene is clean, each routed, extracted
                    and timed again
``eco_final``       fill, the final database, DEF, netlist, abstract, SPEF and the
                    constraints of each mode as read on the layout
==================  ==================================================================

The swap keeps the placed corner of each flop. SDFHx2 is one site wider than
SDFHx1, and the padding site on its right takes the extra width. A mirrored
flop (FN or S) would grow to the left around its own origin, onto its
neighbour, so its placed corner is set back after the swap. SDFHx2 draws CLK,
D, SI and QN differently from SDFHx1 (QN's bar moves 54 nm east, D and SI
lose their M2 stubs), so every net on those pins loses its wires. SE is
drawn alike and keeps them. Nets of other cells with a first-metal shape
inside a new outline are listed from the frozen DEF
(``scripts/eco_padding_nets.py``) and lose their wires too. Signals route on
M2 to M7, so that list is expected to be empty, and it was.

A repair round works on the last extraction. It repairs slew and capacitance
(the trees of the scan controls too, which both modes hold constant), then
setup by sizing and buffering with no cell moved and no logic rebuilt, then
hold with BUFx2 alone to a margin of 10 ps. Legalization then runs with
every unchanged instance locked, so that only new and resized cells can
move. Each net whose pins, cells or places changed loses its wires, the
incremental global route and the detailed router route those nets, and the
layout is extracted and timed again. A round ends the loop when every scene
meets setup, hold by 5 ps and every limit. When the rounds run out first, the
stage prints each scene that misses its bar and fails without saving a
database. With no round allowed on the rerouted layout it failed on
``shift_fast`` hold at 4.1 ps against 5 (run ``eco_findings``).

The ECO is measured against the frozen layout by ``scripts/eco_measure.py``
(``make eco-measure``). Taps and fill are left out of every count, since
they never move or are placed anew. A kept instance is a frozen logic
instance still present at its frozen origin and orientation, resized or not.
Kept instances must be at least 95% of the frozen count and at least 95% of
the ECO's count, so that added buffers count too (moved + removed + 0.95 x
added at most 5% of the frozen count). Every macro must keep its origin and
orientation, and the ECO netlist must hold no banned cell. Pins, pin order
and outline are held by the sign-off command's frozen check in
``signoff/oahu_mlse_eco.toml``, whose corners name the updated Liberty and
extraction rules. The ECO needs no change of RTL or test, so the project has
no ``eco/`` folder of patches.

LE 1M frequency acquisition (release 1.1)
-----------------------------------------

Release 1.1 lets an LE 1M stream acquire its carrier from the packet's
preamble, wherever the stream's loop stands. In 1.0 an LE 1M stream has only
the phase term, which false-locks 125 kHz apart, and between packets the
integral term walks ``f`` on noise (section Lock range). In 1.1 the
channelizer marks the first frame of each LE 1M packet (``in_mark = 1``, see
*Oahu-MLSE interface*, section LE 1M start mark), and an estimator in the
burst datapath measures the preamble's frequency and phase from the raw
correlations of the marked frame and the next. When both frames pass a
preamble check, the second frame's context write-back loads ``f``,
``theta``, the GFSK metrics and ``G`` from the preamble alone, and the
frame's own loop results are dropped. Otherwise both frames update as in
1.0. The ports, the burst schedule and the context word's width do not
change, and release 1.0's RTL stays as it is: 1.1 is a functional ECO (see
section Functional ECO).

Estimator
~~~~~~~~~

The estimator reads the correlator's C13 values of patterns 2 and 5 of every
symbol, ahead of the NCO, so that the stream's ``theta`` and ``f`` play
no part in the estimate. Symbols are numbered ``k`` = 0 to 7 over the two
frames (the marked frame holds 0 to 3). Two reductions are used:

* ``mag(z) = max(|Re z|, |Im z|) + (min(|Re z|, |Im z|) >> 1)``, 13 bits;
* ``red(z) = (sat(Re z >>> 3, -127, 127), sat(Im z >>> 3, -127, 127))``, 8 bits
  a part.

Preamble check. A 0101 preamble makes the magnitudes of patterns 5 (101)
and 2 (010) trade places from one symbol to the next, whatever the carrier
offset, while a run of equal symbols leaves them in place. With
``lean(k) = mag(C5(k)) - mag(C2(k))`` and
``size(k) = mag(C5(k)) + mag(C2(k))``, symbol ``k`` fits polarity A (0101
from symbol 0, so pattern 5 on even symbols) when

| ``lean(k) - lean(k-1) > size(k) >> 4`` for even ``k``
| ``lean(k-1) - lean(k) > size(k) >> 4`` for odd ``k``

and polarity B with the two conditions swapped. Each frame tests its symbols
1, 2 and 3 against the one before, within the frame, so the step from symbol
3 to symbol 4 is not tested. The load needs all six tests of one polarity to
pass, and the two polarities exclude each other. The marked frame's two
results travel to the next frame in the context word, and they choose the
polarity of ``U`` before the second frame's own tests are known, so that its
angle can start early.

Frequency. With ``z(k) = red(C5(k))``, the sum
``S = sum of z(k) * conj(z(k-2))`` over ``k`` = 2 to 6 cancels the 0101
modulation and turns by two symbols of carrier. The marked frame forms the
terms of ``k`` = 2 and 3, each 17 bits a part, and stores their sum (18 bits a
part) with ``z(2)`` and ``z(3)``. The next frame adds the terms of ``k`` = 4,
5 and 6 (19 bits a part). Then ``f = angle(S >>> 3) >>> 1``, which is
unambiguous to 250 kHz.

Phase. With the modulation of the chosen polarity removed, pattern 5 on even
symbols turned by +90 degrees (A) and pattern 2 on odd symbols as it is,
``U = j*red(C5(4)) + red(C2(5)) + j*red(C5(6))`` for A, and
``U = -j*red(C2(4)) + red(C5(5)) - j*red(C2(6))`` for B (10 bits a part). Its
angle is the carrier phase at symbol 5. The next frame's first symbol is
symbol 8, so ``theta = (angle(U) + 3*f - 1024) mod 4096`` for A and
``(angle(U) + 3*f + 1024) mod 4096`` for B, the quarter turn being the phase
that the preamble's own symbols add up to symbol 8.

Angles. Both angles come from 8 vectoring steps of a CORDIC in units of
1/65536 of a turn, with ``x`` and ``y`` 17-bit two's complement and the angle
16 bits modulo 65536. A vector with ``x < 0`` is first negated and given
32768. Then each step ``i`` (0 to 7) adds ``T(i)`` and moves ``x`` by
``+(y >>> i)`` and ``y`` by ``-(x >>> i)`` when ``y >= 0``, and does the
opposite when ``y < 0``, with ``T(i) = round(atan(2^-i) * 65536 / 2pi)``
(8192, 4836, 2555, 1297, 651, 326, 163, 81). The result is ``(a + 8) >> 4``
taken as a 12-bit two's complement angle in NCO units, and ``f`` is then in
-1024 to 1023. Eight steps leave at most 0.45 degrees, which costs
``f`` less than 0.2 kHz against twelve.

Load. The trellis starts again from the preamble's end: the two states with
``phi = 0`` and ``y`` equal to the last preamble symbol (states 2 and 3 for A,
0 and 1 for B) get metric 0 and the other fourteen 384, so the first
access-address symbol is free. ``G`` is loaded with 127, because with
``phi = 0`` after symbol 7 the even half leads at every frame end. The code
metrics are not used in LE 1M.

=========  =====  ===================================================================
bits       width  LE 1M use of the context word in release 1.1
=========  =====  ===================================================================
151:144    8      ``Re z(2)``, after a marked frame
159:152    8      ``Im z(2)``
167:160    8      ``Re z(3)``
175:168    8      ``Im z(3)``
193:176    18     ``Re`` of the marked frame's frequency terms
211:194    18     ``Im`` of the marked frame's frequency terms
212        1      the marked frame fits polarity A
213        1      the marked frame fits polarity B
215:214    2      zero
253        1      pending: this LE 1M frame was marked, so the next one may load
=========  =====  ===================================================================

A frame is the second preamble frame when its stream's word has the pending
bit and the frame itself is LE 1M and not marked 1 (marks 2 and 3 count as
no mark in LE 1M, as in 1.0). A marked frame always starts a new estimate.
Every burst writes the pending bit, 1 only for a marked LE 1M frame, so a
coded frame clears it. A stream without its valid flag (after an enable or a
core reset, and at a change between LE 1M and a coded mode) ignores the
pending bit that the SRAM still holds, like the rest of the word. In a coded
frame the code field is the code metrics, as in 1.0.

Integral term
~~~~~~~~~~~~~

In 1.1 the integral term is gated by the growth of the leading half, at a
lower threshold than the frequency term's:

| ``f' = sat(f + (g >= 144 ? e >>> ki_shift : 0) + t, -2048, 2047)``

Because ``t`` is 0 whenever ``g < 160``, this is ``f'`` of 1.0 when
``g >= 144`` and ``f`` otherwise. A burst on noise grows its leading half by
about 4 x 32 = 128 (at most 149 in the model at noise 12), and a locked
signal by 128 plus four times ``Re Z >>> bm_shift``. A threshold of 160, the
frequency term's, was tried first: it left a packet at amplitude 16 below
the gate, with no frequency tracking at all (run ``preamble_study``, table
Weak and noisy LE 1M packets).

The gate keeps frames of noise from moving ``f``. In 1.0,
``e >>> ki_shift`` rounds toward minus infinity, so noise walks ``f`` down by
about 10 to 45 kHz a millisecond until it saturates at -500 kHz. A frame of a
packet grows its leading half well past 144, so the integral term still
tracks there. The gate applies in every mode.

Error budget
~~~~~~~~~~~~

The figures of this section come from ``model/preamble_study.py`` (run
``preamble_study``, in ``runs/``): the estimate against the truth at the load
over 40 seeded packets at each offset from -150 to +150 kHz, and the errors
that the decoder tolerates when ``f`` or ``theta`` is loaded off the truth.

The estimate is unbiased to within 0.5 kHz and 0.5 degrees at every offset.
Over all 520 packets, half of them with each preamble polarity, its error
was 1.7 kHz rms (worst 5.8 kHz) in ``f`` and 3.0 degrees rms (worst 10.9
degrees) in ``theta``. The decoder tolerates much more. With ``f`` loaded 20
kHz off the truth, none of 120 packets at -150, 0 and +150 kHz failed, and at
30 kHz 8 and 9 did. With ``theta`` 30 degrees off none failed, and at 45
degrees 8 and 14 did. The margins are about three times the worst estimate in
both.

=====================  ==========  ==================  =================
quantity               rms error   worst of 520 runs   tolerated (0/120)
=====================  ==========  ==================  =================
``f``                  1.7 kHz     5.8 kHz             20 kHz
``theta``              3.0 deg     10.9 deg            30 deg
=====================  ==========  ==================  =================

Weak and noisy packets were run as well (40 each, marked, fresh stream).
At amplitude 16 and noise 3, with or without 50 kHz of drift, at most 1 of
40 failed at -150, 0 and +150 kHz. At amplitude 64 the preamble check starts
to miss preambles at noise 15 (one of 40 at -150 kHz) and noise 18 (4 of 40
missed, 6 of 40 packets failed at -150 kHz and 2 at +150 kHz). A missed
preamble leaves the packet to the 1.0 loop, which fails every run at 150
kHz.

Rejected alternatives
~~~~~~~~~~~~~~~~~~~~~

Each alternative was run in the model over 40 seeded packets per offset
from a fresh stream (run ``preamble_study``).

* Loading ``f`` alone at the second frame's write-back, as first planned,
  leaves the trellis on metrics built with the old rotation. It failed 1 to
  13 of 40 runs at every offset from 50 to 150 kHz of either sign.
* The S = 8 frequency term applied on both preamble frames, without an
  estimator, failed 19 to 40 of 40 runs from 50 kHz of either sign.
* A preamble check on magnitudes alone (each symbol's pattern against the
  pattern with its middle symbol flipped) rejected 10 and 11 of 200
  preambles at -150 and +150 kHz, because a 54-degree turn a symbol makes the
  two patterns look alike. The alternation check of patterns 5 and 2 rejected
  none.
* Rounding ``e >>> ki_shift`` to nearest instead of gating it walked ``f`` on
  10 ms of noise to between +124 and +236 kHz in 12 runs, where 1.0 walked it
  to between -146 and -89 kHz. The gate at 144 kept it at 0 at noise 6 and
  within -29 to +19 kHz at noise 12.
* The gate at 160, the frequency term's threshold, failed 8 to 16 of 40
  marked packets at amplitude 16 and noise 3, and 40 of 40 with 50 kHz of
  drift, where the gate at 144 failed at most one.

Lock range of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The runs of ``model/lock_range.py`` (runs ``lock_range_1_0`` and
``lock_range_1_1``) take 40 seeded packets per offset and lead-in, with a
random initial phase per packet and, in LE 1M, the 0101 preamble on even
seeds and 1010 on odd ones: a fresh stream; 10 ms (2,500 frames) of
noise; 80 ms of noise, a gap in which 1.0 saturates ``f``; and an earlier
packet of the same mode 150 kHz off on the other side of 0, followed by 38
frames of noise. Lead-in noise is in LE 1M for LE 1M and in S = 8 for the
coded modes. Each entry is the range in which every run decoded, from a
ladder with steps of 5 kHz to 50 kHz, 25 kHz to 200 kHz, then 10 and 25 kHz.

=====  ==============  ==================  ==================
mode   lead-in         release 1.0, kHz    release 1.1, kHz
=====  ==============  ==================  ==================
LE 1M  fresh stream    -10 to +15          -240 to +240
LE 1M  10 ms of noise  none (39/40 at 0)   -240 to +240
LE 1M  80 ms gap       none (40/40 at 0)   -240 to +240
LE 1M  earlier packet  none (17/40 at 0)   -240 to +240
S = 8  fresh stream    -240 to +300        -240 to +300
S = 8  10 ms of noise  -300 to +75         -250 to +230
S = 8  80 ms gap       none (15/40 at 0)   -240 to +220
S = 8  earlier packet  -75 to +45          -100 to +75
S = 2  fresh stream    -230 to +220        -230 to +220
S = 2  10 ms of noise  -300 to +50         -240 to +210
S = 2  80 ms gap       none (21/40 at 0)   -200 to +210
S = 2  earlier packet  -100 to +50         -75 to +50
=====  ==============  ==================  ==================

LE 1M now decodes every run from -240 to +240 kHz whatever the lead-in, and
the coded modes keep their fresh-stream range after noise, where 1.0 lost
it. Two entries fall short of 1.0. After 10 ms of noise, 1.0's walked ``f``
stood at -204 to -69 kHz and helped S = 8 and S = 2 down to -300 kHz, where
1.1 reaches -250 and -240 kHz, well outside BLE's 150 kHz. After an earlier
packet at +150 kHz, S = 2 at -100 kHz failed 1 of 40 runs in 1.1 and none in
1.0, and both releases fail now and then from 75 kHz in that lead-in (2 to 5
of 40), because the coded modes have no preamble estimate and must pull
``f`` across up to 300 kHz. That miss is listed in the README.

The same runs at the weak amplitudes (run ``lock_range_weak_1_1``,
``model/lock_range.py --amplitude``), at noise 3 and with a fifth lead-in in
which the same device sends again (an earlier packet at the offset under
test, then 38 frames of noise), show what the coded modes lack. From -150 to
+150 kHz in steps of 25 kHz, LE 1M failed at most 1 of 40 runs anywhere, and
every mode decoded every run at 0 kHz from a fresh stream. The coded modes'
worst counts of 40 are:

=====  =========  ============  ===========  =========  ==============  ===========
mode   amplitude  fresh stream  10 ms noise  80 ms gap  earlier packet  same device
=====  =========  ============  ===========  =========  ==============  ===========
S = 8  64         0             0            0          2               0
S = 8  24         6             7            7          33              0
S = 8  16         40            40           40         40              40
S = 2  64         0             0            0          5               0
S = 2  24         8             9            9          38              1
S = 2  16         40            40           40         40              40
=====  =========  ============  ===========  =========  ==============  ===========

At amplitude 16 a locked S = 8 frame grows by a median of 155 to 158 in the
leading half, below the frequency term's gate of 160, so the term acts in
only 5% to 12% of the frames and ``f`` stays where the lead-in left it. From
a fresh stream S = 8 then fails 34 to 40 of 40 from -50 to -150 kHz, and S =
2 fails 35 to 40 of 40 from 50 kHz of either sign after every lead-in but
the same device. At amplitude 24 the coded modes fail up to 9 of 40 after a
fresh start or noise and 30 to 38 of 40 at 150 kHz after an earlier packet
at the other end. These are the coded modes' main weakness in release 1.1.

Drift was run from a fresh stream in every mode (run ``drift_1_1``,
``model/lock_range.py --drift``): 40 seeded packets at each start offset from
-150 to +150 kHz in steps of 50 kHz, each drifting by 50 kHz either way,
once at 400 Hz/us until it has moved 50 kHz and once evenly over the packet.
In release 1.1 none of the 3,360 runs failed, in any mode. In release 1.0
(run ``drift_1_0``) the coded modes also decoded every run, and LE 1M
failed 39 or 40 of 40 at every start but 0 kHz, as its lock range predicts.
The drift runs do not combine drift with a lead-in.

Coded-mode frequency acquisition (release 1.2)
----------------------------------------------

Release 1.2 lets a coded stream acquire its carrier from the packet's own
preamble. In 1.1 the coded modes acquire only through the phase loop. Its
gates and gains are in absolute metric points, so a weak packet pulls ``f``
in slowly or not at all, and a stream keeps the ``f`` of the last packet it
heard, which can lie 300 kHz from the next one (section Lock range of
release 1.1). In 1.2 an estimator in the burst datapath follows every S = 8
frame that a coded stream receives between packets. It works on the raw
correlations ahead of the NCO, so its result is an absolute ``f``, and on
normalized products and angles, so it does not depend on the amplitude. Its
running sums live in the context word's code field. At the start-of-block
mark (mark 1, on the first frame of FEC block 1) a check decides whether the
frames before the mark held the preamble. If they did, the marked frame's
context write-back loads ``f`` and ``theta`` for the next frame, seeds the
GFSK metrics and ``G``, and clears the marked frame's staged code bit.
Otherwise the packet runs as in 1.1. Between packets ``f`` is held by the
integral gate of 1.1. The ports, the marks, the burst schedule and the
context word's width do not change, and LE 1M runs as in 1.1.

Packets and the code field
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimator keeps 72 bits a stream from one burst to the next, and the
context word has two bits free (255 and 254). The code field (bits 215:144)
can hold them between packets, because a start-of-block mark restarts the
code trellis and discards what it held. In 1.1 the code trellis still runs
between blocks, though, and once 64 code steps have passed since its last
restart its periodic tracebacks emit bits there (6 beats over 300 S = 8
noise frames in the model, test ``test_no_code_steps_between_packets``).
Release 1.2 therefore stops the code trellis between packets, and the two
free bits say where a coded stream stands:

=====  ===============  ======================================================
state  meaning          entered
=====  ===============  ======================================================
0      between packets  at a sequence start, with an empty run, and at an
                        end-of-block mark in state 0 or 2, with bits 215:144
                        written as zero
1      FEC block 1      at a start-of-block mark, in any state
2      FEC block 2      at an end-of-block mark in state 1
=====  ===============  ======================================================

In state 0 a coded frame runs the GFSK steps and the phase loop as in 1.1
but no code step. Nothing is staged, no decision is merged into the
survivor store and no periodic traceback is due, and the code field and
the staged bit's field belong to the estimator. A change between S = 8 and
S = 2 in state 0 neither flushes nor restarts the code, because there are no
code steps to flush and a restart would write the restart metrics over the
estimator's sums. The S = 2 frame clears the run as below. The write-back
of an end-of-block mark in state 0 or 2 writes bits 215:144 as zero, which
is an empty run. The first frame of a sequence starts from an empty run and
adds its own terms. An end-of-block
mark in state 0 still sends its one beat with ``out_count = 0``,
``out_last`` and ``out_start``. The start flag is always set in state 0,
because every way into the state ends with a code restart or a sequence
start and the state sends no other beat. In states 1 and 2 the code trellis
runs as in 1.0, so FEC block 2 follows FEC block 1 without a mark, and a
change between S = 8 and S = 2 at the block boundary flushes and restarts
the code as before.

Note that a coded block without a start-of-block mark, after a sequence
start or after a packet, is not decoded in 1.2. It sends nothing until its
end-of-block mark, whose flush is then empty. The mark contract puts mark 1
on the first frame of every FEC block 1, so no packet is affected, but the
runs of *Oahu-MLSE verification plan* contain such blocks. Run through the
1.2 model (``mlse_model.py --release 1.2`` on each folder of
``eco/le1m/cases``), nine of the twelve 1.1 cases give the same beats. In
``coded_s2_packet`` and ``core_reset`` only beats outside any block differ,
and in ``mode_change`` every stream's final unmarked two-bit S = 8 block
flushes empty where 1.1 sends its two bits. The 1.2 cases in
``eco/coded/cases`` hold these outputs (*Oahu-MLSE verification plan*,
section Release 1.2).

The estimator relies on two points of the mark contract that 1.0 and 1.1 do
not need. The eight frames before mark 1 must be tagged S = 8 and reach the
block timed and aligned to the frame grid as the packet's later frames are,
so the channelizer must settle its symbol timing and framing before the
last eight preamble frames. A preamble that arrives late against the grid
or under another mode tag clears the run, and the packet then runs as in
1.1; how late it may be was not measured in the model. And both FEC blocks
of a packet must end with an end-of-block mark, also when the channelizer
abandons the packet after FEC block 1. Otherwise the stream
stays in state 1 or 2, runs the code trellis between packets, and the next
packet's mark finds no run and loads nothing. Both points are stated in
*Oahu-MLSE interface*, section Coded start mark.

Estimator
~~~~~~~~~

The coded preamble is ten repeats of 00111100, so its frames alternate 0011
and 1100, and the last one before the mark is 1100. Between frames of the
other kind, a frame's symbols have these patterns and base phases, the base
phases counted in quarter turns against the next frame's first symbol:

=====  ============  ===========
frame  patterns      base phases
=====  ============  ===========
0011   0, 1, 3, 7    2, 1, 0, 3
1100   7, 6, 4, 0    2, 3, 0, 1
=====  ============  ===========

Frame test. With ``a(m)`` and ``b(m)`` the magnitudes (``mag``, as in the
1.1 estimator) of symbol ``m``'s 0011 and 1100 patterns,
``lean = sum(a(m) - b(m))`` and ``size = sum(a(m) + b(m))`` over the four
symbols, the frame fits 0011 when ``lean > size >> 4`` and 1100 when
``-lean > size >> 4``.

Run. The estimator expects the kind opposite to the last frame's kind
``T``. A frame that fits the expected kind sets ``T`` to it, counts
``run = min(run + 1, 7)``, adds its terms and clears the miss flag ``N``. A
frame that fits neither kind is a miss. With ``N`` clear it is taken as the
expected kind in the same way, but sets ``N``. A second miss in a row (``N``
set) clears the run, the sums, ``U`` and ``N``, and sets ``T`` to the
expected kind. A frame that fits the other kind restarts the run at 1 with
that kind, adds no terms of its own, and clears the sums, ``U`` and ``N``. An S = 2 frame clears the
run, the sums, ``U``, ``T`` and ``N``. Weak preamble frames miss the frame
test far more often than they fit the wrong kind, so a single miss does not
end the run, and the second miss keeps noise from passing the check as
often (see Weak signals below).

Terms. ``z(m) = red(C13)`` of the expected kind's pattern of symbol ``m``,
with ``red`` of the 1.1 estimator, and ``B(m)`` is its base phase.
``nrm_n(v) = (v << 7) >>> (b + 7 - n)`` on each part, with ``b`` the bit
length of the larger of ``|Re v|`` and ``|Im v|``, so zero stays zero. Each sum starts
from zero on the first frame of a run and otherwise leaks by a quarter.

* Coarse: ``c1 = nrm_5(z(2) * conj(z(0)))`` and
  ``c2 = nrm_5(z(3) * conj(z(1)))``. Two symbols of 0011 or 1100 turn the
  modulation by half a turn, so ``-c1`` and ``-c2`` turn by two symbols of
  carrier. ``S2' = S2 - (S2 >>> 2) - c1 - c2`` and
  ``M' = M - (M >> 2) + mag(c1) + mag(c2)``.
* Phasor: ``U' = nrm_7(j^-B(1) * z(1) + j^-B(2) * z(2))``, the carrier at
  symbol 1.5 of the frame against the next frame's base phase.
* Fine: ``S4' = S4 - (S4 >>> 2) - nrm_7(U' * conj(U))``, with ``U`` the
  previous frame's phasor. One frame is four symbols of carrier plus the
  half turn between the two frames' base phases. After a restart ``U`` is
  zero, and so is the term.

Check. A start-of-block mark on an S = 8 frame in state 0 loads when
``run = 7``, ``T`` is 1100, ``M >= 64`` and ``mag(S2) >= M - (M >> 2)``.
The last is a coherence test: the coarse terms of the recent frames must
point the same way, which noise frames that happen to pass the frame test
rarely do. The minimum on ``M`` rejects a run of frames without signal
(input samples of zero), which the run rule above would otherwise take as
a preamble with ``S2 = S4 = 0``, whose angle loads ``f`` with +68.8 kHz. A
nonzero coarse term adds 16 to 47 to ``M``, so 64 needs at least two of
them.

Load. With ``angle`` the 8-step CORDIC of the 1.1 estimator,
``f4 = angle(S4 << 4) >>> 2`` lies in -512 to 511, 125 kHz either way.
``S2`` turns by ``2f``, so a half plane tells ``f4`` from its alias 250 kHz
away:

* for ``f4 >= 0``, ``f = f4`` when ``Re S2 + Im S2 >= 0``, else ``f4 - 1024``;
* for ``f4 < 0``, ``f = f4`` when ``Re S2 - Im S2 >= 0``, else ``f4 + 1024``.

``f`` thus covers 250 kHz either way, and

``theta = (angle(U << 1) + ((13*f + 1) >>> 1) + 2048) mod 4096``

because ``U`` stands 6.5 symbols before the next frame's first symbol. The
marked frame carries the first code bit, which equals bit 0 of the access
address, as 1100 for 1 and 0011 for 0, and the load does not tell the two
apart. Across a 0011 frame the base phase turns by half a turn, which the
2048 above holds, and across a 1100 frame it does not turn. The GFSK
metrics are therefore seeded with 0 in the states ``s`` with ``s >> 1``
equal to 1 or 4 and with 384 in the other twelve, and ``G`` with 127, as in
the 1.1 load. These are states 2 and 3 (``phi = 0`` after a last symbol of
1, which ends 0011) and states 8 and 9 (``phi = 2`` after a last symbol of
0, which ends 1100), each with either value of the next symbol. The
advertising address 0x8E89BED6 marks with 0011 and the test address
0x71764129 with 1100, and an address of a connection or of periodic
advertising can have either. The staged code bit is set to 0, because the
marked frame's burst derived it with the old ``f`` and ``theta``. The code
trellis restarts at the mark as in 1.0.

=========  =====  ===========================================================
bits       width  use of the context word by coded frames in release 1.2
=========  =====  ===========================================================
215:144    72     estimator field in state 0, all zero in the write-back that
                  enters state 0, code metrics in states 1 and 2
153:144    10     ``Re S2``, two's complement, in state 0
163:154    10     ``Im S2``
172:164    9      ``M``
183:173    11     ``Re S4``, two's complement
194:184    11     ``Im S4``
202:195    8      ``Re U``, two's complement
210:203    8      ``Im U``
213:211    3      ``run``
214        1      ``T``, 1 for 1100
215        1      miss flag ``N``
244:240    5      zero in state 0 (no staged bit)
255:254    2      state, written by every coded burst
=========  =====  ===========================================================

A part of ``c1`` or ``c2`` lies in -32 to 31, so ``|S2|`` stays below
4 x 64. ``mag(c1)`` is at most 48, so ``M`` stays below 4 x 96, and a part
of the fine term lies in -128 to 127, so ``|S4|`` stays within 4 x 128. In
states 1 and 2 the field holds the code metrics. A stream without its valid
flag ignores the word as in 1.0, and so starts in state 0 with no run.

Burst work
~~~~~~~~~~

Between packets an S = 8 burst adds, in the estimator: eight magnitudes and
the two sums of the frame test, four reductions, three complex products of
8-bit parts (``c1``, ``c2`` and the fine term, as many as the 1.1
estimator's second frame), four normalizations (two to 5 bits, two to 7),
each a leading-one detector and a shifter, the phasor's two additions a
part, five leaky accumulators (``S2`` 2 x 10 bits, ``M`` 9, ``S4`` 2 x 11),
the run counter and the miss flag. ``T`` comes with the context in c1, so
each ``z(m)`` is picked as the correlator delivers it. The last input,
pattern 7 of symbol 3, arrives in c17, one cycle after the last input of
the 1.1 preamble check. A marked frame adds two angles, which the 1.1
estimator's two CORDICs can take side by side from the context read (``S4
<< 4`` on 17 bits, ``U << 1`` on 11 bits, eight steps), a half-plane test,
``13*f`` (two additions) and two more additions, all well before the
write-back in c23. The marked frame's own correlations are not used, and no
burst grows. The context store's write word gains the state bits, and in
state 0 the estimator's field in place of the code metrics. How much of the
1.1 estimator's multipliers and CORDICs the RTL shares is left to its plan.

Cell budget. The 1.2 ECO is measured against the 1.1 database: at least 95%
of its 71,019 logic cells must stay at their origin and orientation, as a
share of the 1.1 count and of the 1.2 count. With few cells moved or
removed, that allows about 3,600 added cells. The 1.1 ECO's repair added
566 cells to its estimator and edits, so the 1.2 estimator gets 2,300 cells
at its first synthesis alone and the edits to existing units 300, which
leaves about 1,000 for repair and hold buffers.

The third RTL version meets the estimator's budget with 2,130 cells (run
``coded_rtl_third``). It borrows the 1.1 estimator's sample register,
magnitude and both CORDICs in coded bursts, which do no LE 1M estimation,
so those CORDICs turn in c9 of a coded burst and the 1.1 estimator gains a
small edit. Its edits come to about 140 cells at synthesis, and 336 in the
netlist edit, which builds some changed terms again from registers
(section Functional ECO of release 1.2).

Error budget
~~~~~~~~~~~~

The figures of this and the next sections come from
``model/coded_study.py`` on four processes, recorded in *Coded preamble
estimator study, release 1.2*. Runs ``coded_study`` and
``coded_study_variants`` measured the estimator as first written, in which
a miss cleared the run, the check had no minimum ``M`` and states 0 to 3
were seeded. Runs ``coded_study_2`` (``cd model && python3 coded_study.py
budget low limit follow leak false quick``) and ``coded_study_2_test``
(``python3 coded_study.py --address test budget seeds quick``) measured the
estimator of this section, with the access address 0x8E89BED6 and
0x71764129. The estimate is taken at the load against the truth, over 40
seeded S = 8 packets from a fresh stream at each offset from -200 to +200
kHz in steps of 25 kHz, at amplitude 64 and noise 5 and at amplitudes 24
and 16 and noise 3. The truth for ``theta`` is the phase that the seeded
states want, that of the next frame's first pattern less half a turn after
a marked frame of 1100. With either address every one of the 2,040 packets
loaded and decoded.

=========  =====  ==========  =========  ===========  ===========  =============
address    noise  amplitude   ``f`` rms  ``f`` worst  theta rms    theta worst
=========  =====  ==========  =========  ===========  ===========  =============
8E89BED6   5      64          0.55 kHz   1.7 kHz      2.9 deg      9.9 deg
8E89BED6   3      24          0.75 kHz   3.1 kHz      4.7 deg      14.0 deg
8E89BED6   3      16          1.09 kHz   4.4 kHz      7.1 deg      20.0 deg
71764129   5      64          0.55 kHz   1.7 kHz      2.9 deg      10.0 deg
71764129   3      24          0.75 kHz   3.1 kHz      4.7 deg      13.6 deg
71764129   3      16          1.09 kHz   4.4 kHz      7.0 deg      20.4 deg
=========  =====  ==========  =========  ===========  ===========  =============

With the first seeds (states 0 to 3, ``phi = 0`` whatever the marked
frame), every load after a marked frame of 1100 left ``theta`` half a turn
from what the seeded states want, 174.5 degrees rms at amplitude 16 (run
``coded_study_2_test``). The trellis recovers from it, so no run showed it.
None of the 2,040 packets failed, and at amplitude 16 with noise 8 and 11
the first seeds failed 65 and 281 of 400 packets against 65 and 280 with
the present ones. The seeds are corrected all the same, because the wrong
ones give the head start to the wrong phase.

The mean error stays within 1.1 kHz and 4.0 degrees at every offset and
amplitude with either address. For 0x8E89BED6 run ``coded_study_2`` gave
the figures of run ``coded_study`` again to the last digit. At amplitude 64
a packet decodes with much larger errors: with ``f`` loaded 30 kHz or
``theta`` 60 degrees off the truth, none of 120 packets at -150, 0 and +150
kHz failed in either mode. Weak packets are far less tolerant, because
their frames stay below the frequency term's gate and ``f`` hardly moves
after the load. At amplitude 16, ``f`` loaded 10 kHz off failed 0 to 6 of
120 and 15 kHz off 41 to 60, and ``theta`` 45 degrees off failed none and
60 degrees off 9 to 14 (run ``coded_study``, not repeated). The worst
estimate at amplitude 16 and noise 3 is thus about half of what the packet
tolerates, in ``f`` and in ``theta``.

Drift costs more than noise. With the carrier drifting by 50 kHz at 400
Hz/us from the packet's first symbol, ``f`` at the load lagged the truth by
7.7 to 8.3 kHz rms (worst 11.2 kHz) and ``theta`` by 15.4 to 17.7 degrees
rms (worst 32.9), because the sums average over the last few frames while
the carrier moves by 1.6 kHz a frame (run ``coded_study_2``).

False loads
~~~~~~~~~~~

On noise-only S = 8 streams (16 streams of 50,000 frames at noise 3 and 16
at noise 5) the check was evaluated at every frame as if the frame carried
the mark. It passed at 25 and 16 of 800,000 frames (run ``coded_study_2``).
A false pass matters only where a mark comes without a preamble ahead of
it. Marked FEC blocks 1 and 2 without a preamble, 200 seeded runs at each
of -150, 0 and +150 kHz and at amplitudes 64 and 16, loaded none after 40
noise frames. After 24 random S = 8 code frames, which alternate like a
preamble now and then, each set of 200 loaded once, from frames on the
packet's own carrier. In every set 1.2 failed no more runs than 1.1.
Without a preamble the packet runs as in 1.1, so a weak packet at -150 kHz
still fails (197 of 200 in both releases).

Weak signals
~~~~~~~~~~~~

The run rule was chosen at amplitude 16 with more noise than the target's
ladder uses. ``Es/N0`` is the symbol energy over the noise density,
``2 A^2 / sigma^2`` for amplitude ``A`` and noise ``sigma`` with four
samples a symbol, so noise 3 is 17.6 dB. Run ``coded_study_2`` sent 40
seeded S = 8 packets at each of -150, -100, 0, +100 and +150 kHz, from a
fresh stream and after an earlier packet at the other end, 400 a noise, and
counted loads and failing runs:

=====  ======  =======  =============  ===============  =============
noise  Es/N0   1.1      a miss clears  misses all kept  1.2 (one kept)
=====  ======  =======  =============  ===============  =============
3      17.6    177      400 / 0        400 / 0          400 / 0
5      13.1    185      396 / 2        400 / 0          400 / 0
8      9.0     320      306 / 119      400 / 58         396 / 59
11     6.3     380      142 / 339      380 / 271        352 / 276
16     3.0     400      14 / 400       146 / 400        94 / 400
=====  ======  =======  =============  ===============  =============

The 1.2 columns give loads and failures. With the first rule a single
preamble frame that fits neither kind ends the run, and from 9 dB down few
packets load. Keeping the run over any number of misses loads nearly all
of them but lets noise pass the check at 89 and 40 of 800,000 frames (noise
3 and 5). The rule above keeps the run over one miss, fails as often as
the rule that keeps it over any number (59 and 276 against 58 and 271), and
passes on noise at 25 and 16. At 9 dB the load's error grew to 2.5 kHz rms
(8.3 kHz at worst) in ``f`` and 17 degrees rms in ``theta``, and at 6.3 dB to
3.8 kHz and 25 degrees.

No release decodes better than the demodulator does with the right
carrier. From a fresh stream at 0 kHz, where 1.1 needs no acquisition, 40
seeded packets a point failed:

=====  ======  =========  =========  =========  =========
noise  Es/N0   S = 8 1.1  S = 2 1.1  S = 8 1.2  S = 2 1.2
=====  ======  =========  =========  =========  =========
3      17.6    0          0          0          0
5      13.1    0          0          0          0
6      11.5    0          1          0          0
7      10.2    3          1          2          1
8      9.0     3          3          3          2
9      8.0     15         9          15         5
10     7.1     17         14         18         15
11     6.3     28         20         26         21
12     5.5     38         33         35         34
13     4.8     37         33         39         34
14     4.2     39         40         40         39
16     3.0     40         40         40         40
=====  ======  =========  =========  =========  =========

Release 1.1 thus starts failing at 0 kHz at noise 7 (10.2 dB) in S = 8 and
at noise 6 (11.5 dB) in S = 2, and 1.2 fails about as often there. 1.2
gains nothing over 1.1 at 0 kHz from a fresh stream at any noise, nor at 3
dB, where both fail every packet. At 6.3 dB it fails 23 to 32 of 40 at each
offset, against 28 for 1.1 at 0 kHz and 37 to 40 for 1.1 elsewhere, so it
brings the other offsets down to 1.1's own figure at 0 kHz and no further.
At 9 dB 1.2 failed 3 to 10 of 40 per offset and lead-in, where 1.1 failed 3
at 0 kHz from a fresh stream and 26 to 39 at every other point. At
amplitude 16 with noise 3, 1.1 also decodes every packet at +150 kHz from a
fresh stream, through the false lock described under Drift below.

Rejected alternatives
~~~~~~~~~~~~~~~~~~~~~

Each was run in the model over the same seeds.

* Returning ``f`` toward 0 on noise, ``f' = f - (f >>> k)`` in every burst
  below the integral gate, on top of release 1.1. With the same device heard
  again after 38 noise frames at amplitude 24, 1.1 failed none of 40 at any
  offset from -150 to +150 kHz (steps of 50 kHz). The decay failed up to 13
  of 40 at S = 8 and 12 at S = 2 for ``k = 3``, up to 13 and 13 for
  ``k = 4``, and up to 8 and 15 for ``k = 5``. After 325 noise frames 1.1
  still failed none of 20 and the decay with ``k = 3`` up to 6. An S = 8
  packet at amplitude 16 and +150 kHz heard again failed 3, 2 and 0 of 40
  with ``k`` = 3, 4 and 5, where 1.1 failed none. At amplitude 64 neither
  1.1 nor ``k = 3`` failed. The weakness the decay was meant to cure is in
  the amplitude: 1.1's S = 8 packets at amplitude 16 from a fresh stream
  failed 39 and 36 of 40 at -50 and +50 kHz with noise 3, and 39 and 35
  with noise 1.
* ``f`` from the coarse sum alone (``angle(S2 << 6) >>> 1``), the first
  design. Lag-2 products of different patterns leave mean errors of up to
  3.9 kHz, and the error was 3.7 kHz rms and 15.4 kHz at worst at amplitude
  16, beyond what a weak packet tolerates.
* The phasor over all four symbols. Its magnitude falls with the offset and
  vanishes at 250 kHz, and its worst ``theta`` error at amplitude 16 was
  52.1 degrees, against 20.0 with symbols 1 and 2.
* A frame test margin of ``size >> 3``. Preamble frames at amplitude 16
  miss it now and then, which with the first run rule restarted the run:
  18 to 21 of 200 packets did not load and 6 to 21 failed, where
  ``size >> 4`` loaded and decoded all.
* A leak of an eighth instead of a quarter lags drift more, 11.4 to 12.0
  kHz rms in ``f`` and 24 to 26 degrees in ``theta``.
* A leak of a half on ``S4`` alone (``S2`` and ``M`` keep a quarter). ``f``
  comes from ``S4``, so this has the error of a leak of a half on every
  sum, 2.08 kHz rms and 8.5 kHz at worst at amplitude 16 and noise 3, near
  the 10 kHz that a weak packet tolerates. It cuts the drift lag from 7.7 to
  8.3 kHz rms to 4.9 to 5.5 kHz, and the weak drifting packets below from
  363 to 191 failures of 800. In more noise it costs more than it gains. At
  9.0 dB the error grew from 2.5 to 5.0 kHz rms (14.8 kHz at worst) and the
  failures from 59 to 81 of 400, and at 6.3 dB the failures grew from 276
  to 295 (run ``coded_study_2_leak``, set up as under Weak signals). Drift
  is not part of the target, so the leak stays a quarter.
* The phase-tracked average of ``U`` for ``theta``,
  ``A' = nrm_7(U' - ((A - (A >>> 1)) * nrm_7(S4)) >>> 7)``. It cut the
  ``theta`` error at 9 dB from 17.2 to 14.7 degrees rms and the failures
  there from 59 to 45 of 400, but failed 284 against 276 at 6.3 dB. ``A``
  needs 16 bits more than the field has, and the gain does not justify
  another context bit range.
* Keeping the marked frame's own code bit instead of clearing it made no
  difference in these runs (no failure in 800 packets either way). The bit
  is cleared because it was decided on the old carrier.

Lock range of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The lock-range runs ``lock_range_weak_1_2`` (``lock_range.py --release
1.2 --modes s8 s2 le1m --leads fresh noise gap packet again --offsets 0 25
50 75 100 125 150 --baseline``, once for each amplitude, four processes)
take 40 seeded packets per point, each at a random phase, at offsets from
-150 to +150 kHz in steps of 25 kHz, at amplitude 64 with noise 5 (LE 1M
noise 6) and at amplitudes 24 and 16 with noise 3, after five lead-ins: a
fresh stream; 10 ms (2,500 frames) of noise; an 80 ms gap (20,000
frames); an earlier packet of the same mode at 150 kHz of the other sign
(-150 kHz for 0) and 38 noise frames; and the same device again (an
earlier packet at the same offset and 38 noise frames). S = 8 is a CI = 0
packet (PDU 6 bytes) and S = 2 a CI = 1 packet (PDU 10 bytes), and a run
fails on any error in either FEC block.

Release 1.2 decoded all 15,600 coded packets of the three runs (5,200 at
each amplitude, beside 2,600 LE 1M packets), so it meets the target: every
run at amplitude 64, and at 24 and 16 no more failures than the same seeds
at 0 kHz from a fresh stream (none) plus 2. LE 1M failed none at
amplitudes 64 and 24 and at most 1 of 40 at 16, point for point as in 1.1.
Release 1.1 failed, on the same seeds and at its worst offset (run
``lock_range_weak_1_1``):

=====  =========  =====  =====  =====  ==============  ===========
mode   amplitude  fresh  10 ms  80 ms  earlier, other  same device
=====  =========  =====  =====  =====  ==============  ===========
S = 8  64         0      0      0      2               0
S = 8  24         6      7      7      33              0
S = 8  16         40     40     40     40              40
S = 2  64         0      0      0      5               0
S = 2  24         8      9      9      38              1
S = 2  16         40     40     40     40              40
=====  =========  =====  =====  =====  ==============  ===========

LE 1M frames take no part in the coded estimator. Besides the runs above,
``lock_range.py --modes le1m`` printed the same tables with ``--release
1.2`` as with ``--release 1.1`` on the first estimator (7,520 runs each,
every offset and lead-in of section Lock range of release 1.1).

Drift of 50 kHz at 400 Hz/us either way, from -150, -100, 0, +100 and
+150 kHz, was run with each lead-in on the first estimator (12,000
packets, run ``coded_study``). At amplitudes 64 and 24 no run failed in
either mode. At amplitude 16, 4 to 40 of 40 failed, and the lead-in changed
no count by more than one, so the failures come from drift itself. On the
same seeds from a fresh stream (run ``coded_study_2``), release 1.1 failed
555 of these 800 weak packets, 1.2 failed 363, and 1.2 with ``f`` and
``theta`` loaded at the truth 61. Most of 1.2's failures thus come from the
estimate's lag of about 8 kHz, and the rest from the drift after the load,
which a weak packet's loop does not follow. 1.2 failed more than 1.1 at 6
of the 20 points, worst at S = 8 drifting upward from +100 and +150 kHz (28
and 32 of 40, against 1 and 2).

1.1 decodes those through its false lock 125 kHz below the carrier
(section Lock range of release 1.1). A weak packet's loop runs without the
frequency term, and from ``f = 0`` it settles there: over 40 packets
drifting from +100 to +150 kHz, ``f`` ended at a median of +24.8 kHz, and
from +150 to +200 kHz at +74.5 kHz, both 125 kHz below the carrier, and 1
and 2 packets failed (run ``coded_study_2``). 1.2 loads ``f`` near the
carrier at the mark, when the drift has reached 33.6 kHz. The carrier then
moves 16.4 kHz further, and the estimate already lags by about 8 kHz, so
unless the loop follows, ``f`` ends about 24 kHz off, beyond what a weak
packet tolerates. The target
sets no bound on drift, and drift at amplitude 16 stays open.

The target holds down to no gap at all. After an earlier packet at the
other end of the ladder followed by 0, 1, 2, 4, 8, 16 or 38 noise frames,
no packet failed at -150, -100, 0, +100 and +150 kHz, in either mode and at
any of the three amplitudes (run ``coded_study``, first estimator, not
repeated). The estimator needs only the preamble's own frames, because a
packet's end-of-block mark clears its run and the preamble's 20 frames fill
it again.

Functional ECO
--------------

Release 1.1 is built as a functional ECO on the kit-update ECO's final
database, under the updated kit. Resynthesizing a changed unit renames its
cells, and the scheduler alone is about 24,000 cells, so a resynthesized
design would keep far fewer than 95% of the cells in place. The changes are
therefore kept to one new module and a few small edits.

RTL. The frozen RTL and bench stay as they are. ``eco/le1m`` holds the
patches (RTL and bench) and the 1.1 test cases, and ``make le1m-src`` copies
``rtl/`` and ``tb/`` into ``build/le1m/src`` and applies the patches there.
The estimator is the new module ``mlse_preamble`` (instance ``u_preamble``)
in its own file. The edits to existing units are the scheduler's LE 1M mark
bit (two flops that carry the mark from the issue to the burst, like its
mode), the context store's write word (the selects of the load and of the
marked frame's fields, and the pending bit) and read word (bits 215:144 and
253 out to the estimator, the pending bit masked for a stream without its
valid flag), the ACS array's second growth flag (``g >= 144``), and the soft
demapper's gate on the integral term.

Cell budget. The estimator may take at most 2,500 cells, counted at its
first synthesis alone, and the edits to existing units at most 400. The
kept-share measure allows about 3,400 cells added, moved or removed against
the 1.0 ECO database (5% of 67,745), and the rest is left for repair. The
estimator's work fits the burst: its inputs arrive with the correlator's
groups (C5 of symbol ``m`` in cycle c3 + 4m, C2 in c4 + 4m), the last input
to ``S`` arrives in c11, to ``U`` in c12 (C2 of symbol 2, polarity B) and to
the preamble check in c16, and the CORDICs and the sum for ``theta`` end
before the burst's context write-back in c23. The RTL has ``S`` complete in
c14 and runs the two CORDICs side by side, one step a cycle (``U`` on 11
bits, ``S`` on 17), with the results final in c22. No burst grows, and the sustained workload must still
reach at least 160 Msym/s.

Netlist edits. The estimator is synthesized alone with the frozen synthesis
settings and the updated kit's banned cells as don't-use, and its cells are
added under the ``u_preamble.`` prefix, its flops as scan flops. The edits to
existing units are made by a script on the 1.0 ECO netlist that finds nets
and pins by name and query (the macros' write-data pins, the registers by
their names). The equivalence checker proves the edited netlist equal to the
patched RTL with the scan controls off, and the sign-off command's
equivalence check compares the final netlist with a full synthesis of the
patched RTL.

Layout. From a copy of the 1.0 ECO final database: fill is removed; the new
instances and nets are created and the edited pins reconnected; new flops
take their clock from the nearest leaf net of clk_core's tree and are
stitched into the nearest scan chain of their clock, with the 16 chains and
their ports kept; new cells are placed near their connections and legalized
with every unchanged instance locked; the changed and new nets are routed
incrementally; the repair, extraction and timing loop of the kit-update ECO
runs in both modes at SS and FF; fill goes back, and the final views are
written. A database is saved after each stage.

Measures. Ports, pins, pin order and outline are held by the sign-off
command's frozen check against the 1.0 ECO database. The project's own
scripts require no banned cell, every macro at its 1.0 ECO origin and
orientation, standard cells of the 1.0 ECO database (taps, endcaps and fill
aside) at their origin and orientation for at least 95% of both the 1.0 ECO
count and the new count, and the new flops on chains with the scan shift and
reset simulations passing.

Results. The first build (run ``le1m_first``) added 3,299 cells (2,421 of
the estimator, 312 of the edits, the rest repair buffers), removed 25,
resized and moved 3 each, and kept 99.95% of the 1.0 ECO's cells in place,
95.35% of the new count. Setup read -757 ps with the new cells placed and
+0.3 ps in the flow after two repair rounds, and the sign-off command read
+14.9 ps at SS and +13.8 ps of hold at FF (run ``signoff_clean_1_1``, which
rebuilt the same database bit for bit). ``runs/le1m_eco.rst`` gives the
table of each stage.

Functional ECO of release 1.2
-----------------------------

Release 1.2 is built the same way on the LE 1M ECO's final database,
le1m_5_final, under the updated kit (``make coded``, ``flow/coded_eco.mk``).
``eco/coded/rtl.patch`` is applied after the patches of ``eco/le1m``. The
coded estimator is synthesized alone and its cells added under
``u_coded_preamble.``, and ``scripts/coded_edits.py`` makes the edits to
existing units on the 1.1 netlist.

Netlist edits. At the context store's write pins, the selects of release
1.1 take the coded estimator's values, and the seed bits, the code field's
top bits, ``q`` and the state bits are written from it. The changes in the
scheduler, the traceback and the LE 1M estimator lie in cones that they
share with unchanged logic, so the script finds the one net that carries a
changed term by its function on random register values, with the
descriptor and candidate selects one-hot as in use, and mends it there. A
term that the 1.1 netlist holds in no net of its own (the head's pending
restart, the reduced sample, the traceback's empty job) is built again
from registers. The edited netlist must be proved equal to a synthesis of
the patched RTL register by register, and that synthesis equal to the
patched RTL.

Layout and measures. The stages, the repair loop and the measures are
those of release 1.1, with the LE 1M ECO database as the start: no banned
cell, every macro at its 1.1 place, at least 95% of the 1.1 logic cells at
their origin and orientation as a share of both the 1.1 and the 1.2
count, the new flops on chains with the scan shift and reset simulations
passing. The shares against the 1.0 ECO and the frozen reference are
printed beside them for information. The sign-off command's frozen check
holds ports, pins, pin order and outline against le1m_5_final.

Results. The build (run ``coded_eco``) added 2,852 cells (2,130 of the
estimator, 336 of the edits, 386 of repair), removed 94, resized 144 and
moved 108, and kept 99.71% of the 1.1 cells in place, 95.98% of the 1.2
count. Setup read -1,305 ps once routed and +0.7 ps in the flow after
three repair rounds. The sign-off command read +13.8 ps of setup at SS and
+13.8 ps of hold at FF, and a static drop of 1.66% (run
``signoff_coded_first``). ``runs/coded_eco.rst`` gives the table of each
stage.

Power re-spin (release 2.0)
---------------------------

Release 2.0 rebuilds the block from RTL with the function, ports, outline and
pin places of release 1.2, so that it drops into the same top. Three ECOs
have used up the frozen base: release 1.2 has +13.8 ps of setup at SS, no
spare cells and 70.2 mW in the workload. The re-spin is the level
``oahu_mlse_r2`` (RTL in ``r2/rtl``, build folder ``build/r2``). Its RTL is
release 1.2's, with the patches of ``eco/le1m`` and ``eco/coded`` folded into
one tree, and the changes below. Synthesis and layout use the updated kit
from the start, so there is no banned cell and no swap padding. The locked
testbench of release 1.2 is the judge of its function.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Power is taken at TT over the whole workload run of the bench, from the
gate-level activity of the final netlist. The table groups release 1.2's
sign-off power by kind (run ``release_1_2``, the 70.2 mW of the
README). The limits add 3 mW for each macro on top of its Liberty power.

=====================================  ========  =======
kind                                   mW        share
=====================================  ========  =======
SRAM Liberty power (eight macros)      23.1      33%
SRAM power added by the limits         24.0      34%
flops, scheduler (5,069)               6.4       9%
flops, other units (7,357)             6.4       9%
clock-tree buffers (912)               5.4       8%
clock gates (45)                       0.06      0%
other logic                            4.8       7%
=====================================  ========  =======

The macro's Liberty charges 1.345 pJ on each edge of its clock pin, whether
the macro is enabled or not, so a macro on the free clock costs 2.75 mW and
the eight cost 22 mW of the 23.1 mW. The workload reaches the macros on far
fewer cycles: each frame is written to the frame buffer and read once, each
burst reads and writes its context word once in each context macro, and the
survivor store sees a merge and the traceback reads. The scheduler's
per-stream state (about 27 bits for each of the 160 streams) is written once
or a few times a burst for one stream, but every one of its flops is clocked
on every cycle.

Power plan
~~~~~~~~~~

=========================================  ==========================  ============
change                                     touches                     saving, mW
=========================================  ==========================  ============
SRAM clock gating                          eight macros                20.5
stream banks in the scheduler              3,680 flops                 4.5
clock tree behind the bank gates           leaf buffers of the banks   1.3
=========================================  ==========================  ============

The expected total is 70.2 - 26.3 = 43.9 mW, 6.1 mW under the 50 mW of the
level's limits. The savings are estimates from the table above. The eight
macros see 0.448 accesses a cycle together in the workload run (counted by
``scripts/r2_access_count.py``), so that their gated clock pins cost about
1.2 mW instead of 22.0 mW, less a small cost for the eight gates and
buffers.

SRAM clock gating. Each macro takes its clock through its own clock gate in
``mlse_sram_256x128``, enabled on the cycles that access it, and the macro's
chip enable is tied high, so the gate is the macro's only access enable and
a gate stuck shut shows in the read data. A gate stuck open shows only as
power, because an extra edge with the write pin low is a read that nothing
takes (every reader takes a macro's word at the first edge after its read).
An own check therefore compares each macro's clock edges in the workload
with its accesses. The gate's test enable is
``scan_en``, as on every gate, so the macros are clocked in scan shift, and
what they write then is lost, like any other memory content across a
test. An ICGx1 cannot drive the 25 fF clock pin within the 60 ps slew
limit at TT (about 175 ps, ICGx5 about 74 ps), so each gate drives a
BUFx16f (``mlse_clock_buffer``) placed beside the pin. Gate and buffer add
one cell delay to the macro's clock, so the layout hangs the gate's clock
pin on the register tree one level above the leaves, and the macro's clock
arrives close to the mean arrival at the flops that feed and read it. The
tree builder does not see the gate-to-buffer and buffer-to-macro nets. The
frozen flow's step that hangs each macro clock pin on a leaf does not run
on this level, and an own check shows every macro clock pin behind its own
buffer and gate.

Stream banks. Each stream's state in the scheduler is one bank of flops
behind its own clock gate, 160 banks of 34 bits (valid, busy, periodic,
flush, reading, code restart, the two flush flags, mode, position, window,
first, staged and best state, and for the set-aside frames two waiting
flags, their order, and each one's mode and mark). A bank is one stream
and not a group of streams, because every writer addresses one stream at a
time, and a wider bank would need a hold path for the streams it does not
address. The bank's enable is the OR of the synchronous reset and every
writer of that stream (issue or drop of its frame, a queue head set aside,
retire, burst done, traceback accept, flush request, traceback read done and
the stream's enable rising). A bank that
opened only on its burst would keep its flags through reset and through a
re-enable. Inside a bank a field keeps its own choice between writers only
where another writer of the same stream can open the bank in a cycle that
does not write that field. The banks therefore keep their hold paths, and
their gates are power enables: a narrower enable shows in the data, a wider
one only in power. The 160-bit marks of the last stream served, one for the
traceback jobs and one for the set-aside frames, are rewritten for all
streams at every accept or pick, so they are not part of the banks. The minimum bank width for a gate elsewhere is 8 bits,
and a group that loads on most cycles gets no gate.

Gate enables. A gate takes its clock ahead of the flops or the macro behind
it, so its enable must arrive earlier than a flop's data would. The
enables are the exact accesses and writers: a frame-buffer macro opens on
its burst read or its ingress write, and a stream's bank on its issue,
flush request and other writers, all of which come from the scheduler's
issue cone. The layout keeps that cone short where the gates take their
clock: each bank gate stands beside its flops and drives them without a
buffer level, and each macro gate is hung one tree level above the leaves.
The sign-off's gating checks are among its setup items, and the level's
layout met every one with the level's worst setup slack of +64.7 ps at SS
(run ``flow_timing3``). Enables taken from flops ahead of the issue (a
superset of each macro's accesses, or a bank opened while its stream's
descriptor waits at the head of the queue) were the fallback, and were not
needed.

Clock tree. Gates stand near their flops, and each gated branch is built
as a tree of its own behind its gate. The clock slew at TT stays within
the 60 ps limit, with its margin reported.

Operand isolation of the correlator's multipliers is not planned: all logic
outside the flops and the tree takes 4.8 mW, and the multipliers run on the
frame-buffer data in every burst, so isolation between bursts could save a
fraction of that at the cost of a gate level on their inputs.

Setup path of release 1.1. The worst setup path of releases 1.1 and 1.2 is
the LE 1M estimator's CORDIC step: an arc constant decoded from the step
count, with 51 loads, and a 16-bit add in one cycle. The re-spin holds the
next step's arc constant in a register loaded one cycle ahead, so the step
is the add alone.

Spare cells
~~~~~~~~~~~

Later fixes must be possible in metal alone, so the block carries 64 groups
of spare cells (``mlse_spare_group``, instances ``u_spare``), about 1% of
its cells. A group has two INVx2, two BUFx2, one NAND2x1, one NOR2x1, one
AOI22x1, one OAI22x1, one scan flop and one clock gate, all whole drives.
Data inputs are tied low and outputs are left open. The flop and the gate
take clk_core, because a register without a clock fails the sign-off's
check of constrained endpoints, and the flop joins a scan chain like every
other. The layout spreads the groups over eight regions along the strip,
eight to a region, marks them so that repair leaves them alone, and
connects each spare clock pin to the nearest clk_core leaf. Spares are
counted apart in every cell figure. The sign-off's coverage check holds a
module without procedures to toggles, which tied inputs never reach, so its
configuration excludes the spare wrapper alone, with that reason.

Scan
~~~~

The level has 16 chains as before, chain 0 with the 80 clk_reg flops and
15 clk_core chains. A chain never mixes the two clocks and never ends on a
synchronizer's first stage. The 15 clk_core chains are balanced, with the
longest within 5% of their mean. Over all 16 chains no such balance is
possible, because the clk_reg chain holds its own 80 flops.

Targets
~~~~~~~

Every limit of the block holds, and the level's own limits add power in the
workload at TT of at most 50 mW and setup slack at SS of at least +30 ps,
so that a metal-only ECO has room. The level's own checks add the SLVT
share, scan shift and reset simulation on the final netlist, the final
netlist proved equal to its synthesis, spares by count and by region, the
clock report with the SRAM clock arrivals, the macro gate check, and a
power table by unit and by kind against release 1.2.

Results
~~~~~~~

The final RTL synthesizes to 58,407 cells with 12,504 registers and 307
clock gates, 640 of the cells in the spare groups (run ``r2_rtl``). The
layout holds 72,904 standard cells besides taps, fill and the 704 spare
cells and ties, at 57.7% utilization in release 1.2's outline (run
``r2_layout``). The sign-off command's timing groups read +64.7 ps of setup
at SS and +10.1 ps of hold at FF, 36.2 ps of clock slew at TT and 12.3 ps of
port skew (run ``flow_timing3``), and its power check 40.4 mW in the
workload against 50 mW (run ``power2``, ``runs/r2_power.rst``): the SRAM
clock pins take 1.2 mW instead of 22.0 mW and the flops 5.2 mW instead of
12.8 mW.
The clean five-level run ``signoff_clean_2_0b`` rebuilt the same database
(equal by hash) and its sign-off gave the same timing and power, 58,399
cells at synthesis as the sign-off command counts them, and a static drop
of 0.63% on VDD and 0.58% on VSS against 2% (release 1.2: 1.66% and
1.34%).

The RTL mended for the four faults at the ports (the active table's reset,
the drop where the burst would start, the register access across a core
reset and the set-aside frames) synthesizes to 70,517 cells with 14,754
registers and 308 clock gates. Its new layout holds 90,326 standard cells
besides the spares at 63.5% utilization, and its sign-off read +59.6 ps of
setup at SS, +12.3 ps of hold at FF, 40.89 mW in the workload and a static
drop of 0.93% on VDD and 0.83% on VSS (run ``signoff_r2_mend``). The
set-aside frames cost 1,760 bank flops and the pick, and the stream
enables moved beside the scheduler so that the south band stays clear.
