// Preamble load check, bound into the context store for RTL runs of the release 1.1 testbench

module load_check #(
  parameter int MAX_LOADS = 1024
) (
  input logic        clk,
  input logic        rst_q,
  input logic        write,
  input logic [7:0]  address,
  input logic        est_load,
  input logic        est_polarity,
  input logic [11:0] est_theta,
  input logic [11:0] est_freq
);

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

  // Sampled on the falling edge, ahead of the macro write on the next rising edge
  always @(negedge clk) begin
    int entry;

    if (reset_seen && rst_q && write && est_load) begin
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

bind mlse_context load_check u_load_check (
  .clk          (clk),
  .rst_q        (rst_q),
  .write        (write),
  .address      (address),
  .est_load     (est_load),
  .est_polarity (est_polarity),
  .est_theta    (est_theta),
  .est_freq     (est_freq)
);
