Oahu-MLSE verification plan
===========================

The self-checking testbench ``tb/oahu_mlse_tb.sv`` drives the ports of
``oahu_mlse`` as the interface document describes them and compares every
output beat with the reference model. The model (``model/mlse_model.py``)
decodes each stream on its own, frame by frame, so its output per stream does
not depend on timing. The bench therefore checks each stream's beats in order
and allows any interleaving between streams.

Test cases
----------

``model/make_cases.py`` writes one folder per run under ``tests/cases/``.
The bench reads them with ``$readmemh`` from the project's root. Each file
starts with one line that gives the number of entries that follow.

``beats.hex``, 22 hex digits a line, one input beat:

===========  ======================================================
bits         field
===========  ======================================================
63:0         ``in_data``
71:64        ``in_stream``
73:72        ``in_mode``
75:74        ``in_mark``
76           ``in_first``
79:77        phase of the run (see below)
87:80        idle cycles that the source inserts before offering the beat
===========  ======================================================

``expect.hex``, 9 hex digits a line, one output beat in the order of its
stream:

===========  ======================================================
bits         field
===========  ======================================================
15:0         ``out_data``
20:16        ``out_count``
21           ``out_start``
22           ``out_last``
24:23        ``out_mode``
32:25        ``out_stream``
35:33        phase of the run
===========  ======================================================

``regs.hex``, 12 hex digits a line, one register write: bits 31:0 data,
43:32 address, 47:44 phase. The bench makes a phase's writes before it sends
that phase's beats.

A phase is a part of a run between two scenario events, such as a reset, a
table commit or an enable change. The bench waits for the block to drain
(every expected beat of the phase received) before such an event unless the
run says otherwise.

Runs
----

=================  ==========================================================  ===========
run                what it shows                                               covers
=================  ==========================================================  ===========
le1m_offset        LE 1M, 1,200 symbols with a 30-degree carrier phase,        R1
                   noise and a 20 kHz frequency offset
coded_s8           coded S = 8 blocks with start and end marks, then three     R5, R6
                   other control words with offsets up to 450 kHz and
                   silences for the frequency term and its gate
coded_s2_packet    full coded S = 2 packets (preamble, FEC block 1 at S = 8,   R6, second
                   FEC block 2 at S = 2 ending in a half frame) with a         review 1, 3, 6
                   100 kHz offset, two packets on one stream with a gap
mode_change        LE 1M to coded and back on running streams, then every      R6
                   stream through each mode change and a block without a
                   start mark, with periodic tracebacks requested alone
enable             enable and disable in every mode, first beat of each        R5
                   new sequence, no missing or repeated bit
table_commit       a new reference table committed during traffic              R7
backpressure       long ``out_ready`` stalls with every buffer full, one       R4
                   stream's frames back to back, a blocked queue head with
                   the descriptor queue filled behind it
core_reset         clk_core reset alone in mid-traffic and in mid-frame,       R8, second
                   a beat in the first cycle after, no transfer while gated,   review 2, 5
                   coded sequences after it without a start mark
reg_reset          clk_reg reset alone in mid-traffic, a request in the        R8
                   first cycle after
broken             partial frames, stream numbers above 159, mode 3,           interface
                   unused register addresses, drop counter up to saturation
flush_priority     160 synchronized S = 8 streams, one ending a block while    second
                   159 periodic tracebacks wait; bounded end-of-block latency  review 4
workload           160 streams in coded S = 2, input never idle, prints        R3
                   ``FIGURE throughput_msym_s``
=================  ==========================================================  ===========

Every run has a watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Bound checks
------------

The bench itself only sees the ports, because the sign-off command also runs
it on flat netlists. A check that needs a unit's own signals is therefore
bound into the unit from a file of its own and runs on the RTL only.
``tb/merge_queue_check.sv`` is bound into the scheduler and fails a run
when a merge is offered while the survivor store is not ready, so that no
merge ever waits in the scheduler's queue. ``tb/survivor_read_check.sv``
is bound into the top. It follows every burst from its issue to the survivor
store's write of its merge, and fails a run when a traceback read is granted
on a word in which a burst issued before the traceback started still has
unwritten decisions at steps that the traceback walks. It also fails a run
when a merge write matches no outstanding burst. ``make merge-check`` builds
the bench with both checks in Verilator and runs all twelve cases, and CI
runs it on every landing. ``make check-faults`` runs it on two faults: with
``tests/faults/merge_ready.patch`` every case fails on the merge-queue
message, and with ``tests/faults/late_write.patch`` (the store writes each
merged word eight cycles late) 11 of 12 fail on the survivor-read message.
In ``flush_priority`` no read met a late word. ``make merge-mutant-check``
runs both checks on the surviving mutant that holds ``merge_done`` at 1
(``tests/faults/merge_done.patch``) and passes only if every case passes.

