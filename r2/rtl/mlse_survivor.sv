// Survivor store SV0 to SV2
//
// A decision merge reads the word, replaces the bits under the mask in the
// cycle the word returns, and writes it back in the next cycle. One merge is
// taken at a time, so its read never meets the write of the one before.
// Traceback reads get a macro in any cycle that no merge uses it.

module mlse_survivor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         merge_valid,
  output logic         merge_ready,
  input  logic [9:0]   merge_addr,
  input  logic [127:0] merge_mask,
  input  logic [127:0] merge_data,
  output logic         merge_done,

  input  logic         tb_read,
  input  logic [9:0]   tb_read_addr,
  output logic         tb_read_grant,
  output logic         sv_read_valid,
  output logic [127:0] sv_read_data
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Merge request
  logic         request_valid;
  logic         request_issued;
  logic [9:0]   request_addr;
  logic [127:0] request_mask;
  logic [127:0] request_data;
  logic         accept;
  logic         issue;

  assign merge_ready = ~request_valid;
  assign accept      = merge_valid & ~request_valid;
  assign issue       = request_valid & ~request_issued;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      request_valid  <= 1'b0;
      request_issued <= 1'b0;
    end else if (accept) begin
      request_valid  <= 1'b1;
    end else if (request_issued) begin
      request_valid  <= 1'b0;
      request_issued <= 1'b0;
    end else if (issue) begin
      request_issued <= 1'b1;
    end
  end

  logic request_clk;

  mlse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= merge_addr;
    request_mask <= merge_mask;
    request_data <= merge_data;
  end

  // Merged word and write-back
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [127:0] write_data;
  logic [127:0] macro_rdata [3];
  logic [127:0] old_word;

  always_comb begin
    case (request_addr[9:8])
      2'd1:    old_word = macro_rdata[1];
      2'd2:    old_word = macro_rdata[2];
      default: old_word = macro_rdata[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_valid <= 1'b0;
      merge_done  <= 1'b0;
    end else begin
      write_valid <= request_issued;
      merge_done  <= write_valid;
    end
  end

  logic write_clk;

  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (request_issued),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= request_addr;
    write_data <= (old_word & ~request_mask) | (request_data & request_mask);
  end

  // Macro arbitration, write first, then the merge read, then traceback
  logic [2:0] write_select;
  logic [2:0] issue_select;
  logic [2:0] read_select;
  logic [2:0] busy_select;

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      write_select[macro] = write_valid && write_addr[9:8] == 2'(macro);
      issue_select[macro] = issue && request_addr[9:8] == 2'(macro);
      read_select[macro]  = tb_read && tb_read_addr[9:8] == 2'(macro);
    end
  end

  assign busy_select   = write_select | issue_select;
  assign tb_read_grant = tb_read & ((read_select & busy_select) == 3'b000);

  logic [2:0] macro_enable;
  logic [7:0] macro_addr [3];

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      macro_enable[macro] = busy_select[macro] | (read_select[macro] & tb_read_grant);
      if (write_select[macro]) begin
        macro_addr[macro] = write_addr[7:0];
      end else if (issue_select[macro]) begin
        macro_addr[macro] = request_addr[7:0];
      end else begin
        macro_addr[macro] = tb_read_addr[7:0];
      end
    end
  end

  mlse_sram_256x128 u_sv0 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (macro_enable[0]),
    .write       (write_select[0]),
    .addr        (macro_addr[0]),
    .wdata       (write_data),
    .rdata       (macro_rdata[0])
  );

  mlse_sram_256x128 u_sv1 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (macro_enable[1]),
    .write       (write_select[1]),
    .addr        (macro_addr[1]),
    .wdata       (write_data),
    .rdata       (macro_rdata[1])
  );

  mlse_sram_256x128 u_sv2 (
    .clk         (clk),
    .test_enable (test_enable),
    .en          (macro_enable[2]),
    .write       (write_select[2]),
    .addr        (macro_addr[2]),
    .wdata       (write_data),
    .rdata       (macro_rdata[2])
  );

  // Traceback read return
  logic [1:0] read_macro;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sv_read_valid <= 1'b0;
    end else begin
      sv_read_valid <= tb_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (tb_read_grant) begin
      read_macro <= tb_read_addr[9:8];
    end
  end

  always_comb begin
    case (read_macro)
      2'd1:    sv_read_data = macro_rdata[1];
      2'd2:    sv_read_data = macro_rdata[2];
      default: sv_read_data = macro_rdata[0];
    endcase
  end

endmodule
