// Oahu-MLSE top level

module oahu_mlse #(
  parameter int L = 4
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_stream,
  input  logic [1:0]   in_mode,
  input  logic         in_first,
  input  logic [1:0]   in_mark,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [15:0]  out_data,
  output logic [7:0]   out_stream,
  output logic [1:0]   out_mode,
  output logic [4:0]   out_count,
  output logic         out_start,
  output logic         out_last,

  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan inputs are read only once the layout flow has stitched the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets and handshake gates
  logic core_rst_n_sync;
  logic core_gate;
  logic reg_rst_n_sync;
  logic reg_gate;

  mlse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n_sync),
    .gate      (core_gate)
  );

  mlse_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_n_sync),
    .gate      (reg_gate)
  );

  // Gated handshakes
  logic in_valid_gated;
  logic in_ready_raw;
  logic out_valid_raw;
  logic out_ready_gated;
  logic reg_req_gated;
  logic reg_ack_raw;

  assign in_valid_gated  = in_valid & core_gate;
  assign in_ready        = in_ready_raw & core_gate;
  assign out_valid       = out_valid_raw & core_gate;
  assign out_ready_gated = out_ready & core_gate;
  assign reg_req_gated   = reg_req & reg_gate;
  assign reg_ack         = reg_ack_raw & reg_gate;

  // The layout flow stitches the chains and replaces this tie.
  assign scan_out = 16'd0;

  // Ingress to scheduler
  logic         desc_valid;
  logic         desc_ready;
  logic [7:0]   desc_stream;
  logic         desc_slot;
  logic [1:0]   desc_mode;
  logic [1:0]   desc_mark;
  logic [7:0]   second_stream;
  logic [7:0]   push_stream;
  logic [4:0]   desc_count;
  logic         push_waiting;

  // Scheduler to ingress
  logic         slot_free;
  logic [7:0]   slot_free_stream;
  logic         slot_free_slot;

  // Ingress to frame buffer
  logic         fb_write;
  logic         fb_write_ready;
  logic [9:0]   fb_write_addr;
  logic [127:0] fb_write_data;

  // Scheduler to frame buffer, frame buffer to correlator
  logic         fb_read;
  logic [9:0]   fb_read_addr;
  logic         fb_read_valid;
  logic [127:0] fb_read_data;

  // Registers to datapath
  logic [511:0] shadow_table;
  logic         commit_pending;
  logic         commit_done;
  logic [2:0]   bm_shift;
  logic [2:0]   soft2_shift;
  logic [2:0]   soft8_shift;
  logic [2:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [2:0]   kf_shift;
  logic [159:0] enable;
  logic [159:0] enable_rise;
  logic         enable_write;
  logic [2:0]   enable_word;
  logic [31:0]  enable_read;
  logic [7:0]   enable_stream;
  logic         stream_enabled;

  // Drop pulses and busy flags to registers
  logic [1:0]   ingress_drop;
  logic         scheduler_drop;
  logic         ingress_busy;
  logic         scheduler_busy;
  logic         traceback_busy;

  // Scheduler to survivor
  logic         merge_valid;
  logic         merge_ready;
  logic [9:0]   merge_addr;
  logic [127:0] merge_mask;
  logic [127:0] merge_data;
  logic         merge_done;

  // Scheduler to traceback
  logic         tb_valid;
  logic         tb_ready;
  logic [7:0]   tb_stream;
  logic [1:0]   tb_mode;
  logic         tb_code;
  logic [3:0]   tb_state;
  logic [5:0]   tb_pos;
  logic [6:0]   tb_walk;
  logic [6:0]   tb_emit;
  logic         tb_first;
  logic         tb_last;
  logic         tb_read_done;
  logic [7:0]   tb_read_stream;
  logic         tb_out_full;

  // Traceback to survivor
  logic         tb_read;
  logic [9:0]   tb_read_addr;
  logic         tb_read_grant;
  logic         sv_read_valid;
  logic [127:0] sv_read_data;

  // Register bridge to registers
  logic         core_req;
  logic         core_write;
  logic [11:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;

  // Input port
  mlse_ingress u_ingress (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .in_valid         (in_valid_gated),
    .in_ready         (in_ready_raw),
    .in_data          (in_data),
    .in_stream        (in_stream),
    .in_mode          (in_mode),
    .in_first         (in_first),
    .in_mark          (in_mark),
    .enable_stream    (enable_stream),
    .stream_enabled   (stream_enabled),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_stream      (desc_stream),
    .desc_slot        (desc_slot),
    .desc_mode        (desc_mode),
    .desc_mark        (desc_mark),
    .second_stream    (second_stream),
    .push_stream      (push_stream),
    .desc_count       (desc_count),
    .push_waiting     (push_waiting),
    .slot_free        (slot_free),
    .slot_free_stream (slot_free_stream),
    .slot_free_slot   (slot_free_slot),
    .fb_write         (fb_write),
    .fb_write_ready   (fb_write_ready),
    .fb_write_addr    (fb_write_addr),
    .fb_write_data    (fb_write_data),
    .drop             (ingress_drop),
    .busy             (ingress_busy)
  );

  mlse_frame_buffer u_frame_buffer (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .fb_write       (fb_write),
    .fb_write_ready (fb_write_ready),
    .fb_write_addr  (fb_write_addr),
    .fb_write_data  (fb_write_data),
    .fb_read        (fb_read),
    .fb_read_addr   (fb_read_addr),
    .fb_read_valid  (fb_read_valid),
    .fb_read_data   (fb_read_data)
  );

  // burst datapath
  logic            burst_start;
  logic [7:0]      burst_stream;
  logic            burst_fresh;
  logic            burst_code_restart;
  logic            burst_code_a;
  logic            burst_code_b;
  logic [1:0]      burst_mode;
  logic            burst_staged;
  logic            burst_end_mark;
  logic            burst_le_mark;
  logic            burst_coded_mark;
  logic            burst_idle;
  logic [11:0]     ctx_theta;
  logic [11:0]     ctx_freq;
  logic [4:0]      ctx_q;
  logic [143:0]    stage_metrics;
  logic [71:0]     stage_code;
  logic [7:0]      stage_gap;
  logic            wb_done;
  logic [13*L-1:0] corr;
  logic [12*L-1:0] group_bm;
  logic            rotated_valid;
  logic [1:0]      rotated_symbol;
  logic [1:0]      rotated_group;
  logic [13*L-1:0] rotated;
  logic [11:0]     loop_theta;
  logic [11:0]     loop_freq;
  logic [23:0]     code_bm;
  logic            dec_valid;
  logic            dec_code;
  logic [15:0]     dec_word;
  logic            group_valid;
  logic [1:0]      group_step;
  logic            group_lead_b;
  logic [17:0]     lead_max;
  logic [2:0]      lead_place;
  logic            lead_grown;
  logic            integral_grown;
  logic            gfsk_done;
  logic [143:0]    final_metrics;
  logic            code_done;
  logic [71:0]     final_code;
  logic            burst_done;
  logic [7:0]      final_gap;
  logic [3:0]      best_state;
  logic [2:0]      code_best;
  logic [11:0]     new_theta;
  logic [11:0]     new_freq;
  logic [4:0]      new_q;
  logic [71:0]     ctx_code;
  logic            ctx_pending;
  logic            est_pending;
  logic            le_code_write;
  logic [69:0]     le_code;
  logic            le_load;
  logic            le_polarity;
  logic [11:0]     le_theta;
  logic [11:0]     le_freq;
  logic [1:0]      ctx_block;
  logic            est_code_write;
  logic [71:0]     est_code;
  logic            est_load;
  logic [15:0]     est_seed;
  logic [11:0]     est_theta;
  logic [11:0]     est_freq;
  logic [4:0]      est_q;
  logic [1:0]      est_block;
  logic            share_flip;
  logic [15:0]     share_sample;
  logic [11:0]     share_mag;
  logic [9:0]      share_freq;
  logic [11:0]     share_phase;

  mlse_scheduler #(.L(L)) u_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n_sync),
    .test_enable        (scan_en),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_stream        (desc_stream),
    .desc_slot          (desc_slot),
    .desc_mode          (desc_mode),
    .desc_mark          (desc_mark),
    .second_stream      (second_stream),
    .push_stream        (push_stream),
    .desc_count         (desc_count),
    .push_waiting       (push_waiting),
    .slot_free          (slot_free),
    .slot_free_stream   (slot_free_stream),
    .slot_free_slot     (slot_free_slot),
    .fb_read            (fb_read),
    .fb_read_addr       (fb_read_addr),
    .enable             (enable),
    .enable_rise        (enable_rise),
    .drop               (scheduler_drop),
    .busy               (scheduler_busy),
    .burst_start        (burst_start),
    .burst_stream       (burst_stream),
    .burst_fresh        (burst_fresh),
    .burst_code_restart (burst_code_restart),
    .burst_code_a       (burst_code_a),
    .burst_code_b       (burst_code_b),
    .burst_mode         (burst_mode),
    .burst_staged       (burst_staged),
    .burst_end_mark     (burst_end_mark),
    .burst_le_mark      (burst_le_mark),
    .burst_coded_mark   (burst_coded_mark),
    .burst_idle         (burst_idle),
    .wb_done            (wb_done),
    .dec_valid          (dec_valid),
    .dec_code           (dec_code),
    .dec_word           (dec_word),
    .burst_done         (burst_done),
    .best_state         (best_state),
    .code_best          (code_best),
    .merge_valid        (merge_valid),
    .merge_ready        (merge_ready),
    .merge_addr         (merge_addr),
    .merge_mask         (merge_mask),
    .merge_data         (merge_data),
    .merge_done         (merge_done),
    .tb_valid           (tb_valid),
    .tb_ready           (tb_ready),
    .tb_stream          (tb_stream),
    .tb_mode            (tb_mode),
    .tb_code            (tb_code),
    .tb_state           (tb_state),
    .tb_pos             (tb_pos),
    .tb_walk            (tb_walk),
    .tb_emit            (tb_emit),
    .tb_first           (tb_first),
    .tb_last            (tb_last),
    .tb_read_done       (tb_read_done),
    .tb_read_stream     (tb_read_stream),
    .out_full           (tb_out_full)
  );

  mlse_context u_context (
    .clk              (clk_core),
    .rst_n            (core_rst_n_sync),
    .test_enable      (scan_en),
    .ctx_read         (burst_start),
    .ctx_stream       (burst_stream),
    .ctx_fresh        (burst_fresh),
    .ctx_code_restart (burst_code_restart),
    .ctx_theta        (ctx_theta),
    .ctx_freq         (ctx_freq),
    .ctx_q            (ctx_q),
    .stage_metrics    (stage_metrics),
    .stage_code       (stage_code),
    .stage_gap        (stage_gap),
    .gfsk_done        (gfsk_done),
    .final_metrics    (final_metrics),
    .code_done        (code_done),
    .final_code       (final_code),
    .burst_done       (burst_done),
    .final_gap        (final_gap),
    .new_theta        (new_theta),
    .new_freq         (new_freq),
    .new_q            (est_q),
    .est_pending      (est_pending),
    .est_code_write   (est_code_write),
    .est_code         (est_code),
    .est_load         (est_load),
    .est_seed         (est_seed),
    .est_theta        (est_theta),
    .est_freq         (est_freq),
    .est_block        (est_block),
    .ctx_code         (ctx_code),
    .ctx_pending      (ctx_pending),
    .ctx_block        (ctx_block),
    .wb_done          (wb_done)
  );

  mlse_correlator #(.L(L)) u_correlator (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .shadow_table   (shadow_table),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .fb_read        (fb_read),
    .fb_read_half   (fb_read_addr[0]),
    .fb_read_valid  (fb_read_valid),
    .fb_read_data   (fb_read_data),
    .corr           (corr)
  );

  mlse_derotator #(.L(L)) u_derotator (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .burst_start    (burst_start),
    .ctx_theta      (ctx_theta),
    .ctx_freq       (ctx_freq),
    .bm_shift       (bm_shift),
    .corr           (corr),
    .group_bm       (group_bm),
    .rotated_valid  (rotated_valid),
    .rotated_symbol (rotated_symbol),
    .rotated_group  (rotated_group),
    .rotated        (rotated),
    .loop_theta     (loop_theta),
    .loop_freq      (loop_freq)
  );

  mlse_acs_array #(.L(L)) u_acs_array (
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .test_enable   (scan_en),
    .burst_start   (burst_start),
    .burst_code_a  (burst_code_a),
    .burst_code_b  (burst_code_b),
    .init_metrics  (stage_metrics),
    .init_code     (stage_code),
    .init_gap      (stage_gap),
    .group_bm      (group_bm),
    .code_bm       (code_bm),
    .dec_valid     (dec_valid),
    .dec_code      (dec_code),
    .dec_word      (dec_word),
    .group_valid   (group_valid),
    .group_step    (group_step),
    .group_lead_b  (group_lead_b),
    .lead_max      (lead_max),
    .lead_place    (lead_place),
    .lead_grown    (lead_grown),
    .integral_grown(integral_grown),
    .gfsk_done     (gfsk_done),
    .final_metrics (final_metrics),
    .code_done     (code_done),
    .final_code    (final_code),
    .burst_done    (burst_done),
    .final_gap     (final_gap),
    .best_state    (best_state),
    .code_best     (code_best)
  );

  mlse_soft_demap #(.L(L)) u_soft_demap (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .burst_start    (burst_start),
    .burst_mode     (burst_mode),
    .burst_staged   (burst_staged),
    .burst_end_mark (burst_end_mark),
    .ctx_q          (ctx_q),
    .soft2_shift    (soft2_shift),
    .soft8_shift    (soft8_shift),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .kf_shift       (kf_shift),
    .group_valid    (group_valid),
    .group_step     (group_step),
    .group_lead_b   (group_lead_b),
    .lead_max       (lead_max),
    .lead_place     (lead_place),
    .lead_grown     (lead_grown),
    .integral_grown (integral_grown),
    .gfsk_done      (gfsk_done),
    .dec_valid      (dec_valid),
    .dec_code       (dec_code),
    .dec_word       (dec_word),
    .rotated_valid  (rotated_valid),
    .rotated_symbol (rotated_symbol),
    .rotated_group  (rotated_group),
    .rotated        (rotated),
    .loop_theta     (loop_theta),
    .loop_freq      (loop_freq),
    .code_bm        (code_bm),
    .new_theta      (new_theta),
    .new_freq       (new_freq),
    .new_q          (new_q)
  );

  mlse_preamble #(.L(L)) u_preamble (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .burst_start    (burst_start),
    .burst_mode     (burst_mode),
    .burst_le_mark  (burst_le_mark),
    .ctx_code       (ctx_code),
    .ctx_pending    (ctx_pending),
    .corr           (corr),
    .est_pending    (est_pending),
    .est_code_write (le_code_write),
    .est_code       (le_code),
    .est_load       (le_load),
    .est_polarity   (le_polarity),
    .est_theta      (le_theta),
    .est_freq       (le_freq),
    .share_flip     (share_flip),
    .share_phasor   (stage_code[66:51]),
    .share_sample   (share_sample),
    .share_mag      (share_mag),
    .share_freq     (share_freq),
    .share_phase    (share_phase)
  );

  mlse_coded_preamble #(.L(L)) u_coded_preamble (
    .clk                (clk_core),
    .rst_n              (core_rst_n_sync),
    .burst_start        (burst_start),
    .burst_mode         (burst_mode),
    .burst_fresh        (burst_fresh),
    .burst_coded_mark   (burst_coded_mark),
    .burst_end_mark     (burst_end_mark),
    .burst_code_restart (burst_code_restart),
    .ctx_block          (ctx_block),
    .stage_code         (stage_code),
    .share_flip         (share_flip),
    .share_sample       (share_sample),
    .share_mag          (share_mag),
    .share_freq         (share_freq),
    .share_phase        (share_phase),
    .le_code_write      (le_code_write),
    .le_code            (le_code),
    .le_load            (le_load),
    .le_polarity        (le_polarity),
    .le_theta           (le_theta),
    .le_freq            (le_freq),
    .new_q              (new_q),
    .est_code_write     (est_code_write),
    .est_code           (est_code),
    .est_load           (est_load),
    .est_seed           (est_seed),
    .est_theta          (est_theta),
    .est_freq           (est_freq),
    .est_q              (est_q),
    .est_block          (est_block),
    .burst_idle         (burst_idle)
  );

  // Survivors and traceback
  mlse_survivor u_survivor (
    .clk           (clk_core),
    .rst_n         (core_rst_n_sync),
    .test_enable   (scan_en),
    .merge_valid   (merge_valid),
    .merge_ready   (merge_ready),
    .merge_addr    (merge_addr),
    .merge_mask    (merge_mask),
    .merge_data    (merge_data),
    .merge_done    (merge_done),
    .tb_read       (tb_read),
    .tb_read_addr  (tb_read_addr),
    .tb_read_grant (tb_read_grant),
    .sv_read_valid (sv_read_valid),
    .sv_read_data  (sv_read_data)
  );

  mlse_traceback u_traceback (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .tb_valid       (tb_valid),
    .tb_ready       (tb_ready),
    .tb_stream      (tb_stream),
    .tb_mode        (tb_mode),
    .tb_code        (tb_code),
    .tb_state       (tb_state),
    .tb_pos         (tb_pos),
    .tb_walk        (tb_walk),
    .tb_emit        (tb_emit),
    .tb_first       (tb_first),
    .tb_last        (tb_last),
    .tb_read_done   (tb_read_done),
    .tb_read_stream (tb_read_stream),
    .tb_read        (tb_read),
    .tb_read_addr   (tb_read_addr),
    .tb_read_grant  (tb_read_grant),
    .sv_read_valid  (sv_read_valid),
    .sv_read_data   (sv_read_data),
    .out_valid      (out_valid_raw),
    .out_ready      (out_ready_gated),
    .out_data       (out_data),
    .out_stream     (out_stream),
    .out_mode       (out_mode),
    .out_count      (out_count),
    .out_start      (out_start),
    .out_last       (out_last),
    .out_full       (tb_out_full),
    .busy           (traceback_busy)
  );

  // Register port
  mlse_reg_bridge u_reg_bridge (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n_sync),
    .test_enable(scan_en),
    .reg_req    (reg_req_gated),
    .reg_ack    (reg_ack_raw),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  mlse_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .shadow_table   (shadow_table),
    .commit_pending (commit_pending),
    .commit_done    (commit_done),
    .bm_shift       (bm_shift),
    .soft2_shift    (soft2_shift),
    .soft8_shift    (soft8_shift),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .kf_shift       (kf_shift),
    .enable_write   (enable_write),
    .enable_word    (enable_word),
    .enable_read    (enable_read),
    .ingress_drop   (ingress_drop),
    .scheduler_drop (scheduler_drop),
    .ingress_busy   (ingress_busy),
    .scheduler_busy (scheduler_busy),
    .traceback_busy (traceback_busy)
  );

  mlse_stream_enables u_enables (
    .clk            (clk_core),
    .rst_n          (core_rst_n_sync),
    .test_enable    (scan_en),
    .write          (enable_write),
    .word           (enable_word),
    .write_data     (core_wdata),
    .read_word      (enable_read),
    .lookup_stream  (enable_stream),
    .lookup_enabled (stream_enabled),
    .enable         (enable),
    .enable_rise    (enable_rise)
  );

  // Spare cell groups
  for (genvar g = 0; g < 64; g++) begin : u_spare
    mlse_spare_group u_group (
      .clk         (clk_core),
      .test_enable (scan_en)
    );
  end

endmodule
