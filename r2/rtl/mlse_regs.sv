// Register file on clk_core
//
// An access starts when the synchronized request is high, the units are out
// of reset and the request has not been served yet. Its write and the read
// data capture happen on that edge. The served flag and the read data have no
// reset and hold until the request falls, so a core reset neither repeats an
// access nor changes the data that clk_reg is about to capture. The
// acknowledge is the served flag with the units out of reset. Writes to the
// shadow table go through clock gates, one per word. The stream enables are
// kept in mlse_stream_enables, beside the scheduler.

module mlse_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         core_req,
  input  logic         core_write,
  input  logic [11:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  output logic [511:0] shadow_table,
  output logic         commit_pending,
  input  logic         commit_done,
  output logic [2:0]   bm_shift,
  output logic [2:0]   soft2_shift,
  output logic [2:0]   soft8_shift,
  output logic [2:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic [2:0]   kf_shift,
  output logic         enable_write,
  output logic [2:0]   enable_word,
  input  logic [31:0]  enable_read,

  input  logic [1:0]   ingress_drop,
  input  logic         scheduler_drop,
  input  logic         ingress_busy,
  input  logic         scheduler_busy,
  input  logic         traceback_busy
);

  localparam logic [11:0] CommitAddr  = 12'h010;
  localparam logic [11:0] ControlAddr = 12'h011;
  localparam logic [11:0] DropAddr    = 12'h030;
  localparam logic [11:0] StatusAddr  = 12'h031;
  localparam logic [11:0] IdAddr      = 12'h03F;
  localparam logic [31:0] Identifier  = 32'h4D4C5345;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Access start
  logic access;
  logic write_access;
  logic served;
  logic served_next;

  assign access       = core_req & ~served & rst_q;
  assign write_access = access & core_write;
  assign served_next  = core_req & (served | access);

  // A core reset that cuts the acknowledge short is caught or missed by the
  // synchronizer in clk_reg. Either way the served flag holds, so the access
  // completes once, after the reset if the acknowledge was missed.
  always_ff @(posedge clk) begin
    served   <= served_next;
    core_ack <= served_next & rst_n;
  end

  // Address decode
  logic [15:0] shadow_hit;
  logic [4:0]  enable_hit;
  logic        commit_hit;
  logic        control_hit;

  always_comb begin
    for (int word = 0; word < 16; word++) begin
      shadow_hit[word] = core_addr == 12'(word);
    end
    for (int word = 0; word < 5; word++) begin
      enable_hit[word] = core_addr == 12'(32 + word);
    end
  end

  assign commit_hit  = core_addr == CommitAddr;
  assign control_hit = core_addr == ControlAddr;

  // Reset clears the shared write data, so the gated words load zero.
  logic [31:0] load_data;

  assign load_data = rst_q ? core_wdata : 32'd0;

  // Shadow table
  for (genvar word = 0; word < 16; word++) begin : g_shadow
    logic shadow_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_q | (write_access & shadow_hit[word])),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge shadow_clk) begin
      stored <= load_data;
    end

    assign shadow_table[32*word +: 32] = stored;
  end

  // Stream enables, kept beside the scheduler
  assign enable_write = write_access & |enable_hit;
  assign enable_word  = core_addr[2:0];

  // Commit request
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      commit_pending <= 1'b0;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end else if (write_access && commit_hit && core_wdata[0]) begin
      commit_pending <= 1'b1;
    end
  end

  // Control fields
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bm_shift    <= 3'd4;
      soft2_shift <= 3'd1;
      soft8_shift <= 3'd3;
      kp_shift    <= 3'd0;
      ki_shift    <= 4'd3;
      kf_shift    <= 3'd1;
    end else if (write_access && control_hit) begin
      bm_shift    <= core_wdata[2:0];
      soft2_shift <= core_wdata[6:4];
      soft8_shift <= core_wdata[10:8];
      kp_shift    <= core_wdata[14:12];
      ki_shift    <= core_wdata[19:16];
      kf_shift    <= core_wdata[22:20];
    end
  end

  // Dropped frames
  logic [1:0]  drop_sum;
  logic [15:0] drop_count;
  logic [16:0] drop_total;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_sum <= 2'd0;
    end else begin
      drop_sum <= 2'(ingress_drop[0]) + 2'(ingress_drop[1]) + 2'(scheduler_drop);
    end
  end

  assign drop_total = {1'b0, drop_count} + 17'(drop_sum);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drop_count <= 16'd0;
    end else if (drop_total[16]) begin
      drop_count <= 16'hFFFF;
    end else begin
      drop_count <= drop_total[15:0];
    end
  end

  // Status
  logic busy;

  always_ff @(posedge clk) begin
    busy <= ingress_busy | scheduler_busy | traceback_busy;
  end

  // Read data
  logic [31:0] read_data;
  logic [31:0] shadow_word;

  always_comb begin
    shadow_word = '0;
    for (int word = 0; word < 16; word++) begin
      shadow_word = shadow_word | (shadow_table[32*word +: 32] & {32{shadow_hit[word]}});
    end
  end

  always_comb begin
    read_data = shadow_word | (enable_read & {32{|enable_hit}});
    case (core_addr)
      CommitAddr:  read_data = {31'd0, commit_pending};
      ControlAddr: read_data = {9'd0, kf_shift, ki_shift, 1'b0, kp_shift, 1'b0, soft8_shift,
                                1'b0, soft2_shift, 1'b0, bm_shift};
      DropAddr:    read_data = {16'd0, drop_count};
      StatusAddr:  read_data = {31'd0, busy};
      IdAddr:      read_data = Identifier;
      default:     ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= core_write ? 32'd0 : read_data;
    end
  end

endmodule