Release 1.1
-----------

Release 1.1 adds the LE 1M preamble estimator and gates the phase loop's
integral term by the leading half's growth (specification, section LE 1M
frequency acquisition). Its bench is the frozen bench with one patch,
``eco/le1m/tb.patch``, which adds the plusarg ``+cases=FOLDER`` for the
folder of the case files (``tests/cases`` without it). Nothing else in the
bench changes, so every run keeps the settings it has in 1.0. With the patch
and without the plusarg, the twelve runs on the 1.0 RTL print the same lines
as the frozen bench.

The level keeps the twelve runs of 1.0, because the sign-off command allows
at most twelve bench runs. ``model/make_cases.py --release 1.1`` writes them
into ``eco/le1m/cases`` from the 1.1 model, with the same stimuli and seeds,
and adds a drained phase 1 to ``le1m_offset`` and ``coded_s2_packet``. Phase
0 of these two runs is the same as in ``tests/cases``, register writes and
expected beats included. Six runs are the same files as in 1.0.
``coded_s8``, ``enable``, ``mode_change`` and ``table_commit`` expect other
beats, because their streams have bursts in which the integral term acted on
a growth under 160.

Each added phase begins with the enable words, which add its streams to
those of phase 0, and keeps phase 0's table and control word. Each group of
streams draws from a seed of its own, so its samples do not depend on what
else the phase carries.

=================  ========  ====  ==========================================================
run                streams   seed  what phase 1 checks
=================  ========  ====  ==========================================================
le1m_offset        80 to 85  113   Marked LE 1M packets at +150, -150, +100, -100, +50 and
                                   -50 kHz after 200 to 300 frames of noise, with both
                                   preamble polarities. Each decodes error-free after its
                                   preamble, which needs the load.
le1m_offset        86        114   An unmarked packet at -10 kHz after 24 frames of noise,
                                   decoded by the gated loop alone without a load.
le1m_offset        87        115   A marked preamble at +100 kHz after 100 frames of noise,
                                   then start marks on payload frames of eight 0s, eight 1s,
                                   random symbols, an alternating frame before a
                                   non-alternating one and the reverse. None of them may
                                   load, and the payload decodes.
coded_s2_packet    92, 93    116   A coded S = 8 packet (CI = 0) at +100 kHz after 300 S = 8
                                   noise frames, and a coded S = 2 packet (CI = 1) at
                                   -100 kHz after 280. The 1.1 loop keeps ``f`` at 0 over
                                   the noise, where 1.0 walks it to about -14 and -21 kHz,
                                   and both FEC blocks of each packet decode.
=================  ========  ====  ==========================================================

The host runs' settings are those the added packets need. ``le1m_offset``
has random ``out_ready`` stalls, and ``coded_s2_packet`` checks each
end-of-block flush against the bound of 1,024 cycles, so phase 1 of the
latter measures four more flushes. The bench scrambles the shadow table
during phase 0 only, so the added packets no longer run beside that
scramble, and the eight LE 1M streams share the input port round robin.

=================  =====  ======  ======  ============  =======
run                phase  frames  beats   output beats  cycles
=================  =====  ======  ======  ============  =======
le1m_offset        0      616     2,464   152           4,900
le1m_offset        1      4,088   16,352  1,014         32,700
coded_s2_packet    0      518     2,072   36            5,200
coded_s2_packet    1      972     3,888   32            9,300
=================  =====  ======  ======  ============  =======

Cycles are input beats or bursts at L = 8, before stalls. Both phases
together took 92,968 and 36,428 cycles in the bench on the 1.0 RTL, run
against expected beats from the 1.0 model.

The bench sees the estimator only through the decoded beats, because loads
are not visible at the ports. The model checks them when it writes the
cases. It runs each LE 1M stream's decoder again on that stream's frames
alone and requires one load on streams 80 to 85 and 87 and none on 86. A
load in the wrong frame therefore shows in the bench only where it costs
bits. Against the 1.0 RTL, both added phases fail, as do the four runs
with changed beats, and the other six runs pass.

Not covered:

* An unmarked LE 1M packet after a long noise lead-in. The half gap drifts
  over noise, and in a seeded model sweep at -10 kHz (40 seeds) 13 runs
  failed after 100 frames of noise and 19 after 300, against 11 and 15 at
  release 1.0, with every error within the first 55 symbols of the packet.
  Stream 86 keeps a lead-in of 24 frames for that reason.
