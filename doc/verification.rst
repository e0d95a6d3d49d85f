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
