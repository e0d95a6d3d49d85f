Oahu-MLSE microarchitecture
===========================

The block is one flat level, ``oahu_mlse``, with one module per file under
``rtl/``. This document gives each unit's job and the signals between units.
Every unit runs on clk_core unless stated, resets synchronously with an
active-low ``rst_n`` that it re-times through one register of its own, and
takes ``L`` (lanes, 4, 8 or 16) as a parameter where it needs it. Stream
numbers are 8 bits, frame-buffer and survivor addresses 10 bits
(``4*stream + index``).

Units
-----

==================  =====================  =================================================
instance            module                 job
==================  =====================  =================================================
u_core_reset        mlse_reset_sync        core reset synchronizer and handshake gate
u_reg_reset         mlse_reset_sync        register reset synchronizer and gate (clk_reg)
u_ingress           mlse_ingress           input register, frame assembly, slot flags,
                                           drop rules, frame descriptor FIFO (16 entries)
u_frame_buffer      mlse_frame_buffer      FB0 to FB2, burst reads ahead of ingress writes
u_scheduler         mlse_scheduler         descriptor order, per-stream state and
                                           interlocks, burst sequencing, traceback requests
u_context           mlse_context           CTX0 and CTX1, read at c0, write-back buffer
u_correlator        mlse_correlator        active reference table, ``2L`` complex
                                           multiply-accumulates a cycle
u_derotator         mlse_derotator         NCO phase per symbol, cos and sin table,
                                           ``L/2`` complex rotations a cycle, branch metrics
u_acs_array         mlse_acs_array         metric bank, ``L`` lanes of mlse_acs_lane, code
                                           metrics, decisions, best states, half gap
u_soft_demap        mlse_soft_demap        soft values, despreading, code branch metrics,
                                           phase-loop error
u_survivor          mlse_survivor          SV0 to SV2, decision read-merge-write,
                                           traceback reads
u_traceback         mlse_traceback         traceback engine, 8-beat output FIFO, out port
u_reg_bridge        mlse_reg_bridge        reg port on clk_reg, four-phase crossing
u_regs              mlse_regs              register file on clk_core, shadow table, enables,
                                           control, drop counter
(wrappers)          mlse_sram_256x128,     macro, ICGx1 clock gate, two-flop synchronizer
                    mlse_clock_gate,
                    mlse_sync
==================  =====================  =================================================

Wrappers
--------

``mlse_sram_256x128``: ``clk``, ``en``, ``write``, ``addr[7:0]``,
``wdata[127:0]``, ``rdata[127:0]``. It instantiates ``fakeram_256x128`` as
``u_macro``. ``rdata`` is valid only in the cycle after a read.

``mlse_clock_gate``: ``clk``, ``enable``, ``test_enable``, ``gated_clk``. It
instantiates ``ICGx1_ASAP7_75t_L`` as ``u_icg``, with ``test_enable`` on SE.
The top ties ``test_enable`` to ``scan_en``.

``mlse_sync``: ``clk``, ``d``, ``q``, parameter ``WIDTH``; two flops with
no reset, named ``stage1`` and ``stage2``.

``mlse_reset_sync``: ``clk``, ``rst_n_in``, ``scan_mode``, ``rst_n``,
``gate``. Flops ``stage`` shift the raw reset in; ``rst_n`` is the third
stage, and ``gate`` is a flop that falls one cycle before the units (which
re-time ``rst_n`` once more) enter reset and rises one cycle after they leave.
In ``scan_mode`` ``rst_n`` follows ``rst_n_in`` and ``gate`` is 1.

Signals between units
---------------------

Ingress to scheduler (descriptor FIFO, valid/ready):
``desc_valid``, ``desc_ready``, ``desc_stream[7:0]``, ``desc_slot``,
``desc_mode[1:0]``, ``desc_mark[1:0]``, and ``desc_select[159:0]``, a
registered one-hot copy of the head's stream, so that the scheduler's 160-way
lookups start at a flop.

Scheduler to ingress: ``slot_free``, ``slot_free_stream[7:0]``,
``slot_free_slot`` (a pulse when a burst has read both words of a slot, or
drops its frame).

Ingress to frame buffer: ``fb_write``, ``fb_write_ready``,
``fb_write_addr[9:0]``, ``fb_write_data[127:0]``.

