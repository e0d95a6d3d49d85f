// Derotator
//
// The NCO phase of symbol m is theta + m*f. The context word's theta goes
// straight into the cos and sin table in c1, and the later symbols take their
// phase from an accumulator one symbol period apart. Each cycle rotates one
// pattern group of C13 values, c2 forming the products and c3 the sums, the
// four rotation signs and the saturated branch metrics, which the ACS lanes
// register at the end of c3.

module mlse_derotator #(
  parameter int L = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              burst_start,
  input  logic [11:0]       ctx_theta,
  input  logic [11:0]       ctx_freq,
  input  logic [2:0]        bm_shift,

  input  logic [13*L-1:0]   corr,

  // Branch metrics of the group, slot j rotation r at 6*(4j+r)
  output logic [12*L-1:0]   group_bm,

  // Rotated correlations of the group, slot j at 26*j
  output logic              rotated_valid,
  output logic [1:0]        rotated_symbol,
  output logic [1:0]        rotated_group,
  output logic [13*L-1:0]   rotated,

  // Phase and frequency of the finished burst, theta + 4f and f
  output logic [11:0]       loop_theta,
  output logic [11:0]       loop_freq
);

  localparam int F     = 16 / L;
  localparam int Slots = L / 2;

  function automatic logic [15:0] trig(input logic [5:0] index);
    case (index)
      6'd0:  return 16'h7f06;
      6'd1:  return 16'h7e13;
      6'd2:  return 16'h7b1f;
      6'd3:  return 16'h782b;
      6'd4:  return 16'h7336;
      6'd5:  return 16'h6d41;
      6'd6:  return 16'h664c;
      6'd7:  return 16'h5e55;
      6'd8:  return 16'h555e;
      6'd9:  return 16'h4c66;
      6'd10: return 16'h416d;
      6'd11: return 16'h3673;
      6'd12: return 16'h2b78;
      6'd13: return 16'h1f7b;
      6'd14: return 16'h137e;
      6'd15: return 16'h067f;
      6'd16: return 16'hfa7f;
      6'd17: return 16'hed7e;
      6'd18: return 16'he17b;
      6'd19: return 16'hd578;
      6'd20: return 16'hca73;
      6'd21: return 16'hbf6d;
      6'd22: return 16'hb466;
      6'd23: return 16'hab5e;
      6'd24: return 16'ha255;
      6'd25: return 16'h9a4c;
      6'd26: return 16'h9341;
      6'd27: return 16'h8d36;
      6'd28: return 16'h882b;
      6'd29: return 16'h851f;
      6'd30: return 16'h8213;
      6'd31: return 16'h8106;
      6'd32: return 16'h81fa;
      6'd33: return 16'h82ed;
      6'd34: return 16'h85e1;
      6'd35: return 16'h88d5;
      6'd36: return 16'h8dca;
      6'd37: return 16'h93bf;
      6'd38: return 16'h9ab4;
      6'd39: return 16'ha2ab;
      6'd40: return 16'haba2;
      6'd41: return 16'hb49a;
      6'd42: return 16'hbf93;
      6'd43: return 16'hca8d;
      6'd44: return 16'hd588;
      6'd45: return 16'he185;
      6'd46: return 16'hed82;
      6'd47: return 16'hfa81;
      6'd48: return 16'h0681;
      6'd49: return 16'h1382;
      6'd50: return 16'h1f85;
      6'd51: return 16'h2b88;
      6'd52: return 16'h368d;
      6'd53: return 16'h4193;
      6'd54: return 16'h4c9a;
      6'd55: return 16'h55a2;
      6'd56: return 16'h5eab;
      6'd57: return 16'h66b4;
      6'd58: return 16'h6dbf;
      6'd59: return 16'h73ca;
      6'd60: return 16'h78d5;
      6'd61: return 16'h7be1;
      6'd62: return 16'h7eed;
      6'd63: return 16'h7ffa;
      default: return 16'h0000;
    endcase
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Symbol counter from c1
  logic       start1;
  logic       nco_run;
  logic [3:0] nco_count;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start1  <= 1'b0;
      nco_run <= 1'b0;
    end else begin
      start1 <= burst_start;
      if (start1) begin
        nco_run <= 1'b1;
      end else if (nco_count == 4'(4 * F - 1)) begin
        nco_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start1) begin
      nco_count <= 4'd1;
    end else if (nco_run) begin
      nco_count <= nco_count + 4'd1;
    end
  end

  // NCO
  logic [11:0]       theta_acc;
  logic [11:0]       freq;
  logic [11:0]       theta_next;
  logic [5:0]        table_index;
  logic signed [7:0] cos_q [Slots];
  logic signed [7:0] sin_q [Slots];
  logic [2:0]        shift;
  logic              advance;
  logic [11:0]       theta4;
  logic [11:0]       theta4_stage;
  logic [11:0]       freq_stage;

  assign theta_next = theta_acc + freq;
  assign theta4     = theta_next + freq;
  assign advance    = nco_run && nco_count % 4'(F) == 4'd0;

  // With two or more cycles a symbol, theta_acc and f have stood still for
  // at least a cycle when the symbol advances, so the table index comes from
  // a register and the adder stays off the path into cos and sin.
  if (F == 1) begin : g_index_direct
    assign table_index = theta_next[11:6];
  end else begin : g_index_staged
    always_ff @(posedge clk) begin
      table_index <= theta_next[11:6];
    end
  end

  // cos and sin have a copy for each slot, to split their fan-out into the
  // products
  always_ff @(posedge clk) begin
    for (int j = 0; j < Slots; j++) begin
      if (start1) begin
        {cos_q[j], sin_q[j]} <= trig(ctx_theta[11:6]);
      end else if (advance) begin
        {cos_q[j], sin_q[j]} <= trig(table_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start1) begin
      theta_acc <= ctx_theta;
      freq      <= ctx_freq;
      shift     <= bm_shift;
    end else if (advance) begin
      theta_acc <= theta_next;
    end
    if (advance && nco_count == 4'(3 * F)) begin
      theta4_stage <= theta4;
      freq_stage   <= freq;
    end
  end

  // Stage tags
  logic       r1_valid;
  logic [3:0] r1_count;
  logic [2:0] r1_shift;
  logic       r2_valid;
  logic [3:0] r2_count;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= start1 | nco_run;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_count <= start1 ? 4'd0 : nco_count;
    r1_shift <= shift;
    r2_count <= r1_count;
  end

  assign rotated_valid  = r2_valid;
  assign rotated_symbol = 2'(r2_count / 4'(F));
  assign rotated_group  = 2'(r2_count % 4'(F));

  // The next burst reloads the stage registers before this one ends, so
  // the loop values move once more with the last group
  always_ff @(posedge clk) begin
    if (r2_valid && r2_count == 4'(4 * F - 1)) begin
      loop_theta <= theta4_stage;
      loop_freq  <= freq_stage;
    end
  end

  function automatic logic [5:0] branch_metric(input logic signed [13:0] value, input logic [2:0] amount);
    logic signed [13:0] scaled;
    scaled = value >>> amount;
    if (scaled > 14'sd31) begin
      return 6'd63;
    end
    if (scaled < -14'sd32) begin
      return 6'd0;
    end
    return scaled[5:0] ^ 6'b100000;
  endfunction

  for (genvar j = 0; j < Slots; j++) begin : g_slot
    logic signed [12:0] c_re;
    logic signed [12:0] c_im;

    assign c_re = corr[26*j +: 13];
    assign c_im = corr[26*j + 13 +: 13];

    // c2: products
    logic signed [20:0] re_cos;
    logic signed [20:0] im_sin;
    logic signed [20:0] im_cos;
    logic signed [20:0] re_sin;

    always_ff @(posedge clk) begin
      re_cos <= 21'(c_re * cos_q[j]);
      im_sin <= 21'(c_im * sin_q[j]);
      im_cos <= 21'(c_im * cos_q[j]);
      re_sin <= 21'(c_re * sin_q[j]);
    end

    // c3: sums, rotations, branch metrics
    logic signed [20:0] sum_re;
    logic signed [20:0] sum_im;
    logic signed [20:0] below_re;
    logic signed [20:0] below_im;
    logic signed [13:0] z_re;
    logic signed [13:0] z_im;

    assign sum_re = re_cos + im_sin;
    assign sum_im = im_cos - re_sin;
    assign z_re   = 14'(sum_re >>> 7);
    assign z_im   = 14'(sum_im >>> 7);

    assign rotated[26*j +: 13]      = z_re[12:0];
    assign rotated[26*j + 13 +: 13] = z_im[12:0];

    // The metrics of -Z take no negation after the sum: (-z) >>> a equals
    // ~((z - 1) >>> a), z - 1 is (sum - 128) >>> 7, and the saturation and
    // offset commute with the inversion, so BM(-z) = ~BM(z - 1). The sums
    // minus 128 are formed beside the sums.
    assign below_re = re_cos + im_sin - 21'sd128;
    assign below_im = im_cos - re_sin - 21'sd128;

    assign group_bm[6*(4*j)     +: 6] = branch_metric(z_re, r1_shift);
    assign group_bm[6*(4*j + 1) +: 6] = branch_metric(z_im, r1_shift);
    assign group_bm[6*(4*j + 2) +: 6] = ~branch_metric(14'(below_re >>> 7), r1_shift);
    assign group_bm[6*(4*j + 3) +: 6] = ~branch_metric(14'(below_im >>> 7), r1_shift);
  end

endmodule
