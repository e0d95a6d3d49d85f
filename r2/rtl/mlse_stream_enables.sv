// Stream enables
//
// The five enable words of the register map and the rise of each bit on a
// write. They sit with the scheduler, which reads all 160 bits, so that only
// the register file's write, its word select and the read word cross the
// block. The ingress looks up the enable of its head beat's stream here.

module mlse_stream_enables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         write,
  input  logic [2:0]   word,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_word,

  input  logic [7:0]   lookup_stream,
  output logic         lookup_enabled,

  output logic [159:0] enable,
  output logic [159:0] enable_rise
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Reset clears the shared write data, so the gated words load zero.
  logic [31:0] load_data;

  assign load_data = rst_q ? write_data : 32'd0;

  for (genvar index = 0; index < 5; index++) begin : g_word
    logic hit;
    logic word_clk;
    logic [31:0] stored;

    assign hit = write && word == 3'(index);

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_q | hit),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= load_data;
    end

    assign enable[32*index +: 32] = stored;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        enable_rise[32*index +: 32] <= '0;
      end else if (hit) begin
        enable_rise[32*index +: 32] <= write_data & ~stored;
      end else begin
        enable_rise[32*index +: 32] <= '0;
      end
    end
  end

  // Read word, 0 for a word above 4
  always_comb begin
    read_word = '0;
    for (int index = 0; index < 5; index++) begin
      if (word == 3'(index)) begin
        read_word = enable[32*index +: 32];
      end
    end
  end

  assign lookup_enabled = lookup_stream < 8'd160 && enable[lookup_stream];

endmodule