* A second marked packet on a stream that has loaded once, and a pending
  mark cut by a mode change, a core reset or an enable change.
* A start mark on a payload pair that alternates like a preamble. It loads
  the estimator in mid-packet, and in model runs at +100 kHz such a load
  cost one bit at one of three places in the packet.
* Drift within a packet, offsets beyond 150 kHz, other noise levels, and
  control words and tables other than the defaults in the added phases.

Preamble load check
~~~~~~~~~~~~~~~~~~~

The bench judges the estimator only by the decoded bits. Because the loop
pulls in a small error in ``f`` after the load, a fault that shifts the loaded
values a little can pass every run. We therefore compare the loads
themselves with the model, in the same way as the merge-queue check of
release 1.0.

When ``model/make_cases.py --release 1.1`` writes a case, it also writes
``loads.hex`` with every load that the model makes, in the order of each
stream. As in the other case files, the first line gives the number of
entries. Each entry has 10 hex digits:

===========  ======================================================
bits         field
===========  ======================================================
11:0         theta, in NCO units
23:12        ``f``, two's complement
24           polarity (1 for A, 0 for B)
35:28        stream
39:36        phase of the run
===========  ======================================================

``eco/le1m/load_check.sv`` is bound into the context store. It watches the
write-back, and every write made while the block is out of reset with
``est_load`` set counts as a load of the stream at the write address. The
check compares ``est_theta``, ``est_freq`` and ``est_polarity`` with the
next load of that stream in the file. A mismatch, a load beyond the stream's
list and a listed load still unseen when the run ends are errors. The case
folder comes from the bench's ``+test`` and ``+cases`` plusargs, so a
missing or short ``loads.hex`` is an error as well. At the end the check
prints ``load check: N of M loads seen``.

``make le1m-load-check`` builds the patched bench with the check in
Verilator and runs the twelve runs of the level, 4 at a time. A run passes
with ``BENCH PASS``, no message of the check, and a closing count in which
every listed load was seen. The target then builds a second copy of the
patched RTL with ``eco/le1m/faults/angle_step.patch`` applied and runs the
twelve again. That part passes only if the check fires in at least one run.

Only ``le1m_offset`` has loads (one on each of streams 80 to 85 and 87 in
phase 1). In the other eleven runs the check shows that no write-back
carries a load.

======================  =========================  ====================================
build                   runs passed                check fired in
======================  =========================  ====================================
patched RTL             12 of 12, 7 of 7 loads     no run
``angle_step.patch``    11 of 12                   ``le1m_offset``, at its first load
                                                   (stream 87), which stops the run
======================  =========================  ====================================

The target took 1 min 46 s of wall time with 4 threads. Each build takes
about 40 to 47 s, and each set of twelve runs about 10 s.

The fault reproduces survivor 22 of the sign-off command's mutant check. The
mutant inverts ``step_count[0]`` in the select of step 4 in the arc table
that ``s_angle`` uses. In the sign-off command's mutated netlist, step 4 then matches no entry
and takes the default arc (81 instead of 651), and step 5 still takes 326.
The patch makes the same change in the RTL. With the error limit raised,
the faulted run shows each of the seven loads 18 off in ``f``, and the bench
still passes:

================  =========  ==========  =============  ==============
stream, polarity  ``f``      faulted f   theta          faulted theta
================  =========  ==========  =============  ==============
87, A             408        426         3627           3681
80, A             600        582         1946           1892
81, B             -616       -598        4033           4087
82, B             418        436         265            319
83, A             -406       -388        282            336
84, A             212        230         1041           1095
85, B             -213       -231        1334           1280
================  =========  ==========  =============  ==============

The 570 units of angle that step 4 loses move ``f`` by 18 (570 / 32), and
theta moves by three times that amount. The payload still decodes, which is
why the mutant survived.

The check also failed as intended on edited copies of the ``le1m_offset``
and ``core_reset`` cases, which we ran on the clean build but which are not
part of the target:

=========================================  ====================================================
``loads.hex`` edit                         message
=========================================  ====================================================
stream 80's entry removed                  stream 80 loads ... and the model makes no further load
a second entry for stream 80               stream 80 misses the model's load of entry 8
an entry for stream 30 in ``core_reset``   stream 30 misses the model's load of entry 1
file removed                               ``loads.hex`` is missing or empty
=========================================  ====================================================

