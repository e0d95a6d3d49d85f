// Frame buffer FB0 to FB2
//
// Burst reads take their macro at once and return the word in the next
// cycle. An ingress write goes ahead in the same cycle only when the read, if
// any, is on another macro, so the ingress holds its word while fb_write_ready
// is low.

module mlse_frame_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         fb_write,
  output logic         fb_write_ready,
  input  logic [9:0]   fb_write_addr,
  input  logic [127:0] fb_write_data,

  input  logic         fb_read,
  input  logic [9:0]   fb_read_addr,
  output logic         fb_read_valid,
  output logic [127:0] fb_read_data
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Port arbitration
  logic [2:0] read_select;
  logic [2:0] write_select;

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      read_select[macro]  = fb_read && fb_read_addr[9:8] == 2'(macro);
      write_select[macro] = fb_write && fb_write_addr[9:8] == 2'(macro);
    end
  end

  assign fb_write_ready = (read_select & write_select) == 3'b000;

  // Macros
  logic [2:0]   macro_write;
  logic [7:0]   macro_addr [3];
  logic [127:0] macro_rdata [3];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_write[macro] = write_select[macro] & ~read_select[macro];
      macro_addr[macro]  = read_select[macro] ? fb_read_addr[7:0] : fb_write_addr[7:0];
    end
  end

  mlse_sram_256x128 u_fb0 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (read_select[0] | macro_write[0]),
    .write       (macro_write[0]),
    .addr        (macro_addr[0]),
    .wdata       (fb_write_data),
    .rdata       (macro_rdata[0])
  );

  mlse_sram_256x128 u_fb1 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (read_select[1] | macro_write[1]),
    .write       (macro_write[1]),
    .addr        (macro_addr[1]),
    .wdata       (fb_write_data),
    .rdata       (macro_rdata[1])
  );

  mlse_sram_256x128 u_fb2 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (read_select[2] | macro_write[2]),
    .write       (macro_write[2]),
    .addr        (macro_addr[2]),
    .wdata       (fb_write_data),
    .rdata       (macro_rdata[2])
  );

  // Read return
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fb_read_valid <= 1'b0;
    end else begin
      fb_read_valid <= fb_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_read) begin
      read_macro <= fb_read_addr[9:8];
    end
  end

  always_comb begin
    case (read_macro)
      2'd1:    fb_read_data = macro_rdata[1];
      2'd2:    fb_read_data = macro_rdata[2];
      default: fb_read_data = macro_rdata[0];
    endcase
  end

endmodule
