// Stream bank gates of the scheduler against their stated enables, bound into mlse_scheduler
//
// The specification, section Power re-spin (release 2.0), states each bank's
// enable as the OR of the synchronous reset and every writer of its stream:
// issue or drop of its frame, a queue head set aside, retire, burst done,
// traceback accept, flush request, traceback read done and the stream's
// enable rising. This check forms that OR from the
// scheduler's writer events and compares it, every cycle, with the enable
// that each bank's clock gate takes. A bank that opens in a cycle that no
// writer names (a wider enable, which changes no output) counts as extra;
// one that stays shut while a writer acts counts as missing.

module bank_enable_check #(
  parameter int Streams = 160
) (
  input logic               clk,
  input logic               rst_q,
  input logic               take,
  input logic               request_flush,
  input logic [Streams-1:0] head_select,
  input logic               park,
  input logic [Streams-1:0] desc_select,
  input logic               retire,
  input logic [7:0]         retire_stream,
  input logic               burst_done,
  input logic [7:0]         done_stream,
  input logic               accept,
  input logic [7:0]         tb_stream,
  input logic               tb_read_done,
  input logic [7:0]         tb_read_stream,
  input logic [Streams-1:0] enable_rise
);

  logic [Streams-1:0] stated;
  logic [Streams-1:0] opened;

  for (genvar s = 0; s < Streams; s++) begin : stream
    assign stated[s] = !rst_q
                       || (take && head_select[s])
                       || (park && desc_select[s])
                       || (request_flush && head_select[s])
                       || (retire && retire_stream == 8'(s))
                       || (burst_done && done_stream == 8'(s))
                       || (accept && tb_stream == 8'(s))
                       || (tb_read_done && tb_read_stream == 8'(s))
                       || enable_rise[s];
    assign opened[s] = stream_bank[s].u_gate.enable;
  end

  localparam int Reported = 10;

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;
  longint unsigned stated_cycles = 0;
  longint unsigned extra = 0;
  longint unsigned missing = 0;
  int              reported = 0;

  always @(posedge clk) begin
    cycles        <= cycles + 1;
    open_cycles   <= open_cycles + longint'($countones(opened));
    stated_cycles <= stated_cycles + longint'($countones(stated));
    if (opened != stated) begin
      extra   <= extra + longint'($countones(opened & ~stated));
      missing <= missing + longint'($countones(stated & ~opened));
      for (int s = 0; s < Streams; s++) begin
        if (opened[s] != stated[s] && reported < Reported) begin
          $display("%%Error: bank check: cycle %0d: bank %0d gate %0s, its stated enable %0s", cycles, s,
                   opened[s] ? "open" : "shut", stated[s] ? "on" : "off");
          reported = reported + 1;
        end
      end
    end
  end

  final $display("BANK ENABLE %m cycles %0d open %0d stated %0d extra %0d missing %0d", cycles, open_cycles,
                 stated_cycles, extra, missing);

endmodule

bind mlse_scheduler bank_enable_check u_bank_enable_check (
  .clk            (clk),
  .rst_q          (rst_q),
  .take           (head_take),
  .request_flush  (request_flush),
  .head_select    (head_select),
  .park           (park),
  .desc_select    (desc_select),
  .retire         (retire),
  .retire_stream  (retire_stream),
  .burst_done     (burst_done),
  .done_stream    (done_stream),
  .accept         (accept),
  .tb_stream      (tb_stream),
  .tb_read_done   (tb_read_done),
  .tb_read_stream (tb_read_stream),
  .enable_rise    (enable_rise)
);