The other survivor in the estimator, survivor 110, holds the unmarked arm
of ``mac_on`` at 1. As a patch, it passes all twelve runs with the check
bound, and it is equivalent. ``mac_on`` gates only the sums ``sum_re`` and
``sum_im`` and their copy into ``sx`` and ``sy`` at c17. The mutant sets it
in two cases where the RTL clears it:

* After c15 of a second frame. The sums then change in c16 and c17, but
  ``S`` was taken from them in c14, and the next burst loads them again in
  c1. The copy in c17 loses to the running CORDIC (``s_run``).
* For a whole burst that is neither marked nor a second frame. Its sums,
  and ``sx`` and ``sy`` after c17, then differ. However, this burst writes
  neither the code field (``est_code_write`` follows ``tail_marked``) nor a
  load (``est_load`` needs ``tail_second``), and the next burst reloads the
  sums in c1 and ``sx`` and ``sy`` in c14 before it uses them.

This argument relies on bursts that start at least 16 cycles apart, as the
scheduler issues them. ``make le1m-mutant-check`` shows it in the twelve
runs. It binds a recorder (``eco/le1m/context_trace.sv``) into the context
store, runs every case on the patched RTL and on a copy with
``eco/le1m/faults/mac_on.patch``, the mutant's change, and compares the
traces line by line. All 49,161 context write-backs, with cycle, address
and all 256 bits, were the same. The estimator's outputs reach the rest of
the design only through these words. The same comparison with
``angle_step.patch`` differs in ``le1m_offset`` at stream 87's first load (f
408 against 426, theta 3627 against 3681), so the comparison is seen to
fail. Bursts closer than 16 cycles apart, which the scheduler never issues,
rest on the argument alone, so the mutant is not proved equivalent.

Not covered:

* A load in a phase that a core reset cuts. The check has no prefix rule
  like the bench's, and it would report the lost load as missing. No run
  has a load there.
* The seed metrics and ``G`` = 127 that go into the word with a load. They
  follow from ``est_load`` and ``est_polarity`` in the context store, and
  the bench sees them through the decoded bits.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check on the 1.1 level caught 27 of 30 with
its default draw and 18 of 20 in control logic (one of each proved
equivalent), on the patched RTL with the 1.1 cases. Three survivors are
those of 1.0 (the merge handshake's inverted ready and ``merge_done`` held
at 1, and ``soft2_shift`` held for one burst), with the reasons of
``tb/README.rst``. Two are in the estimator:

==============================  ================================================
mutant                          reason
==============================  ================================================
``step_count[0]`` inverted in   Step 4 of the angle table for ``S`` falls to
the select of the ``S``         the default arc, so every loaded ``f`` is 18
CORDIC's arc table              units off and ``theta`` 54, which the loop
                                pulls in without an output error. The preamble
                                load check catches it: ``make le1m-load-check``
                                runs it as ``eco/le1m/faults/angle_step.patch``
                                and fails ``le1m_offset`` at its first load.
``mac_on`` held at 1 in one     The sums it gates are taken in c14 and
term                            reloaded in c1 of the next burst, and a burst
                                that is neither marked nor a second preamble
                                frame writes neither a code field nor a load.
                                ``make le1m-mutant-check`` finds all 49,161
                                context write-backs of the twelve runs
                                (cycle, address and all 256 bits) the same
                                as without it, so it is shown harmless in
                                those runs, not proved equivalent.
==============================  ================================================

Release 1.2
-----------

Release 1.2 adds the coded preamble estimator and stops the code trellis
between packets (specification, section Coded-mode frequency acquisition
(release 1.2)). Its bench is the bench of release 1.1, built from the
frozen one with the patches of ``eco/le1m`` and then those of
``eco/coded``, and it reads its cases with ``+cases=eco/coded/cases``.

The level keeps the twelve runs. ``model/make_cases.py --release 1.2``
writes them into ``eco/coded/cases`` from the 1.2 model, with the stimuli
and seeds of release 1.1, and adds a drained phase 2 to
``coded_s2_packet``. We put the new packets there because that run keeps
``out_ready`` high and checks every end-of-block flush against the bound,
so phase 2 measures 40 more flushes. Nine runs expect the same beats as in
1.1. ``coded_s2_packet``, ``core_reset`` and ``mode_change`` expect other
beats where 1.1 sends bits decoded between packets or from a block without
a start mark, as *Release 1.2 test cases* lists stream by stream.

Phase 2 begins with the enable words, which keep the streams of phases 0
and 1 and add streams 94 to 105, and keeps the table and control word of
phase 0. Its streams take turns round robin with no idle cycles. Every
packet has a random phase. At amplitude 64 coded packets run at noise 5 and
LE 1M at noise 6, and the weak packets run at amplitude 16 and noise 3. An
S = 8 packet is CI = 0 with a PDU of 6 bytes, an S = 2 packet CI = 1 with
10 bytes, as in the lock-range runs of the specification. Noise between
packets is noise alone in S = 8 (in LE 1M for stream 105), without marks.

