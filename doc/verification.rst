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
merge ever waits in the scheduler's queue. ``make merge-check`` builds the
bench with it in Verilator and runs all twelve cases, and CI runs it on
every landing. It fails every case on ``tests/faults/merge_ready.patch``
(``make check-faults``).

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
