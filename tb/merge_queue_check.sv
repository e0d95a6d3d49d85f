// Merge queue check, bound into the scheduler for RTL runs of the testbench

module merge_queue_check (
  input logic clk,
  input logic rst_q,
  input logic merge_valid,
  input logic merge_ready
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Sampled on the falling edge, where both flags have settled
  always @(negedge clk) begin
    if (reset_seen && rst_q && merge_valid && !merge_ready) begin
      $error("merge queue: a merge waits while the survivor store is busy");
    end
  end

endmodule

bind mlse_scheduler merge_queue_check u_merge_queue_check (
  .clk         (clk),
  .rst_q       (rst_q),
  .merge_valid (merge_valid),
  .merge_ready (merge_ready)
);
