Oahu-MLSE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each row gives the failing
case that was shown, its severity, the fix now in the specification (or the
reason for none) and the test or run that covers it. Runs are those of
*Oahu-MLSE verification plan*; their results are in the run table of
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The two halves of the 16-state trellis never meet in an ACS. On a locked
       LE 1M stream the true half gains about 56 a step and the other 32 to 40,
       so their gap passes 256 within a few frames and a 9-bit modulo compare
       then ranks the wrong half best.
     - high
     - Every comparison across states is made inside one half. A per-stream
       8-bit gap register, updated once a burst from the growth of each half's
       best metric, picks the leading half (specification, GFSK
       add-compare-select). The halves need no common base, so the plan's
       re-basing of the trailing half was dropped.
     - le1m_offset (1,200 symbols, 30-degree phase, noise and frequency
       offset, bit for bit against the model): passes in run
       signoff_freeze
   * - R2
     - Rotation and branch metrics in one cycle before the first ACS step took
       about 1,370 ps at SS with OCV and uncertainty, against 976.6 ps.
     - high
     - The context stores the frame's first phase, so no adder precedes the
       cos and sin table. c1 takes the macro read and the table, c2 the
       partial products, c3 the final add and branch metrics, and the first
       ACS step is at c4. The derotator delivers pattern groups in the order
       the lanes use them.
     - placed timing at SS in run trial_place_l4 and the timing fixes that
       followed; sign-off setup +47.0 ps at SS in run signoff_freeze
   * - R3
     - Coded S = 2 at L = 8 took 14 cycles against the 12 allowed, and at
       L = 4 the load passed 100%.
     - high
     - The next burst's prologue overlaps the current burst's ACS cycles with
       double-buffered branch metrics. Lane occupancy is 8, 11 and 8 or 11
       cycles at L = 8 (specification, Burst schedule).
     - workload (160 streams, coded S = 2, input never idle): 197 Msym/s
       against 160 in run signoff_freeze
   * - R4
     - With out_ready low, a stream's next bursts overwrote survivor words
       that its queued traceback had not read.
     - high
     - A per-stream traceback-pending flag joins the scheduler's interlock
       until the traceback has read the stream's four words.
     - backpressure (long out_ready stalls, back-to-back frames of one
       stream): passes
   * - R5
     - A traceback every fourth frame repeated coded bits, and the first LE 1M
       traceback emitted bits from before the sequence started.
     - high
     - Tracebacks are due by the survivor position (every 16 GFSK or 32 code
       steps), a window flag holds output back until the first full window,
       and out_start marks the first beat of a sequence.
     - enable, coded_s8, coded_s2_packet: pass
   * - R6
     - A mode change inside every coded S = 2 packet reset the NCO, and the
       link layer could not get the CI field in time.
     - high
     - S = 8 to S = 2 keeps NCO and GFSK metrics and restarts only the code
       trellis, from a terminated flush. An end-of-block mark triggers the
       flush at once, ahead of periodic tracebacks.
     - coded_s2_packet (100 kHz offset), mode_change: pass. The model
       decodes such packets in 40 of 40 runs at +-100 kHz with the
       frequency term of the phase loop, which was added for this case
   * - R7
     - Sixteen register writes to the reference table left bursts running on
       a half-written table.
     - medium
     - Writes go to a shadow table, and a commit copies it into the active
       table between two frames' correlations.
     - table_commit: passes
   * - R8
     - in_ready stayed 1 on the edge after reset was asserted, and the
       handshake outputs were unknown while the clock was stopped.
     - medium
     - Superseded by second-review case 5: assertion and release are both
       synchronous, and the gates close before the units enter reset. A
       stopped clock completes no transfer, so the outputs may be unknown
       until it runs (specification, Clocks and resets).
     - core_reset, reg_reset, and the four-state reset simulation: pass
   * - R9
     - Fractional drives are a third or more of a mapped netlist, and most
       have no whole-drive twin, so the kit update could not keep 95% of cells
       in place.
     - high
     - The frozen flow uses the platform's don't-use list of fractional
       drives throughout, so only SDFHx1 scan flops are banned, each padded by
       one site for its swap to SDFHx2.
     - banned-cell count on every placed and routed netlist: 11,444 cells,
       all SDFHx1, in run signoff_freeze
   * - R10
     - With utilization over the free area, 52% gave a core too short for the
       84 um macros.
     - medium
     - Utilization counts cells and macros over the core, the flow's own
       convention.
     - floorplan check in CI and on the routed layout: passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Soft values were taken over the newest symbol of the state, which has
       made only about 11% of its phase change, so coded sensitivity was lost.
     - high
     - The soft value of a symbol is formed after the step whose interval
       holds the main part of its pulse, over the state's older symbol. With
       the pattern labelled around that symbol, a frame yields its own four
       soft values and nothing is carried across frames.
     - coded_s2_packet and coded_s8 against the model, and the model's own
       test decoding the transmitted bits: pass
   * - 2
     - With no frame-start mark, a core reset in mid-frame misaligned every
       later frame.
     - high
     - ``in_first`` marks a frame's first beat. After reset the ingress
       discards beats until a marked one, and every mark restarts the count.
     - core_reset (reset in mid-frame with the source continuing): passes
   * - 3
     - Nothing marked the start of a coded block, so a second S = 8 packet
       could pair its code bits wrongly.
     - high
     - ``in_mark = 1`` on the first frame of FEC block 1 discards the staged
       bit and restarts the code trellis and window.
     - coded_s2_packet (two packets on one stream with a gap): passes
   * - 4
     - The CI flush could wait about 6 us behind 159 periodic tracebacks.
     - high
     - Traceback requests are held per stream, and flushes are served before
       every periodic request.
     - flush_priority (latency under 1,024 cycles checked): passes
   * - 5
     - An asynchronously asserted gate changed the handshake outputs inside
       the neighbours' setup window.
     - medium
     - Reset assertion is synchronized too, and the gates are flops on the
       port's clock that close before the units enter reset.
     - core_reset, reg_reset: pass
   * - 6
     - An S = 2 packet ends half way through a frame, and the flush came one
       code step late, on noise.
     - medium
     - ``in_mark = 3`` says that only symbols 0 and 1 belong to the block; the
       frame then runs one code step and flushes from state 0.
     - coded_s2_packet and coded_s8 (blocks ending in a half frame): pass