Scheduler to frame buffer: ``fb_read``, ``fb_read_addr[9:0]``. The frame
buffer returns ``fb_read_valid`` and ``fb_read_data[127:0]`` in the next
cycle. Reads are never refused.

Frame buffer to correlator: ``fb_read_valid`` and ``fb_read_data`` feed the
correlator, which the scheduler tells which word is arriving.

Registers to datapath: ``shadow_table[511:0]``, ``commit_pending``,
``commit_done`` (pulse back from the correlator when it has copied),
``bm_shift[2:0]``, ``soft2_shift[2:0]``, ``soft8_shift[2:0]``,
``kp_shift[2:0]``, ``ki_shift[3:0]``, ``kf_shift[2:0]``, ``enable[159:0]``,
``enable_rise[159:0]`` (a one-cycle pulse for each stream whose enable went
from 0 to 1).

Ingress and scheduler to registers: ``drop`` pulses (one per dropped frame),
``busy``.

Scheduler to survivor (decision merge, valid/ready): ``merge_valid``,
``merge_ready``, ``merge_addr[9:0]``, ``merge_mask[127:0]``,
``merge_data[127:0]``. The survivor reads the word, replaces the bits under
the mask, writes it back and pulses ``merge_done`` in request order.

Scheduler to traceback (one job at a time, valid/ready): ``tb_valid``,
``tb_ready``, ``tb_stream[7:0]``, ``tb_mode[1:0]``, ``tb_code`` (code trellis),
``tb_state[3:0]`` (start state), ``tb_pos[5:0]`` (position after the last
step; the walk starts at step ``tb_pos - 1``), ``tb_walk[6:0]`` (steps
walked), ``tb_emit[6:0]`` (oldest steps emitted, 0 to 64), ``tb_first``
(``out_start`` on the first beat), ``tb_last`` (``out_last`` on the final
beat). ``tb_ready`` is 1 only when the engine is idle and the output FIFO has
room for every beat of the job. The traceback pulses ``tb_read_done`` with
``tb_read_stream[7:0]`` once it has read the stream's four survivor words.

Traceback to survivor: ``tb_read``, ``tb_read_addr[9:0]``, ``tb_read_grant``;
the survivor returns ``sv_read_valid`` and ``sv_read_data[127:0]``.

Traceback to the port: ``out_*`` through the output FIFO, and ``out_valid``
gated by the core gate in the top.

Register bridge to registers: ``core_req`` (synchronized level),
``core_write``, ``core_addr[11:0]``, ``core_wdata[31:0]`` (held stable by the
bridge while ``core_req`` is 1), and back ``core_ack`` (level) and
``core_rdata[31:0]`` (held while ``core_ack`` is 1).

Burst datapath
--------------

The scheduler, context, correlator, derotator, ACS array and soft demapper
form one pipeline that the scheduler sequences by cycle. Their inner signals
are chosen inside that group and are documented in the modules; the group
meets the cycle table of the specification and the one-cycle ACS loop.

Release 1.1
-----------

Release 1.1 adds ``u_preamble`` (``mlse_preamble``), the LE 1M preamble
estimator, as a patch on the frozen RTL (``eco/le1m/rtl.patch``,
specification, section LE 1M frequency acquisition). It taps the
correlator's output, takes the context's raw code field and pending bit in
c1, and hands its results to the context's write-back. The other units
change only where they meet it:

==================  ============================================================
unit                change
==================  ============================================================
u_scheduler         ``burst_le_mark``, the LE 1M start mark, carried from the
                    issue to the burst like ``burst_mode``
u_context           ``ctx_code`` and ``ctx_pending`` out in c1 (the pending bit
                    masked for a fresh stream), and the write word's selects:
                    seed metrics, ``theta``, ``f`` and ``G`` on a load, the
                    estimator's code field on a marked frame, bit 253 pending
u_acs_array         ``integral_grown``, the leading half's growth of at least
                    144, beside ``lead_grown``
u_soft_demap        ``f`` keeps its loaded value when ``integral_grown`` is 0
==================  ============================================================

Signals from the estimator to the context: ``est_pending``,
``est_code_write``, ``est_code[69:0]``, ``est_load``, ``est_polarity``,
``est_theta[11:0]``, ``est_freq[11:0]``. They change only in c10 to c22 of
their burst and hold from the write-back in c23 until c26 of the next burst
at the earliest, which the 16-cycle spacing of bursts allows.
