Release 1.2 test cases
======================

The folders here are generated files, committed with their generator:
``python3 model/make_cases.py --release 1.2`` writes all twelve from the
channel and the 1.2 model, so change the script and write them again rather
than edit a file. They have the formats of ``tests/cases``, and the patched
testbench reads them with ``+cases=eco/coded/cases``. The stimuli and seeds
are those of ``eco/le1m/cases``, and ``coded_s2_packet`` carries two more
drained phases, phase 2 with the coded acquisition packets and phase 3 with
the corner cases of the estimator's rules (*Oahu-MLSE verification plan*,
section Release 1.2). Streams 111 and 112 of phase 3 miss two preamble frames
in a row and one frame. On 111 the run ends before the mark, and the weak
second packet decodes with errors. On 112 it survives, and the packet loads
and decodes. In the twelve runs, only stream 111 changes its beats in the
1.2 model if the miss flag is never set, and only stream 112 if it is
always set.

Changes from release 1.1
------------------------

Release 1.2 stops the code trellis between packets, so a coded stream sends
no beat there, and a coded block without a start mark after a sequence start
or a packet is not decoded (*Oahu-MLSE specification*, section Packets and
the code field). Where a 1.1 case relies on that behaviour, the 1.2 case
simply holds the 1.2 model's beats. Nine runs expect the same beats as in
1.1, and three expect other beats:

===============  =====================================================================
run              difference from ``eco/le1m/cases``
===============  =====================================================================
coded_s2_packet  In phase 1, streams 92 and 93 run 300 and 280 S = 8 noise frames
                 before their packets. In 1.1 their periodic tracebacks send 8 and 6
                 beats of bits decoded from that noise, and in 1.2 they send none. The
                 packets' beats are the same. Phases 2 and 3 are new, and so are their
                 register writes, input beats, drop counts and the load of stream 105.
core_reset       In phase 2 the coded streams 31 (S = 8) and 32 (S = 2) start again
                 after the core reset without a start mark. 1.1 decodes them and sends
                 two beats of periodic tracebacks on each, and 1.2 decodes nothing. The
                 blocks have no end mark, so nothing is flushed either (46 beats
                 instead of 50).
mode_change      In phase 1 each of the 160 streams ends its coded traffic with a
                 two-bit S = 8 block without a start mark. The S = 2 block before it
                 has no start mark either, and 1.2 takes it as FEC block 2 of the
                 marked S = 2 block ahead of it, so it decodes as in 1.1. After its
                 end mark the stream is between packets, and the S = 8 block is not
                 decoded: its flush sends one beat with ``out_count`` 0 where 1.1 sends
                 the two bits. The number of beats (1,337) does not change.
===============  =====================================================================

In ``coded_s8`` the CI = 0 packet of stream 12 now loads the coded estimator,
and the beats stay the same. Every other file of the nine runs is the same
as in ``eco/le1m/cases``, and each folder gains ``coded_loads.hex``.

Load records
------------

Each folder holds two records of the estimators' loads, in the model's order
of each stream. Neither load is visible at the ports, so an RTL load check
bound into the context store can compare them with the context write-back.

* ``loads.hex``, the loads of the LE 1M preamble estimator, as in release
  1.1. Only ``le1m_offset`` (streams 80 to 85 and 87 in phase 1) and
  ``coded_s2_packet`` (stream 105 in phase 2) have entries.
* ``coded_loads.hex``, the loads of the coded preamble estimator, one entry
  for each start-of-block mark that loads ``f`` and ``theta``. Only
  ``coded_s8`` (1 load) and ``coded_s2_packet`` (33 loads) have entries.

Both files start with the number of entries. An entry of ``loads.hex`` has
10 hex digits, the layout of release 1.1, and one of ``coded_loads.hex`` has
14, with the seed vector on top:

===========  ==============================================================
bits         field
===========  ==============================================================
11:0         ``theta`` loaded for the next frame, in NCO units
23:12        ``f``, two's complement
24           polarity of the LE 1M preamble (1 for A, 0 for B), 0 in
             ``coded_loads.hex``
27:25        0
35:28        stream
39:36        phase of the run
55:40        seed vector, ``coded_loads.hex`` only: bit ``s`` set for each
             GFSK state ``s`` seeded with metric 0 (the others get 384)
===========  ==============================================================

For example, the entry of ``coded_s8/coded_loads.hex`` is
``030c00c0fd8d5d``: seed vector 0x030C (states 2, 3, 8 and 9), phase 0,
stream 12, ``f`` = 0xFD8 = -40 (-9.8 kHz, on a packet sent at -10 kHz) and
``theta`` = 0xD5D. An LE 1M load seeds states 2 and 3 (0x000C) for
polarity A and states 0 and 1 (0x0003) for polarity B, so ``loads.hex``
needs no seed field.

``G`` = 127 and the cleared staged code bit go into the same write-back as
a coded load. They are not listed, and the bench sees them only through the
decoded bits.