Review of the first sign-off
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A pending row stood for the limits' cell figure, which is a ceiling of
       twice the plan's estimate and no miss.
     - low
     - The row was removed. The plan's estimate and the measured count stand
       in the specification (Sizing).
     - the lock check of every CI run
   * - 2
     - A surviving mutant of the survivor merge handshake was argued harmless
       at L = 4, not shown.
     - medium
     - A check bound into the scheduler fails a run whenever a merge is
       offered while the survivor store is not ready, the condition that the
       mutant needs to matter.
     - ``make merge-check``: 12 of 12 bench runs hold it, and all 12 fail on
       ``tests/faults/merge_ready.patch``
   * - 3
     - The frequency offset that each mode tolerates was not stated, and LE 1M
       failed to pull in at +20 kHz in 15 of 40 model runs.
     - medium
     - The lock range of each mode is measured and stated (specification,
       Lock range). LE 1M's pull-in stays an open item, since the RTL is
       frozen.
     - ``python3 model/lock_range.py`` (40 seeds per offset, both signs)

Kit-update ECO review
---------------------

The ECO plan was reviewed in the same way, by reading the requirements, the
plan's section on the kit-update ECO, the installed kit's files and the
sign-off command's help. Runs ``eco_first`` and ``signoff_clean`` are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ban rule listed xp25 to xp75 and missed xp2 (NAND5xp2, NOR5xp2),
       and a stock adder map or a repair could place HAxp5 or a fractional
       CKINVDC inverter, which have no whole-drive twin in place.
     - high
     - One rule (``x``, digits or none, ``p``, digits) serves the kit's list,
       the frozen count and the ECO count, from ``scripts/count_banned.py``.
       The frozen flow keeps every banned type but SDFHx1 out from synthesis
       on, and the swap stops on a banned cell without a twin.
     - the kit's list with 71 cells in each Vt (specification, Kit update);
       frozen count 11,452 SDFHx1 and nothing else (``make banned-final``);
       ECO count 0 in the DEF and the netlist (``make eco-measure``)
   * - E2
     - The swapped flops' D, QN, SI and clock leaf nets must be routed again,
       and repairing hold before that, with 3.5 ps in hand, or signing off
       without timing the new wires would let their delay slip past.
     - high
     - Swap, route those nets (clock leaves first), extract with the updated
       rules, then time and repair (hold to 10 ps), route the changes,
       extract and time both modes at both corners, in rounds until clean.
       The sign-off command's timing group runs before the whole run.
     - ``eco_first``: table of setup and hold after each stage; hold at FF
       in shift went from +4.1 ps after the new routes to +13.9 ps; timing
       group passed before the whole run
   * - E3
     - With taps counted and added buffers left out, 3,400 moved cells and
       1,200 added buffers would read 95.07% kept, while the logic cells
       alone read 94.85% of the frozen count and 93.2% of the ECO's.
     - medium
     - Taps, endcaps and fill are out of every count, and kept instances must
       be at least 95% of both the frozen and the ECO counts.
     - ``make check-faults``: a DEF with 5.1% of cells moved and one with
       3,632 added buffers (still 100% of the frozen count) both fail;
       ``eco_first``: 100% of the frozen and 97.46% of the ECO count
   * - E4
     - With ``scan_en`` held at 1, OpenROAD's timer passes no rising edge
       through the clock gates whose test enable it drives, so the scan links
       behind them would first be timed at sign-off (run ``eco_findings``
       counted 3,287 such flops; the router's timer and the sign-off command
       time them).
     - medium
     - The ECO times and repairs shift with ``scan_en`` free, in the same
       session as the functional mode, after every routed stage.
     - ``eco_first``: shift hold at FF +13.9 ps in the flow and +13.8 ps in
       the sign-off command's timing group
   * - E5
     - SDFHx2 puts its QN into the site that was free on the right of
       SDFHx1, and a wire of another net left there on M1 would short.
     - medium
     - Every net of another cell with a first-metal shape inside a swapped
       flop's new outline is listed from the frozen DEF and routed again with
       the changed nets. Signals route on M2 to M7, and the list was empty.
     - ``eco_first`` and ``signoff_clean``: routing, DRC and LVS clean in
       the ECO sign-off

