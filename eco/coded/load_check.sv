// Coded and LE 1M load check, bound into the context store for RTL runs of the release 1.2 testbench

module coded_load_check #(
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

  localparam int Streams = 256;
  localparam int Kinds = 2;

  // Seeds of an LE 1M load by preamble polarity
  localparam logic [15:0] SeedLeA = 16'h000c;
  localparam logic [15:0] SeedLeB = 16'h0003;

  // Entries: seed (coded record only), phase, stream, polarity, f and theta
  logic [39:0] le_words [MAX_LOADS + 1];
  logic [55:0] coded_words [MAX_LOADS + 1];
  logic [55:0] load_file [Kinds][MAX_LOADS + 1];
  int          load_total [Kinds];
  int          next_load [Kinds][Streams];
  int          later_load [Kinds][MAX_LOADS + 1];
  int          seen [Kinds];
  int          differ [Kinds];
  string       folder;
  string       kind_name [Kinds] = '{"LE 1M", "coded"};
  string       file_name [Kinds] = '{"loads.hex", "coded_loads.hex"};

  function automatic logic [7:0] load_stream(int kind, int index);
    return load_file[kind][index][35:28];
  endfunction

  function automatic logic [15:0] load_seed(int kind, int index);
    if (kind == 1)
      return load_file[kind][index][55:40];
    return load_file[kind][index][24] ? SeedLeA : SeedLeB;
  endfunction

  function automatic string load_text(int kind, int index);
    return $sformatf("theta %0d f %0d seed %04h", load_file[kind][index][11:0],
                     $signed(load_file[kind][index][23:12]), load_seed(kind, index));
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

    for (int k = 0; k < Kinds; k++) begin
      for (int i = 0; i <= MAX_LOADS; i++) begin
        le_words[i] = '1;
        coded_words[i] = '1;
      end
      if (k == 0)
        $readmemh({folder, file_name[k]}, le_words);
      else
        $readmemh({folder, file_name[k]}, coded_words);
      for (int i = 0; i <= MAX_LOADS; i++)
        if (k == 0)
          load_file[k][i] = le_words[i] == '1 ? '1 : 56'(le_words[i]);
        else
          load_file[k][i] = coded_words[i];

      load_total[k] = int'(load_file[k][0]);
      if (load_file[k][0] == '1) begin
        $error("load check: %s%s is missing or empty", folder, file_name[k]);
        load_total[k] = 0;
      end else if (load_total[k] < 0 || load_total[k] > MAX_LOADS) begin
        $error("load check: %s%s gives %0d loads, more than the check holds", folder, file_name[k],
               load_total[k]);
        load_total[k] = 0;
      end else if (load_total[k] < MAX_LOADS && load_file[k][load_total[k] + 1] != '1) begin
        $error("load check: %s%s holds more entries than its count", folder, file_name[k]);
      end

      // One list a stream, in file order
      for (int s = 0; s < Streams; s++) begin
        next_load[k][s] = 0;
        last[s] = 0;
      end
      for (int i = 1; i <= load_total[k]; i++) begin
        if (load_file[k][i] == '1) begin
          $error("load check: %s%s ends at entry %0d of %0d", folder, file_name[k], i - 1, load_total[k]);
          break;
        end
        later_load[k][i] = 0;
        if (last[load_stream(k, i)] == 0)
          next_load[k][load_stream(k, i)] = i;
        else
          later_load[k][last[load_stream(k, i)]] = i;
        last[load_stream(k, i)] = i;
      end
      seen[k] = 0;
      differ[k] = 0;
    end
  end

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // A coded load starts FEC block 1, so its write-back is the only load with
  // a nonzero block state. A load taken as the wrong kind still fails, as an
  // extra load of one record and a missing one of the other.
  always @(negedge clk) begin
    int    kind;
    int    entry;
    string fields;

    if (reset_seen && rst_q && write && est_load) begin
      kind = est_block != 2'd0 ? 1 : 0;
      entry = next_load[kind][address];
      if (entry == 0) begin
        $error("load check: stream %0d makes a %s load of theta %0d f %0d seed %04h, and the model makes no further one",
               address, kind_name[kind], est_theta, $signed(est_freq), est_seed);
      end else begin
        fields = "";
        if (est_theta != load_file[kind][entry][11:0])
          fields = {fields, " theta"};
        if (est_freq != load_file[kind][entry][23:12])
          fields = {fields, " f"};
        if (est_seed != load_seed(kind, entry))
          fields = {fields, " seed"};
        if (fields != "") begin
          differ[kind]++;
          $error("load check: stream %0d %s load differs in%s: theta %0d f %0d seed %04h, the model %s (entry %0d)",
                 address, kind_name[kind], fields, est_theta, $signed(est_freq), est_seed,
                 load_text(kind, entry), entry);
        end
        next_load[kind][address] = later_load[kind][entry];
        seen[kind]++;
      end
    end
  end

  final begin
    for (int k = 0; k < Kinds; k++)
      for (int s = 0; s < Streams; s++)
        if (next_load[k][s] != 0)
          $error("load check: stream %0d misses the model's %s load of entry %0d (%s)",
                 s, kind_name[k], next_load[k][s], load_text(k, next_load[k][s]));
    $display("load check: %0d of %0d coded loads seen, %0d differ; %0d of %0d LE 1M loads seen, %0d differ; in %s",
             seen[1], load_total[1], differ[1], seen[0], load_total[0], differ[0], folder);
  end

endmodule

bind mlse_context coded_load_check u_coded_load_check (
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