=========  ====  ===============================================================
streams    seed  what phase 2 checks
=========  ====  ===============================================================
94 to 97   117   S = 8 packets at +150, -150, +100 and -100 kHz, each after an
                 earlier S = 8 packet at the other end (-150 kHz ahead of the
                 positive offsets, +150 kHz ahead of the negative ones) and 38
                 noise frames. Both packets load, and all four FEC blocks
                 decode.
98 to 101  117   The same with S = 2 packets.
102        118   A weak S = 2 packet at +150 kHz after 40 noise frames. It
                 loads once and decodes.
103        119   The same device again: two weak S = 2 packets at +150 kHz, 38
                 noise frames apart. Each loads, although ``f`` already lies
                 near the carrier at the second, and all four blocks decode.
104        120   FEC blocks 1 and 2 of an S = 8 packet at +100 kHz after 40
                 noise frames, with the start mark on FEC block 1 and no
                 preamble ahead of it. Nothing loads, and the stream's beats
                 are those of the 1.1 model on the same frames.
105        121   A marked LE 1M packet at -100 kHz, preamble 10101010, after
                 200 frames of noise, as in release 1.1. The LE 1M estimator
                 loads once, and the packet decodes after its preamble.
=========  ====  ===============================================================

Phase 3 holds the corner cases of the estimator's rules, at amplitude 64
with the noise of phase 2 (streams 111 and 112 have the weak packets'
amplitude and noise), and keeps every stream of the earlier phases enabled:

=========  ====  ===============================================================
streams    seed  what phase 3 checks
=========  ====  ===============================================================
106, 107   122   Packets with the test address 0x71764129, whose marked frame is
                 1100: an S = 8 packet at +150 kHz after one at -150 kHz (106)
                 and an S = 2 packet at -150 kHz after one at +150 kHz (107), 38
                 noise frames apart. All four loads seed states 2, 3, 8 and 9.
108        123   12 S = 8, 6 S = 2 and 4 S = 8 noise frames, then an S = 8
                 packet at -100 kHz. The mode changes between packets send no
                 beat, and the packet loads once.
109        124   An S = 8 packet at +100 kHz after 40 noise frames, with
                 preamble frame 15 replaced by a noise frame that fits neither
                 kind. The run survives the miss and the packet loads. With a
                 miss ending the run, the model does not load here.
110        125   40 frames of zero samples, then FEC blocks 1 and 2 of an S = 8
                 packet at -100 kHz, marked and without a preamble. Nothing
                 loads, and the beats are those of the 1.1 model.
111        126   A weak S = 8 packet at +150 kHz after a weak one at -150 kHz
                 and 38 noise frames, with preamble frames 14 and 15 replaced
                 by noise frames that fit neither kind. The second miss ends
                 the run four frames before the mark, so only the earlier
                 packet loads, and FEC blocks 1 and 2 of the later one decode
                 with 10 and 3 errors. With a miss flag that is never set, the
                 model loads there too and decodes every block.
112        127   The same with preamble frame 14 alone replaced. The run
                 survives the miss, both packets load and all four blocks
                 decode. With a miss flag that is always set, the model does
                 not load the second packet and decodes its blocks with 11 and
                 2 errors.
=========  ====  ===============================================================

Each noise frame of streams 109, 111 and 112 is the next draw from the
stream's own seed that fails the frame test both ways, so the case is the
same on every run of the script. Streams 111 and 112 were added for a mutant
of the miss flag (survivor 98 of the sign-off command's mutant check on the
1.2 level), which never updates ``out_miss``, so the flag keeps its value
from power-up. Stream 109 shows a flag that is always set only in its load,
and no earlier stream changed its beats with a flag that is never set. Run
with the flag never set, the 1.2 model changes the beats of stream 111 alone
in the twelve runs, and with the flag always set those of stream 112 alone.
In the sign-off command's mutant check on these cases, the flag of that
mutant came up set, and ``coded_s2_packet`` caught it at two beats of stream
112. The check left 5 survivors of 52 (45 caught, 2 equivalent), survivor 98
no longer among them. The bench and ``make coded-load-check`` passed all
twelve runs, and the load check saw the 33 coded loads of
``coded_s2_packet``.