LE 1M frequency ECO review
--------------------------

Release 1.1's plan came with five findings, L1 to L5, from a review of the
1.0 specification, model and phase-loop RTL. The algorithm and the ECO
method of the specification (sections LE 1M frequency acquisition and
Functional ECO) were then reviewed again, before the RTL, from the
requirements, the plan's section and the specification changes alone, with
cases worked through a copy of the model. That review gave L6 to L18. Runs
``lock_range_1_0``, ``lock_range_1_1``, ``drift_1_1`` and ``preamble_study``
are in ``runs/lock_range_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Loading ``f`` alone at the second preamble frame's write-back leaves
       the trellis on metrics, survivors and ``G`` built with the old
       rotation.
     - high
     - Load ``f``, ``theta`` and a trellis seeded from the preamble's end,
       from the preamble alone.
     - ``preamble_study``: ``f`` alone failed 1 to 13 of 40 runs at every
       offset from 50 to 150 kHz, the full load none; ``lock_range_1_1``
   * - L2
     - The 1.0 lock range was measured from fresh streams, while a live
       stream's ``f`` walks on noise between packets.
     - high
     - Lead-ins in every lock-range run; the load from the preamble alone;
       the integral term gated by the leading half's growth; 1.0's figure in
       the README.
     - ``lock_range_1_0`` (LE 1M fails 39 of 40 at 0 kHz after 10 ms of
       noise) and ``lock_range_1_1`` (none from -240 to +240 kHz after each
       lead-in)
   * - L3
     - Derotated phasors carry the loop's phase steps, and a residual
       estimate added to a walked ``f`` lands far off.
     - medium
     - Raw correlations of fixed patterns ahead of the NCO, and an absolute
       ``f``.
     - ``preamble_study`` error budget; ``lock_range_1_1`` after noise; bench
       run ``le1m_offset`` phase 1 (noise lead-ins)
   * - L4
     - A mark on a data frame of 0x00 or 0xFF loads ``f`` at the ambiguity
       edge and reseeds the trellis in mid-packet.
     - medium
     - A preamble check before the load. The magnitude check of the plan
       (each symbol's pattern against its middle flipped) rejected 10 and 11
       of 200 true preambles at -150 and +150 kHz, so the check tests that
       patterns 5 and 2 trade places from symbol to symbol.
     - model test of false marks; bench run ``le1m_offset`` phase 1 (marks on
       0x00, 0xFF, random and half-alternating frames load nothing)
   * - L5
     - Resynthesizing a changed unit renames its cells and keeps about 65%
       of them in place.
     - medium
     - The estimator synthesized alone, edits to existing units by script,
       the edited netlist proved equal to the patched RTL.
     - ``le1m_first`` and ``signoff_clean_1_1``: 2,421 estimator cells and
       312 edit cells, kept 99.95% and 95.35%, the edited netlist proved
       against the patched RTL, and the sign-off command's equiv and rtl
       checks passed
   * - L6
     - The integral gate at growth 160 depends on the signal level. At
       amplitude 16 a locked signal grows by about 158, so LE 1M lost its
       frequency tracking: marked packets at amplitude 16 and noise 3 failed
       8 to 16 of 40 runs, and 40 of 40 with 50 kHz of drift
       (``preamble_study``).
     - high
     - Gate the integral term at 144 and keep the frequency term at 160.
     - ``preamble_study``: at most 1 of 40 failed at amplitude 16 with the
       gate at 144; the noise walk stayed at 0 at noise 6 and within -29 to
       +19 kHz at noise 12
   * - L7
     - A full complex multiplier and two 12-step CORDICs may not fit 2,500
       cells.
     - high
     - Eight CORDIC steps (0.45 degrees left, ``f`` rms 1.5 kHz either way),
       shared magnitude unit, the multiplier and CORDIC shared where the
       schedule allows, and the count taken at the first synthesis.
     - 2,421 cells at the first synthesis, budget 2,500 (``le1m_first``)
   * - L8
     - A mark on a payload pair that alternates like a preamble passes the
       check, and the seed's phase state 0 disagrees with the survivors'
       phase in about half the cases, so 15 of 40 such packets lost the bit
       just before the load (the review's runs; the project's model runs saw
       one lost bit at one of three places at +100 kHz).
     - medium
     - None in 1.1. The mark contract puts marks on preambles only, and the
       fix (seed phase state 0 or 2, whichever the frame's metrics favour,
       and turn ``theta`` by half a turn for 2) needs a metric compare in the
       context write path. The interface states the outcome.
     - listed in the README and the interface
   * - L9
     - After a disable and re-enable the SRAM still holds the pending bit of
       a marked frame, and the old word is not read as zero.
     - medium
     - The pending bit is masked for a stream without its valid flag, like
       the rest of the word.
     - the model (a fresh sequence clears it); the RTL's context edit
   * - L10
     - The CORDIC's widths were not given, and with 16-bit ``x`` and ``y``
       19,981 of 20,000 full-scale angles came out wrong (the review's run).
     - medium
     - 17-bit ``x`` and ``y``, a 16-bit modular angle, ``y >= 0`` positive.
     - the specification; the estimator's RTL against the model
   * - L11
     - About 290 new flops placed together would land on one clock leaf and
       one scan chain.
     - medium
     - Leaf buffers cloned where a leaf would exceed the tree's bounds, and
       the new flops spread over the nearest chains.
     - ``signoff_clean_1_1``: clocks passed (clk_core skew 29.4 ps); five
       leaf buffers cloned; 304 flops over 14 chains, the longest now 805
       (1.0: 784, which the review's bar of no longer chain could not keep);
       scan shift through all 16 chains
   * - L12
     - The load was never run with the 1010 preamble.
     - medium
     - Odd seeds send 1010 in every lock-range run, and the bench sends both.
     - ``lock_range_1_1``; bench run ``le1m_offset`` phase 1
   * - L13
     - At low signal-to-noise the preamble check misses some preambles: at
       noise 18, 4 of 40 were missed and 6 of 40 packets failed at -150 kHz
       (``preamble_study``).
     - low
     - Stated in the error budget; a smaller margin would let more data
       frames load.
     - ``preamble_study``, table of weak and noisy packets
   * - L14
     - Marks 2 and 3 in LE 1M had no stated outcome.
     - low
     - They count as no mark, as in 1.0.
     - the interface and the specification
   * - L15
     - The specification named patterns 0 and 7 that the estimator does not
       use, and gave two figures for the kept-share allowance.
     - low
     - Patterns 2 and 5 only; one allowance, 5% of 67,745.
     - the specification
   * - L16
     - Some quoted figures did not match the model.
     - low
     - Every figure is taken from a named run.
     - ``lock_range_1_0``, ``preamble_study``
   * - L17
     - The coded modes' comparison with 1.0 after an earlier packet is
       decided by noise at 40 seeds, and both releases fail coded packets
       after a packet at the other end of the ladder.
     - low
     - The miss is listed with its figures.
     - ``lock_range_1_1``; README
   * - L18
     - The kept share is measured against the 1.0 ECO database only.
     - low
     - The measure is against the 1.0 ECO database, as the plan sets it, and
       the share against the first sign-off database is reported beside it.
     - ``le1m_first``: 99.95% and 95.35% against the 1.0 ECO, 99.98% and
       92.95% against the first database

Coded-mode frequency ECO review
-------------------------------

Release 1.2's plan came with five findings, C1 to C5, from a review of its
first version, which returned ``f`` toward 0 on noise and added spare cells.
The specification section Coded-mode frequency acquisition (release 1.2) was
then reviewed again, before the RTL, from the requirements, the plan's
section and the specification changes alone, with cases worked through a
small model of the estimator written from the specification. That review
gave C6 to C14. Its own figures were used to find the cases; the figures
below come from the project's runs ``lock_range_weak_1_1`` and
``lock_range_weak_1_2`` (``runs/lock_range_weak_1_1.rst``,
``runs/coded_study.rst``), ``coded_study``, ``coded_study_2``,
``coded_study_2_test``, ``coded_study_2_leak``, ``coded_rtl_first``,
``coded_rtl_third``, ``coded_eco`` and ``signoff_coded_first``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Decaying ``f`` on noise loses the offset of a device heard again after
       a short gap.
     - high
     - ``f`` is held between packets as in 1.1, and each packet's offset is
       taken from its own preamble. The same-device lead-in joins the
       target.
     - ``lock_range_weak_1_2``: no failure after the same device at any
       amplitude; ``coded_study``: the decay with ``k = 3`` failed up to 13
       of 40 at amplitude 24 where 1.1 failed none
   * - C2
     - The first target, at amplitude 64 only, left out the weak packets of
       a long-range gateway.
     - high
     - The estimate is taken from angles of normalized products, and the
       target covers amplitudes 64, 24 and 16.
     - ``lock_range_weak_1_2``: all 15,600 coded packets decoded; 1.1 on
       the same seeds (``lock_range_weak_1_1``) failed up to 40 of 40 at 16
   * - C3
     - The decay also loses weak packets, and a fallback counter had no room
       in the context word.
     - medium
     - The decay is rejected with the project's own figures, and the
       estimator's state is sized and placed: 72 bits in the code field
       between packets and two state bits (255:254).
     - ``coded_study``: S = 8 at amplitude 16 and +150 kHz heard again
       failed 3, 2 and 0 of 40 with ``k`` = 3, 4 and 5 (1.1 none); the
       specification's field table
   * - C4
     - Spare cells and the estimator would not fit the 95% measure.
     - medium
     - No spare cells in 1.2. The kept share is measured against the 1.1
       database, of both counts, with the shares against the 1.0 ECO and
       the frozen reference beside it. A cell budget is stated before the
       RTL: 2,300 for the estimator, 300 for the edits.
     - ``coded_eco``: 99.71% of the 1.1 cells kept, 95.98% of the 1.2
       count (99.81% and 91.65% against the 1.0 ECO, 99.85% and 89.35%
       against the frozen reference, for information);
       ``coded_rtl_third``: the estimator is 2,130 cells, within its
       budget. The edits take 336 cells in the netlist against the 300
       stated (about 140 at synthesis), listed in ``runs/coded_eco.rst``
   * - C5
     - The frozen check's placement item fails on any moved start cell, and
       the kit has no MUX cell for spare groups.
     - low
     - The level's ``[frozen]`` table keeps ports, pins, pin order and
       outline against the 1.1 database; no spare groups.
     - ``signoff_coded_first``: the frozen check passed 4 of 4 items
       (ports, pins, pin order, outline against le1m_5_final)
   * - C6
     - A marked frame of 1100 (access-address bit 0 = 1, as in connections
       and direct test mode) turns the base phase by 0, not by half a turn,
       so the loaded phase was half a turn off. Every earlier run used the
       advertising address, whose marked frame is 0011.
     - high
     - Seed 0 in GFSK states 2, 3, 8 and 9 (the 0011 and the 1100 case),
       384 in the others, so no decision on the marked frame is needed.
     - ``coded_study_2_test`` with address 0x71764129: ``theta`` rms at
       amplitude 16 from 174.5 to 7.0 degrees; model test of both kinds;
       ``make coded-load-check`` on streams 106 and 107 (seed vector 030c).
       The wrong seeds had cost no packet in the model (65 and 281 of 400
       failed at 9.0 and 6.3 dB, against 65 and 280), because the trellis
       recovers from the half turn
   * - C7
     - Every figure was at Es/N0 of 17.6 dB or more. At lower SNR one frame
       that fits neither kind cleared the run, and few packets loaded.
     - high
     - One miss keeps the run as the expected kind, a second clears it. The
       low-SNR figures and the decode limit of 1.1 are stated.
     - ``coded_study_2``: at amplitude 16 and noise 8 and 11 (9.0 and 6.3
       dB) 396 and 352 of 400 loaded (306 and 142 before), and 1.2 failed
       59 and 276 where 1.1 failed 320 and 380; noise passes the check 25
       and 16 times in 800,000 frames (1 and 2 before)
   * - C8
     - The estimator assumes that the frames before the mark are tagged
       S = 8 and timed to the frame grid.
     - medium
     - Stated as part of the mark contract (interface, section Coded start
       mark). A packet that breaks it runs as in 1.1.
     - not measured in the project's model (open)
   * - C9
     - The burst work, built as listed, would not fit the kept share; the
       sharing was left open.
     - medium
     - Budget stated before the RTL. The third RTL version borrows the LE
       1M estimator's sample register, magnitude and both CORDICs in coded
       bursts and rebuilds its own datapath around them.
     - ``coded_rtl_third``: 2,130 cells against 2,300 (met; the second
       version, ``coded_rtl_second``, had 3,172), and the ECO's kept share
       of 95.98% in ``coded_eco``
   * - C10
     - A packet abandoned after FEC block 1 leaves the stream in state 2,
       so the next packet loads nothing.
     - medium
     - The mark contract asks for end-of-block marks on both blocks, also
       when a packet is abandoned. The design does not leave state 2 on its
       own.
     - interface, section Coded start mark; a lost mark still costs the
       next packet its load (open)
   * - C11
     - Stopping the code trellis between packets changes the beats: no
       beats outside a block, and an unmarked block flushes empty.
     - medium
     - Accepted: the code field is the only room for the estimator, and
       the bits between packets decode noise. The rules are in the
       interface and the specification, and the 1.2 cases hold them.
     - ``eco/coded/cases`` (``coded_s2_packet``, ``core_reset``,
       ``mode_change``); ``coded_rtl_first``: 12 of 12 bench runs
   * - C12
     - A change between S = 8 and S = 2 in state 0 would restart the code
       over the estimator's sums, and the field's value on entering state 0
       was not stated.
     - medium
     - In state 0 such a change neither flushes nor restarts; the write-back
       that enters state 0 writes bits 215:144 as zero.
     - model test of mode changes between packets; stream 108 of
       ``coded_s2_packet`` (``coded_rtl_second``: no beat, one load)
   * - C13
     - Weak drifting packets: 1.2 failed 28 and 32 of 40 S = 8 packets
       drifting upward from +100 and +150 kHz where 1.1 failed 1 and 2.
     - medium
     - Not fixed. 1.1 decodes them in its false lock 125 kHz below the
       carrier. A leak of a half on ``S4`` cut the weak drift failures from
       363 to 191 of 800 but doubled the noise error (2.08 kHz rms, 8.5 kHz
       worst at amplitude 16) and raised failures at 9 dB from 59 to 81 of
       400, so it was rejected.
     - ``coded_study_2_leak``; listed in the README (open)
   * - C14
     - With every coarse term zero the check passed (0 >= 0) and loaded
       ``f`` = +68.8 kHz from the CORDIC of (0, 0).
     - low
     - The check requires ``M >= 64``.
     - model tests (minimum ``M``, silence loads nothing)

Power re-spin review
--------------------

The power plan of release 2.0 was reviewed before its RTL by one reviewer,
who read the requirements, the architecture plan and *Oahu-MLSE
specification*, section Power re-spin (release 2.0), with the sections it
rests on (Burst schedule, Memories, Hazards and interlocks, Clocks and
resets). The plan was checked against the committed RTL of the new level
(release 1.2 with its patches folded in), the Liberty of the macro and of
ICGx1 and the worst paths of run ``signoff_clean``, and a small simulation of
the frame buffer with the macro model was run for Q5. No flow was run, and
findings that the plan had already taken in are not repeated.

Rows P1 to P5 come from the earlier review of the architecture plan's
section on the re-spin, which read the released project and the sign-off
command's rules and ran no flow. Rows Q1 to Q5 come from the review of the
power plan. The fix column gives what the level now does.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 34 16

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - No clock gate beside a macro meets the 60 ps clock slew at TT on the
       25 fF clock pin (ICGx1 about 175 ps, ICGx5 about 74 ps), and the
       frozen flow hangs each macro clock pin on the nearest ungated leaf,
       which would bypass a gate in the RTL.
     - high
     - Each gate drives a BUFx16f beside the pin (``mlse_clock_buffer``),
       and the gate hangs one tree level above the leaves. The frozen
       flow's step does not run on the level.
     - clock slew 36.2 ps at TT (``flow_timing3``); SRAM arrivals 15 to
       30 ps after their flops at SS (``r2_layout``); ``make
       r2-macro-gates`` on the final DEF, seen failing on a macro moved to
       another's buffer
   * - P2
     - Spare flops and gates without a clock fail the sign-off's
       constrained check, tied gates are constant outputs for the
       structure check, and a wrapper without procedures is held to
       toggle coverage.
     - high
     - Spare flops and gates are sinks of the clk_core tree on ungated
       leaves, the flops are on the chains, and every group has its own
       tie cell. Coverage passed without an exclusion, so the
       configuration has none.
     - sign-off timing groups (``flow_timing3``); coverage on the final
       RTL (``r2_rtl``); ``make r2-spares`` and ``make r2-spare-clocks``
   * - P3
     - A bank gated by its load enable alone keeps its flags through the
       synchronous reset and through a stream's re-enable.
     - high
     - Every bank enable is the OR of the synchronous reset and every
       writer of the bank, the stream's enable rising among them.
     - ``core_reset``, ``reg_reset`` and ``enable`` bench runs on the
       final RTL (``r2_rtl``); the sign-off's gate-level runs from random
       starts and all ones; the reset simulation on the final netlist
   * - P4
     - The bench already has its twelve runs, and a power-only enable
       gives mutants that change no output, so one new survivor can drop
       the mutant check below its bar.
     - medium
     - Every gate is its group's only enable. The mutant and coverage
       checks ran on the folded RTL before any power change and on the
       final RTL after. No stronger case was needed to pass, so none was
       proposed beside the locked bench.
     - ``r2_fold``: 27 of 30 and 18 of 20; ``r2_rtl``: 26 of 30 and 17
       of 20, at the bars, with survivor 109 (a macro gate held open) a
       power-only mutant (Q5)
   * - P5
     - With the 80 clk_reg flops on a chain of their own, no balance of
       5% over all 16 chains is possible.
     - medium
     - The balance is held over the 15 clk_core chains.
     - ``make r2-chains``: 827 to 828 flops, spread 0.08%
   * - Q1
     - A frame-buffer gate opens on the wrapper's access enable, which comes
       from the scheduler's ``issue`` through ``fb_read``. That cone ends the
       worst path of the kit-update ECO under the updated kit (+46.2 ps at
       SS, ``desc_select`` into the third frame-buffer macro), where the
       macro clock lay 23 ps after the flops. A gate hung one level above
       the leaves gets its clock about 55 ps ahead of the flops at SS (a
       BUFx4 leaf), and ICGx1 needs about 45 ps of enable setup against the
       macro's 50 ps, so the same path ends near -25 ps against the +30 ps
       target. The bank enables carry the same ``issue`` and flush-request
       terms to gates that stand two cells ahead of their flops (the gate,
       and the buffer that ICGx1 needs to drive a bank within the 60 ps
       slew), so those paths lose about 100 ps against their present paths
       into the flops.
     - high
     - Proposed: every gate enable from flops (a superset of each macro's
       accesses, a bank opened while its stream waits at the head of the
       queue). Taken instead: the enables stay exact, each bank gate
       stands beside its flops and drives them without a buffer level, and
       each macro gate hangs one tree level above the leaves, so the issue
       cone keeps its budget. The flops-first enables stay the fallback.
     - sign-off timing of the level's layout (run ``flow_timing3``):
       every setup and gating item passes, worst setup +64.7 ps at SS,
       hold +10.1 ps
   * - Q2
     - Under the plan's own rule every one of the 23 bits that a stream's
       writers touch keeps its hold path. Reset opens the bank without
       writing the 17 bits that have no reset (``mode``, ``pos``, ``best``
       and the rest), and every other writer leaves most fields alone
       (``valid`` is written only by reset, issue and the enable's rise).
       The gate is therefore not the bank's only enable, and a wider enable
       changes no output. A mutant that turns ``retire && retire_stream ==
       s`` into an OR in one bank's enable clocks that bank on every retire,
       every field keeps its value, and the locked testbench passes. The
       reason that the architecture plan gives for its mutant plan (no hold
       multiplexer, so a stuck enable shows in the data) does not hold for
       the banks.
     - medium
     - State that the banks keep their hold paths and that their gates are
       power enables. Keep the 160 enables in one module, and propose beside
       the locked testbench a bound check that fails when a bank is clocked
       in a cycle that its stated enable does not name. A narrower enable
       already shows in the data.
     - the mutant check on the banked RTL (``r2_rtl``: no survivor in the
       bank enables); the bank enable check (``make r2-bank-check``), with
       a widened enable as its failing case
   * - Q3
     - The plan's 27 bits a stream (about 4,300 flops) add up only with
       ``flush_behind``, ``periodic_behind`` and ``candidate_select``. The
       first two are rewritten for all 160 streams on every traceback accept
       and the third on every cycle, so they break the rule that every
       writer addresses one stream, and inside banks with the listed
       writers they freeze. With the marks left at stream 100, stream 120
       served and requests from streams 5 and 110, the arbiter serves 110
       before 5. Once every stream has been served its own mark stays set,
       and the round robin becomes a fixed priority. Left out of the banks,
       the banks hold 3,680 flops and save about 4.5 mW, not 5.0.
     - medium
     - Bank only the 23 bits that are written one stream at a time. The two
       160-bit mark vectors take one gate of their own, opened by reset and
       by any accept, and ``candidate_select`` stays on the free clock. The
       bank and tree savings are restated from 3,680 flops.
     - ``r2_rtl``: 23 flops a stream in the banks and the two marks behind
       a gate of their own; the power table by unit (``make
       r2-power-table``)
   * - Q4
     - Spare flops and gates hang on the nearest ``clk_core`` leaf, and the
       leaves behind the 160 bank gates and the 45 unit gates are gated.
       The scheduler's 4,160 banked flops, a third of the block's, stand
       beside the context pair, so a spare group there is likely to find a
       bank leaf nearest. Its flop is then clocked only when that stream's
       bank opens, a few cycles in every 160 bursts. Scan shift opens every
       gate, so the chain test and the shift simulation pass, and the fault
       shows only when a metal-only ECO uses the flop.
     - medium
     - Every spare clock pin hangs on the nearest ungated leaf, one whose
       path to the ``clk_core`` port passes no clock gate.
     - ``make r2-spare-clocks``: 128 spare clock pins on 67 ungated
       leaves of the final layout; seen failing on a spare flop moved
       behind a gate
   * - Q5
     - The plan says that a stuck macro gate shows in the read data. That
       holds for a gate stuck shut, not for one stuck open. With the chip
       enable tied high, an extra edge with the write pin low is a read that
       nothing takes, because every consumer takes a macro's word in the
       cycle after its read. In a simulation of the frame buffer with the
       macro model, 5,010 random reads gave no wrong word with the gates
       held open and 5,010 wrong words with them shut on reads. An open
       macro costs about 2.6 mW, so two of them leave the level at about
       48.4 mW, under its 50 mW, and the macro gate check only looks at the
       netlist.
     - low
     - The sentence is limited to a gate stuck shut. A check on the
       activity of the power run compares each macro's clock edges with the
       count that its stated enable allows, and fails on any excess.
     - ``make r2-macro-edges`` on the whole sign-off's workload run, seen
       failing with one gate held open and on release 1.2's run
