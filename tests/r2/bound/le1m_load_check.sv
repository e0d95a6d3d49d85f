// LE 1M load check of release 1.1, bound into the release 2.0 context store, where the
// load carries its seed states in place of the polarity

module le1m_load_check #(
  parameter int MAX_LOADS = 1024
) (
  input logic        clk,
  input logic        rst_q,
  input logic        write,
  input logic [7:0]  address,
  input logic        est_load,
  input logic [15:0] est_seed,
  input logic [11:0] est_theta,
  input logic [11:0] est_freq,
  input logic [1:0]  est_block
);

  // Seeded states of a load by polarity, 2 and 3 for A, 0 and 1 for B
  localparam logic [15:0] SeedA = 16'h000c;
  localparam logic [15:0] SeedB = 16'h0003;

  logic est_polarity;

  assign est_polarity = est_seed == SeedA;

  localparam int Streams = 256;

  // loads.hex: count, then phase, stream, polarity, f and theta a word
  logic [39:0] load_file [MAX_LOADS + 1];
  int          load_total;
  int          next_load [Streams];
  int          later_load [MAX_LOADS + 1];
  int          seen;
  string       folder;

  function automatic logic [7:0] load_stream(int index);
    return load_file[index][35:28];
  endfunction

  // The case folder comes from the bench's own plusargs
  initial begin
    string test;
    string cases;
    int    last [Streams];

    if (!$value$plusargs("test=%s", test))
      test = "";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    folder = {cases, "/", test, "/"};

    for (int i = 0; i <= MAX_LOADS; i++)
      load_file[i] = '1;
    $readmemh({folder, "loads.hex"}, load_file);
    load_total = int'(load_file[0]);
    if (load_file[0] == '1)
      $error("load check: %sloads.hex is missing or empty", folder);
    else if (load_total < 0 || load_total > MAX_LOADS)
      $error("load check: %sloads.hex gives %0d loads, more than the check holds", folder, load_total);
    else if (load_total < MAX_LOADS && load_file[load_total + 1] != '1)
      $error("load check: %sloads.hex holds more entries than its count", folder);

    // One list a stream, in file order
    for (int s = 0; s < Streams; s++) begin
      next_load[s] = 0;
      last[s] = 0;
    end
    for (int i = 1; i <= load_total && i <= MAX_LOADS; i++) begin
      if (load_file[i] == '1) begin
        $error("load check: %sloads.hex ends at entry %0d of %0d", folder, i - 1, load_total);
        break;
      end
      later_load[i] = 0;
      if (last[load_stream(i)] == 0)
        next_load[load_stream(i)] = i;
      else
        later_load[last[load_stream(i)]] = i;
      last[load_stream(i)] = i;
    end
    seen = 0;
  end

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Sampled on the falling edge, ahead of the macro write on the next rising edge.
  // A coded load enters FEC block 1, so a load with block state 0 is an LE 1M one.
  always @(negedge clk) begin
    int entry;

    if (reset_seen && rst_q && write && est_load && est_block == 2'd0) begin
      if (est_seed != SeedA && est_seed != SeedB)
        $error("load check: stream %0d loads seed %04h, which is neither polarity's", address, est_seed);
      entry = next_load[address];
      if (entry == 0) begin
        $error("load check: stream %0d loads theta %0d f %0d polarity %0d, and the model makes no further load",
               address, est_theta, $signed(est_freq), est_polarity);
      end else if (est_theta != load_file[entry][11:0] || est_freq != load_file[entry][23:12]
                   || est_polarity != load_file[entry][24]) begin
        $error("load check: stream %0d loads theta %0d f %0d polarity %0d, the model theta %0d f %0d polarity %0d (entry %0d)",
               address, est_theta, $signed(est_freq), est_polarity, load_file[entry][11:0],
               $signed(load_file[entry][23:12]), load_file[entry][24], entry);
      end
      if (entry != 0) begin
        next_load[address] = later_load[entry];
        seen++;
      end
    end
  end

  final begin
    for (int s = 0; s < Streams; s++)
      if (next_load[s] != 0)
        $error("load check: stream %0d misses the model's load of entry %0d (theta %0d f %0d polarity %0d)",
               s, next_load[s], load_file[next_load[s]][11:0], $signed(load_file[next_load[s]][23:12]),
               load_file[next_load[s]][24]);
    $display("load check: %0d of %0d loads seen in %s", seen, load_total, folder);
  end

endmodule

bind mlse_context le1m_load_check u_le1m_load_check (
  .clk       (clk),
  .rst_q     (rst_q),
  .write     (write),
  .address   (address),
  .est_load  (est_load),
  .est_seed  (est_seed),
  .est_theta (est_theta),
  .est_freq  (est_freq),
  .est_block (est_block)
);
