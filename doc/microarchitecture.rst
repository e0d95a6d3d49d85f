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
u_scheduler         mlse_scheduler         descriptor order, set-aside frames, per-stream
                                           state and interlocks, burst sequencing,
                                           traceback requests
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
u_regs              mlse_regs              register file on clk_core, shadow table,
                                           control, drop counter
u_enables           mlse_stream_enables    the five stream enable words and their rises,
                                           beside the scheduler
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
``desc_mode[1:0]``, ``desc_mark[1:0]``, and for the scheduler's own one-hot
copy of the head's stream (``desc_select``, loaded as the ingress loads its
head) ``second_stream[7:0]``, ``push_stream[7:0]``, ``desc_count[4:0]`` and
``push_waiting``. The copy sits beside the per-stream state, so that the
scheduler's 160-way lookups start at a flop and only stream numbers cross
from the ingress.

Traceback to scheduler: ``out_full``, high while the output FIFO has no room
for a traceback's four beats. The scheduler sets no queue head aside then.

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
``kp_shift[2:0]``, ``ki_shift[3:0]``, ``kf_shift[2:0]``.

Registers to stream enables: ``enable_write``, ``enable_word[2:0]`` and the
bridge's ``core_wdata``; back comes ``enable_read[31:0]``, the addressed
word. The enables give the scheduler ``enable[159:0]`` and
``enable_rise[159:0]`` (a one-cycle pulse for each stream whose enable went
from 0 to 1), and the ingress ``stream_enabled`` for the stream of its head
beat (``enable_stream[7:0]``). The enables sit with the scheduler, so that
the 320 bits do not cross the south band under the macros.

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

Release 2.0
-----------

Release 2.0 is the power re-spin, the level ``oahu_mlse_r2`` (*Oahu-MLSE
specification*, section Power re-spin (release 2.0)). Its RTL is the tree
``r2/rtl``, which holds release 1.2's sources with the patches of
``eco/le1m`` and ``eco/coded`` folded in, one module per file as under
``rtl/``, and two new modules: ``mlse_clock_buffer``, a BUFx16f as
``u_cell``, and ``mlse_spare_group``. Nine files are release 1.2's as they
were, among them the derotator, the traceback, both register units and
``mlse_clock_gate``. The units keep their jobs and the signals between
them. The frame buffer, scheduler, ACS array, soft demapper and LE 1M
estimator gain a ``test_enable`` input, which the top ties to ``scan_en``.
Otherwise the changes move register groups behind clock gates:

==================================  =====  =====================  ====================================
gate                                flops  registers              opened by
==================================  =====  =====================  ====================================
``u_gate`` in each SRAM wrapper     macro  the macro, through     the wrapper's ``en``, a read or a
                                           ``u_buffer.u_cell``    write of that macro
u_scheduler.stream_bank[s].u_gate   34     stream ``s``'s state   the reset or a writer of stream ``s``
u_scheduler.u_issue_gate            179    issue registers and    ``issue``
                                           entry fields
u_scheduler.u_start_gate            18     ``burst_*`` fields     ``start_c1``
u_scheduler.u_front_gate            266    merge queue front      a pop, or a push into the front
u_scheduler.u_back_gate             266    merge queue back       a push behind the front
u_scheduler.u_offer_gate            38     traceback job fields   ``offer``
u_scheduler.u_job_behind_gate       159    round-robin marks      an accepted traceback job
u_scheduler.u_pick_behind_gate      159    round-robin marks      a set-aside frame issued or dropped
u_ingress.g_slot_bank[b].u_gate     32     slot flags of streams  the reset, or an allocation, slot
                                           ``16b`` to ``16b+15``  release or partial drop in bank ``b``
u_ingress.u_entry_gate              208    descriptor FIFO        ``push_waiting``
u_ingress.u_head_gate               13     FIFO head              a new head (second word or push)
u_scheduler.u_select_gate           160    ``desc_select``        the same loads as ``u_head_gate``
u_enables.g_word[i].u_gate          32     enable word ``i``      the reset, or a write of the word
u_correlator.g_frame[h].u_gate      128    frame word ``h``       ``fb_read_valid`` on half ``h``
u_soft_demap.u_last_gate            208    last symbol            a rotated symbol 3
u_soft_demap.u_trace_gate           128    error candidates and   ``gfsk_done``
                                           path counts
u_soft_demap.u_step_gate            32     step decisions         ``dec_valid`` without ``dec_code``
u_acs_array.u_store_gate            72     code store             ``store_init`` or ``code_end``
u_acs_array.u_snap_gate             147    snapshot               ``step_end``
u_acs_array.u_group_gate            62     group maxima           ``snap_fresh``
u_preamble.u_z_gate                 48     z(m)                   cycle 1 or ``c5_now``
u_preamble.u_late_gate              32     late z                 cycles 11 and 15
u_preamble.u_sum_gate               38     sum S                  cycle 1, or ``at_c5`` or ``at_c2``
                                                                  with ``mac_on``
u_spare[g].u_group.u_gate           none   nothing                never (enable tied low)
==================================  =====  =====================  ====================================

Flops are counted on the synthesis netlist of run ``r2_rtl``, and for the
gates that the mends added or changed on that of ``r2_mend_layout``. The eight
wrappers are ``u_fb0`` to ``u_fb2``, ``u_ctx0``, ``u_ctx1`` and ``u_sv0``
to ``u_sv2``. Each gate drives ``u_buffer.u_cell``, which drives the clock
pin of ``u_macro``, and ``ce_in`` is tied high. A frame-buffer macro opens
on its exact access (``fb_read`` or the ingress write), and a bank on
``issue`` and ``request_flush`` themselves. The earlier terms from flops
that the specification gives for these gates under Gate enables (the head
descriptor's words, ``desc_valid`` with ``desc_select``) are not used. The
final layout meets setup with these enables, with +53.8 ps at SS.

A stream bank holds the 34 bits of one stream (valid, busy, periodic,
flush, reading, code restart, the two flush flags, mode, position, window,
first, staged and best state, and the two set-aside frames' waiting flags,
order, modes and marks). Its writers are issue or drop of its frame, a
queue head set aside, retire, burst done, traceback accept, flush request,
traceback read done and the rise of the stream's enable. Every field keeps its hold path, so the gate is a power
enable only.

The LE 1M estimator's CORDIC keeps its arc constant in ``step_arc``, a
14-bit register on the free clock, loaded each cycle with ``arc`` of the
next step count. The ``u_angle`` and ``s_angle`` adders read it in place of
the decode from ``step_count``.

The top holds 64 spare groups ``u_spare[g].u_group``. Each has two INVx2,
two BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, a DFFHQNx1 and a clock gate
whose test enable is ``scan_en``. The flop and the gate take clk_core, the
inputs are tied low and the outputs left open.

Synthesis of the mended RTL gives 308 clock gates: the 45 of release 1.2,
8 macro gates, 160 bank gates, 31 on other register groups and 64 spare
gates. The clock report of its final layout (run ``r2_mend_layout``)
counts 236 gates with flops behind them, 11,536 flops in all, at most 512
behind one gate.
