// Context write-back trace, bound into the context store for RTL runs of the release 1.1 testbench

module context_trace (
  input logic         clk,
  input logic         write,
  input logic [7:0]   address,
  input logic [255:0] wb_word
);

  int      file;
  longint  cycle;
  longint  writes;
  string   name;

  // Trace file
  initial begin
    file = 0;
    cycle = 0;
    writes = 0;
    if (!$value$plusargs("trace=%s", name))
      $fatal(1, "context trace: no +trace= file given");
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "context trace: cannot open %s", name);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled on the falling edge, ahead of the macro write on the next rising edge
  always @(negedge clk) begin
    if (write && file != 0) begin
      $fwrite(file, "%0d %02h %064h\n", cycle, address, wb_word);
      writes++;
    end
  end

  final begin
    if (file != 0)
      $fclose(file);
    $display("context trace: %0d writes in %s", writes, name);
  end

endmodule

bind mlse_context context_trace u_context_trace (
  .clk     (clk),
  .write   (write),
  .address (address),
  .wb_word (wb_word)
);