The other survivor in the estimator's new logic, survivor 29, holds bit 6
of the LE 1M estimator's sample at 1 in the saturation test
``scaled > 10'sd127`` of the reduced sample that the coded estimator reads.
That bit is bit 3 of the 10-bit ``scaled``, and a 10-bit signed value
exceeds 127 exactly when bit 9 is clear and bit 8 or 7 is set, so the test
never depends on bit 3. The mutant is equivalent, and no stream was added
for it. The mutant check does not prove it equivalent and still lists it as
a survivor.

``make_cases.py`` stops with an error when a FEC block of phase 2 or 3 has
an error (apart from stream 111's second packet, which must have errors),
when stream 105 has an error after its preamble, or when a load is
missing, extra or in another frame. For the loads it requires, in every run,
a coded load at each start mark that follows a preamble and nowhere else.
It counts the loads of each stream over the whole case, then runs the
stream's decoder again on its own frames, requires the same beats, and
compares the frames at which it loads. Apart from phases 2 and 3 this takes in the
packets that release 1.1 already sent: stream 12 of ``coded_s8``, and
streams 42 (two packets), 43, 92 and 93 of ``coded_s2_packet``. No other
stream of the twelve runs loads.

=================  =====  ======  ======  ======  ============  =======
run                phase  writes  frames  beats   output beats  cycles
=================  =====  ======  ======  ======  ============  =======
coded_s2_packet    0      23      518     2,072   36            5,200
coded_s2_packet    1      5       972     3,888   18            9,300
coded_s2_packet    2      5       4,734   18,936  308           45,100
coded_s2_packet    3      5       2,726   10,904  92            26,100
=================  =====  ======  ======  ======  ============  =======

Cycles are input beats or bursts at L = 8, before stalls, as in release
1.1. To measure the bench's time before the 1.2 RTL exists, we ran the 1.1
patched RTL on the 1.2 stimuli, with expected beats from the 1.1 model, in
Verilator, one run after another. All twelve passed. ``coded_s2_packet``
took 123,007 cycles (36,428 with the 1.1 cases), its worst flush took 573
cycles of the bound of 1,024, and the twelve runs took 26.4 s, against
25.6 s for the 1.1 cases on the same build. ``coded_s2_packet`` accounts for
the difference (2.9 s against 0.7 s).

The bench sees the estimator only where it changes the decoded bits. We ran
each stream of phase 2 through the 1.1 model on its own frames. It decoded
every block except on three streams:

======  ==============================================================
stream  1.1 model
======  ==============================================================
100     FEC block 2 of the second packet has 61 errors
102     FEC block 2 has 49 errors
103     FEC block 2 of each packet has errors (50 and 54)
======  ==============================================================

The other streams decode in 1.1 as well, so on them a missing or wrong
load shows only in the load record below. Run on the 1.1 RTL, the 1.2 cases
fail ``coded_s2_packet`` (at phase 1, streams 92 and 93), ``core_reset``
and ``mode_change``, and the other nine pass.

Load record
~~~~~~~~~~~

Every 1.2 case folder holds ``loads.hex``, the LE 1M estimator's loads in
the format of release 1.1, and ``coded_loads.hex``, the coded estimator's
loads in the same layout with the polarity bit at 0 and the 16-bit GFSK
seed vector on top (*Release 1.2 test cases*, section Load records).
``loads.hex`` gains one entry, stream 105's load. ``coded_loads.hex`` has 1
entry in ``coded_s8`` and 33 in ``coded_s2_packet``. The self-test and
``make coded-cases-check`` run the 1.2 model on every folder and compare
the beats, the drop counts and both records with the files. Both fail on a
missing folder, and the self-test failed as intended on a copy of the cases
with one ``f`` in ``coded_s8/coded_loads.hex`` changed.

Load check
~~~~~~~~~~

In the 1.2 RTL both estimators load through one port of the context store
(``est_load``, ``est_theta``, ``est_freq`` and ``est_seed``), so the
preamble load check of release 1.1 does not bind there. The check
``eco/coded/load_check.sv`` takes its place. It is bound into
``mlse_context`` and samples the port on the falling edge of every context
write with ``est_load`` set. A load whose write-back enters a coded block
(``est_block`` not 0) is compared with the stream's next entry of
``coded_loads.hex`` in ``theta``, ``f`` and the seed vector, and any other
load with the next entry of ``loads.hex``, whose seed follows from the
polarity. A difference, a load the record does not hold and, at the end of
the run, a load of the record that never came each fail the run. A load
taken as the wrong kind thus fails as an extra load of one record and a
missing one of the other. ``make coded-load-check`` builds the bench with
the check in the simulator and runs the twelve cases, and a run passes only
with the bench's pass line and every load of both records seen.

``make coded-load-fault`` applies ``eco/coded/faults/theta_round.patch`` to
a copy of the patched RTL, which drops the rounding term of
``(13*f + 1) >>> 1`` so that a load with an odd ``f`` gets a ``theta`` one
unit low, and passes when the check gives a message there that the RTL
without the fault does not give. The decoded bits do not change with this
fault, so only the load check can see it.

On the first 1.2 RTL, ``make coded-load-check`` (three runs at a time)
found that the bench passed all twelve runs, and the load check passed ten.
``theta`` and ``f`` matched the model in every coded load, and every LE 1M
load matched. Every coded load seeded states 0 to 3 (0x000F) where the
model seeds states 2, 3, 8 and 9 (0x030C), which fails ``coded_s8`` (1
load) and ``coded_s2_packet`` (29 loads), and stream 109 missed its load
because that RTL ends the run at the missed frame. Streams 108 and 110
behaved as the model does. The twelve runs took 35.5 s, ``coded_s2_packet``
4.6 s for 156,118 cycles. With the fault on the same RTL the bench still
passed all twelve runs, and ``make coded-load-fault`` caught it in
``coded_s2_packet``, where 19 coded loads (those with an odd ``f``) gained a
``theta`` difference of one unit. The one load of ``coded_s8`` has an even
``f`` and does not show it.

Not covered:

* Weak S = 8 packets. On the seeds tried for phase 2 the 1.1 model decoded
  a weak S = 8 packet at +150 kHz without error, after noise and as the
  same device again, so the bench could not tell the releases apart there,
  and the weak packets are S = 2.
* Drift, offsets beyond 150 kHz, gaps other than 38 noise frames, weak
  packets at negative offsets, and a marked FEC block without a preamble
  at amplitude 16.
* A preamble cut by a mode change, an enable change or a core reset before
  its mark, and a load in a phase that a core reset cuts.

Release 2.0
-----------

Release 2.0 keeps release 1.2's function (*Oahu-MLSE microarchitecture*,
section Release 2.0), so its bench is release 1.2's locked bench unchanged,
with the twelve runs of ``eco/coded/cases`` (``make r2-bench``). The
sign-off command's design, bench, coverage and mutant checks ran on the
folded tree before any power change and on the final RTL:

=========  =======  ============  ===============================  ===============
run        commit   bench         coverage                         mutants caught
=========  =======  ============  ===============================  ===============
r2_fold    5bbaa51  12 of 12 at   passed (figures not recorded)    27 of 30, 18 of
                    197 Msym/s                                     20 in control
r2_rtl     62583aa  12 of 12 at   lines 99.711% (1,724 of 1,729),  26 of 30, 17 of
                    197 Msym/s    branches 99.743% (777 of 779)    20 in control
=========  =======  ============  ===============================  ===============

The bars are 26 of 30 and 14 of 20. The power changes went in as five
steps, and after each the bench passed 12 of 12 with the output beats and
every context write-back equal to the folded RTL's at every cycle. The 160
bank clocks raise the RTL simulation of the twelve runs from 17.3 s to 29 s
of the 40 s allowed. The folded RTL kept release 1.2's survivors 24, 26 and
29, and 95 and 110, control mutants that the bench does not reach. On the
final RTL the draw moved with the edited text:

=========  ======================================  ================================================
mutant     change                                  reason
=========  ======================================  ================================================
24, 27,    ``merge_ready`` inverted, or            release 1.2's 24, 26 and 29, for the reasons
28, 108    ``write_valid``, ``sample[6]`` or       given above, and the folded RTL's 110
           ``start_pipe[7]`` held at 1
109        ``u_survivor.macro_enable[0]`` held     SV0's gate stays open and nothing takes the
           at 1                                    extra reads, so only power shows it
94         ``job_flush`` held at 1 in              an accepted periodic job clears ``first`` of
           ``stream_bank[78].first_q``             stream 78 like a flush, which no case reaches
10         ``difference != 9'd0`` held at 1 in     no reason recorded
           ``u_acs_array``
=========  ======================================  ================================================

After the mends the draw moved again, and run ``signoff_r2_mend`` caught
28 of 30 and 18 of 20:

=========  ======================================  ================================================
mutant     change                                  case outside the sign-off's bench
=========  ======================================  ================================================
11         ties of the code best state go to the   the tie case fails on it (``make
           higher index (``code_quad_state``)      r2-tie-mutant``)
