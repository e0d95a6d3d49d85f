// Correlator
//
// The frame's two words arrive in c-1 and c0. From c0 on, each cycle
// correlates one pattern group of one symbol (L/2 patterns, 2L complex
// multiply-accumulates) in the order the ACS lanes take them, so group k of
// the burst leaves as C13 in c2+k. A waiting commit copies the shadow table
// into the active table as word 0 of a frame arrives, which falls between
// the last group of one frame and the first of the next.

module mlse_correlator #(
  parameter int L = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [511:0]      shadow_table,
  input  logic              commit_pending,
  output logic              commit_done,

  input  logic              fb_read,
  input  logic              fb_read_half,
  input  logic              fb_read_valid,
  input  logic [127:0]      fb_read_data,

  output logic [13*L-1:0]   corr
);

  localparam int F       = 16 / L;
  localparam int Slots   = L / 2;
  localparam int PerHalf = L / 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Frame words
  logic         read_half;
  logic [127:0] frame [2];

  always_ff @(posedge clk) begin
    if (fb_read) begin
      read_half <= fb_read_half;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_frame
    logic frame_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (fb_read_valid && read_half == 1'(h)),
      .test_enable (test_enable),
      .gated_clk   (frame_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge frame_clk) begin
      stored <= fb_read_data;
    end

    assign frame[h] = stored;
  end

  // Active table
  logic         copy;
  logic         table_clk;
  logic [511:0] active;

  assign copy = fb_read_valid & ~read_half & commit_pending;

  // The table also copies in reset. The shadow table is cleared by the same
  // reset, so from the second reset cycle on the active table loads zero.
  mlse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (copy | ~rst_q),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    active <= shadow_table;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= copy;
    end
  end

  // Group counter, k = F*symbol + group from c0, started as word 0 arrives
  logic       running;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [1:0] symbol_next;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      running <= 1'b0;
    end else if (fb_read_valid && !read_half) begin
      running <= 1'b1;
    end else if (count == 4'(4 * F - 1)) begin
      running <= 1'b0;
    end
  end

  always_comb begin
    if (fb_read_valid && !read_half) begin
      count_next = 4'd0;
    end else if (running) begin
      count_next = count + 4'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  assign symbol_next = 2'(count_next / 4'(F));

  // The samples and references of a group are chosen a cycle ahead, from
  // the frame words and the table as they will stand, and held in
  // registers, so that the counter and the selects stay off the products.
  logic [127:0]      frame_next [2];
  logic [63:0]       beat;
  logic signed [7:0] sample_i [4];
  logic signed [7:0] sample_q [4];

  for (genvar h = 0; h < 2; h++) begin : g_frame_next
    assign frame_next[h] = fb_read_valid && read_half == 1'(h) ? fb_read_data : frame[h];
  end

  always_ff @(posedge clk) begin
    beat <= symbol_next[0] ? frame_next[symbol_next[1]][127:64] : frame_next[symbol_next[1]][63:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_sample
    assign sample_i[k] = beat[16*k +: 8];
    assign sample_q[k] = beat[16*k + 8 +: 8];
  end

  logic [63:0] row [Slots];

  if (F == 1) begin : g_fixed_rows
    // One group a step, so the rows never change
    for (genvar j = 0; j < Slots; j++) begin : g_slot
      assign row[j] = active[64*j +: 64];
    end
  end else begin : g_rows
    logic [1:0]   group_next;
    logic [511:0] active_next;

    assign group_next  = 2'(count_next % 4'(F));
    assign active_next = copy ? shadow_table : active;

    always_ff @(posedge clk) begin
      for (int j = 0; j < Slots; j++) begin
        row[j] <= active_next[64*(4*(j / PerHalf) + (j % PerHalf)) +: 64];
        for (int g = 1; g < F; g++) begin
          if (group_next == 2'(g)) begin
            row[j] <= active_next[64*(4*(j / PerHalf) + g*PerHalf + (j % PerHalf)) +: 64];
          end
        end
      end
    end
  end

  // Stage A: two partial sums per part, over samples 0-1 and 2-3
  logic signed [17:0] part_re [Slots][2];
  logic signed [17:0] part_im [Slots][2];

  for (genvar j = 0; j < Slots; j++) begin : g_slot
    logic signed [7:0] ref_i [4];
    logic signed [7:0] ref_q [4];

    for (genvar k = 0; k < 4; k++) begin : g_ref
      assign ref_i[k] = row[j][16*k +: 8];
      assign ref_q[k] = row[j][16*k + 8 +: 8];
    end

    always_ff @(posedge clk) begin
      for (int h = 0; h < 2; h++) begin
        part_re[j][h] <= 18'(sample_i[2*h] * ref_i[2*h]) + 18'(sample_q[2*h] * ref_q[2*h])
                       + 18'(sample_i[2*h+1] * ref_i[2*h+1]) + 18'(sample_q[2*h+1] * ref_q[2*h+1]);
        part_im[j][h] <= 18'(sample_q[2*h] * ref_i[2*h]) - 18'(sample_i[2*h] * ref_q[2*h])
                       + 18'(sample_q[2*h+1] * ref_i[2*h+1]) - 18'(sample_i[2*h+1] * ref_q[2*h+1]);
      end
    end

    // Stage B: final sum and C >>> 6
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;

    assign sum_re = 19'(part_re[j][0]) + 19'(part_re[j][1]);
    assign sum_im = 19'(part_im[j][0]) + 19'(part_im[j][1]);

    always_ff @(posedge clk) begin
      corr[26*j +: 13]      <= 13'(sum_re >>> 6);
      corr[26*j + 13 +: 13] <= 13'(sum_im >>> 6);
    end
  end

endmodule
