// Context store
//
// CTX0 and CTX1 hold one 256-bit word per stream. The burst's word is read
// in c0 and, in c1, goes out to the derotator and the soft demapper straight
// from the macros, and into a staging register for the ACS array. The
// results of a burst are gathered in a write-back buffer and written in the
// first cycle after they are complete that no read takes. Reads come at most
// every fourth cycle, so the write waits one cycle at most.

module mlse_context (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  // Read in c0
  input  logic           ctx_read,
  input  logic [7:0]     ctx_stream,
  input  logic           ctx_fresh,
  input  logic           ctx_code_restart,

  // Word fields in c1
  output logic [11:0]    ctx_theta,
  output logic [11:0]    ctx_freq,
  output logic [4:0]     ctx_q,

  // Staged fields from c2
  output logic [143:0]   stage_metrics,
  output logic [71:0]    stage_code,
  output logic [7:0]     stage_gap,

  // Burst results
  input  logic           gfsk_done,
  input  logic [143:0]   final_metrics,
  input  logic           code_done,
  input  logic [71:0]    final_code,
  input  logic           burst_done,
  input  logic [7:0]     final_gap,
  input  logic [11:0]    new_theta,
  input  logic [11:0]    new_freq,
  input  logic [4:0]     new_q,

  // Preamble estimators: write-back values in, and out in c1 the word's
  // code field, pending bit and coded state
  input  logic           est_pending,
  input  logic           est_code_write,
  input  logic [71:0]    est_code,
  input  logic           est_load,
  input  logic [15:0]    est_seed,
  input  logic [11:0]    est_theta,
  input  logic [11:0]    est_freq,
  input  logic [1:0]     est_block,
  output logic [71:0]    ctx_code,
  output logic           ctx_pending,
  output logic [1:0]     ctx_block,

  output logic           wb_done
);

  // Code restart: state 0 at 0, the others at 384
  localparam logic [71:0] CodeRestart = {{7{9'd384}}, 9'd0};

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Stream order of the bursts in flight
  logic [7:0] order [4];
  logic [1:0] order_in;
  logic [1:0] order_out;

  // Write scheduling
  logic write_pending;
  logic write;

  assign write = (burst_done | write_pending) & ~ctx_read;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_pending <= 1'b0;
      order_in      <= 2'd0;
      order_out     <= 2'd0;
      wb_done       <= 1'b0;
    end else begin
      write_pending <= (burst_done | write_pending) & ctx_read;
      if (ctx_read) begin
        order_in <= order_in + 2'd1;
      end
      if (write) begin
        order_out <= order_out + 2'd1;
      end
      wb_done <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read) begin
      order[order_in] <= ctx_stream;
    end
  end

  // Write-back buffer
  logic [143:0] wb_metrics;
  logic [71:0]  wb_code;
  logic         metrics_clk;
  logic         code_clk;

  mlse_clock_gate u_metrics_gate (
    .clk         (clk),
    .enable      (gfsk_done),
    .test_enable (test_enable),
    .gated_clk   (metrics_clk)
  );

  mlse_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_done),
    .test_enable (test_enable),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge metrics_clk) begin
    wb_metrics <= final_metrics;
  end

  always_ff @(posedge code_clk) begin
    wb_code <= final_code;
  end

  // Seed of a loaded preamble: the seeded states at 0, the others at 384,
  // and G at 127
  logic [255:0] wb_word;
  logic [143:0] seed_metrics;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      seed_metrics[9*s +: 9] = est_seed[s] ? 9'd0 : 9'd384;
    end
  end

  assign wb_word = {est_block, est_pending, est_load ? 8'd127 : final_gap, new_q,
                    est_load ? est_freq : new_freq, est_load ? est_theta : new_theta,
                    est_code_write ? est_code : wb_code, est_load ? seed_metrics : wb_metrics};

  // Macros
  logic [7:0]   address;

  logic [255:0] read_word;

  assign address = write ? order[order_out] : ctx_stream;

  mlse_sram_256x128 u_ctx0 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (ctx_read | write),
    .write       (write),
    .addr        (address),
    .wdata       (wb_word[127:0]),
    .rdata       (read_word[127:0])
  );

  mlse_sram_256x128 u_ctx1 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (ctx_read | write),
    .write       (write),
    .addr        (address),
    .wdata       (wb_word[255:128]),
    .rdata       (read_word[255:128])
  );

  // A stream without a valid flag starts from zero metrics, a code restart,
  // theta = f = 0 and G = 0, whatever the word holds
  logic         read_c1;
  logic         fresh_c1;
  logic         restart_c1;
  logic [252:0] word;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_c1 <= 1'b0;
    end else begin
      read_c1 <= ctx_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_read) begin
      fresh_c1   <= ctx_fresh;
      restart_c1 <= ctx_code_restart | ctx_fresh;
    end
  end

  always_comb begin
    word = fresh_c1 ? 253'd0 : read_word[252:0];
    if (restart_c1) begin
      word[215:144] = CodeRestart;
    end
  end

  assign ctx_theta = word[227:216];
  assign ctx_freq  = word[239:228];
  assign ctx_q     = word[244:240];

  // The pending bit is masked for a fresh stream like the rest of the word
  assign ctx_code    = read_word[215:144];
  assign ctx_pending = read_word[253] & ~fresh_c1;
  assign ctx_block   = read_word[255:254];

  // Staging register for the ACS array
  logic stage_clk;

  mlse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_c1),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_metrics <= word[143:0];
    stage_code    <= word[215:144];
    stage_gap     <= word[252:245];
  end

endmodule