22         stream 21 skipped in the set-aside      ``pick_order`` fails on it (``make
           pick's search above the last served     r2-port-cases-pick-mutant``)
95         ``job_flush`` held at 1 in              ``stream_symmetry`` fails on it (``make
           ``stream_bank[78].first_q``             r2-port-cases-mutant``)
109        ``u_survivor.macro_enable[0]`` held     ``make r2-macro-edges``, power only
           at 1
=========  ======================================  ================================================

The level's own checks (``make r2-checks``) read its final files and
sign-off run, and ``make r2-check-faults`` needs each to fail on its fault:
===================  =============================================  =================================
target               holds                                          planted fault
===================  =============================================  =================================
``r2-macro-gates``   each macro on its own buffer and gate          FB1's macro clock on FB0's buffer
``r2-spares``        a spare group in each of 8 regions, all alike  region 3's groups removed
``r2-spare-clocks``  spare clocks reach clk_core via buffers alone  a spare flop on a gated leaf
``r2-chains``        clk_core chains within 5% of their mean        chain 5 cut to a tenth
``r2-power-table``   units and kinds add up within 0.1 mW           SV2's macro dropped
``r2-macro-edges``   macro clock edges within the access count      FB2 on the free clock, 1.2's run
``r2-scan-shift``    scan shift on the final netlist                chains 0 and 1 swapped
``r2-reset-sim``     reset simulation on the final netlist          an undriven reset stage
``r2-vt-share``      SLVT share of the final DEF                    every cell SLVT
``r2-equiv``         final netlist equal to synthesis               ``reg_ack``'s driver as its dual
===================  =============================================  =================================

The edge check reads the table of ``make r2-access-count``, which binds
``tests/r2/sram_access_count.sv`` into the SRAM wrapper. The eight macros
see 0.448 accesses a cycle together, the ce_in rates of release 1.2, and
gating took their clock edges in the workload from 1,578,304 to 88,320.
For release 1.2's run the counts are scaled to that run's longer workload.
The level's checks also run the bank check, the port cases and the tie
case (``tests/r2/README.rst``) and the bound checks of the earlier levels:

=====================  ===========================================  ==================================
bound check            result on the mended RTL                     planted fault
=====================  ===========================================  ==================================
coded load check       12 of 12, 34 coded and 8 LE 1M loads equal   ``theta_round`` caught in
                                                                    ``coded_s2_packet``
LE 1M load check       12 of 12                                     ``angle_step`` past the registered
                                                                    arc constant, caught in 2 of 12
merge-queue check      12 of 12                                     ``merge_ready``, caught in 12 of 12
survivor-read check    12 of 12, the rule of this level             ``late_write``, caught in 10 of 12
=====================  ===========================================  ==================================

The survivor-read check of release 1.0 modelled which bursts merge, and
failed 5 of 12 runs here because a coded burst between packets merges
nothing. The level's own check instead holds that a burst's merge write
lands before any traceback of its stream accepted after the burst's issue,
and that no burst of a stream issues while its traceback reads or before
its last context write-back. In run ``r2_recheck`` (d06e308) every check of
``make r2-checks`` passed on the mended level's final files and sign-off run,
and ``make r2-check-faults`` caught 13 of 13 faults. Not run on the level:
``make merge-mutant-check`` and ``make le1m-mutant-check``.

LE 1M loads at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The bench's LE 1M packets run on the control word at reset, whose phase
loop takes each frame's whole phase error (``kp_shift`` 0), and they decode
to the same bits from loads that are well off. A copy of the RTL whose
estimator loads its accumulate flag ``mac_on`` in every cycle but the symbol
cycle (``mlse_preamble.sv``, the enable ``c5_now`` inverted) loads ``f`` 340
where the model loads 408, and it passed every step of CI. The load checks
see it (the LE 1M load check fails in ``le1m_offset`` and
``coded_s2_packet`` on that copy), but they compare values inside the block
and are not part of CI. The slow-loop case (``tests/r2/slow_loop``, ``make
r2-slow-loop-case``) shows loads at the ports instead: 24 marked packets on
12 streams at offsets from -150 to +150 kHz, decoded with ``kp_shift`` 3 and
``ki_shift`` 8, so that the decided bits follow the loaded estimate. In the
model every packet decodes without error, and a load's ``f`` moved by +24 or
-24 changes 13 or 21 of the 24 packets. The case runs in CI. At d13624f it
passed on ``r2/rtl``, and ``make r2-slow-loop-mutant`` failed the case on
the copy above with 8 mismatched beats, and each of the 12 streams alone.
A ``theta`` that is 11 degrees off changes 3 of 48 packet runs in the model,
so the case is weak on ``theta``, and it shows no load of the coded
estimator.
