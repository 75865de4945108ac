// Intra_16x16 prediction: setup of DC and plane terms, then one 4x4 a cycle
//
// Setup runs four edges: the refs and the plane differences are taken, then
// the weighted sums H and V with the sums of each four refs, then a, b, c with
// the side sums, and last the plane value at the top-left sample of every 4x4
// with the DC. A request picks
// its samples and plane value through one-hot selects that intra_pred
// registered with it. A plane sample is then that value plus the in-block
// offsets b*dx and c*dy, formed by the plane adders that chroma shares.
module intra_pred_16x16 (
  input  logic              clk,
  input  logic              setup,
  input  logic [15:0][9:0]  ref_left,
  input  logic [15:0][9:0]  ref_top,
  input  logic [9:0]        ref_topleft,
  input  logic              avail_left,
  input  logic              avail_top,
  input  logic [15:0]       block_select,
  input  logic [3:0]        column_select,
  input  logic [3:0]        row_select,
  input  logic              dc_select,
  output logic [3:0][9:0]   column,
  output logic [3:0][9:0]   row,
  output logic [17:0]       plane_base,
  output logic signed [13:0] plane_b,
  output logic signed [13:0] plane_c,
  output logic signed [14:0] plane_b3,
  output logic signed [14:0] plane_c3
);

  logic [15:0][9:0]         left;
  logic [15:0][9:0]         top;
  logic                     has_left;
  logic                     has_top;
  logic [2:0]               stage;
  logic signed [7:0][10:0]  diff_h;
  logic signed [7:0][10:0]  diff_v;
  logic signed [16:0]       weight_h;
  logic signed [16:0]       weight_v;
  logic [3:0][11:0]         quarter_left;
  logic [3:0][11:0]         quarter_top;
  logic [13:0]              sum_left;
  logic [13:0]              sum_top;
  logic signed [20:0]       plane_a;
  logic [9:0]               dc;
  logic signed [17:0]       column_term [4];
  logic signed [17:0]       row_term [4];
  logic signed [15:0][17:0] block_base;

  // refs and differences
  always_ff @(posedge clk) begin
    if (setup) begin
      left <= ref_left;
      top <= ref_top;
      has_left <= avail_left;
      has_top <= avail_top;
      for (int k = 0; k < 8; k++) begin
        diff_h[k] <= signed'({1'b0, ref_top[8+k]}) - signed'({1'b0, (k == 7) ? ref_topleft : ref_top[6-k]});
        diff_v[k] <= signed'({1'b0, ref_left[8+k]}) - signed'({1'b0, (k == 7) ? ref_topleft : ref_left[6-k]});
      end
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], setup};
  end

  // H, V and the sums of each four refs. The DC sums of sixteen take the
  // next two edges, which have time to spare, so no edge adds more than four
  // terms.
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      weight_h <= weighted(diff_h);
      weight_v <= weighted(diff_v);
      for (int q = 0; q < 4; q++) begin
        quarter_left[q] <= 12'(left[4*q]) + 12'(left[4*q+1]) + 12'(left[4*q+2]) + 12'(left[4*q+3]);
        quarter_top[q] <= 12'(top[4*q]) + 12'(top[4*q+1]) + 12'(top[4*q+2]) + 12'(top[4*q+3]);
      end
    end
  end

  // a, b, c and the side sums
  always_ff @(posedge clk) begin
    if (stage[1]) begin
      plane_b <= slope(weight_h);
      plane_c <= slope(weight_v);
      plane_a <= 21'(signed'({1'b0, left[15], 4'b0000}) + signed'({1'b0, top[15], 4'b0000}) + 21'sd16);
      sum_left <= 14'(quarter_left[0]) + 14'(quarter_left[1]) + 14'(quarter_left[2]) + 14'(quarter_left[3]);
      sum_top <= 14'(quarter_top[0]) + 14'(quarter_top[1]) + 14'(quarter_top[2]) + 14'(quarter_top[3]);
    end
  end

  // DC
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      if (has_left && has_top) begin
        dc <= 10'((15'(sum_left) + 15'(sum_top) + 15'd16) >> 5);
      end else if (has_left) begin
        dc <= 10'((sum_left + 14'd8) >> 4);
      end else if (has_top) begin
        dc <= 10'((sum_top + 14'd8) >> 4);
      end else begin
        dc <= 10'd512;
      end
    end
  end

  // Plane value at the top-left sample of each 4x4, before the shift. Every
  // plane value lies within +-80,000, so 18 bits hold it. The multiples 4k - 7
  // of b and c are formed from shifts, because a multiply by the 18-bit
  // constants of -7 and -3 maps to a much deeper adder tree.
  for (genvar k = 0; k < 4; k++) begin : g_terms
    assign column_term[k] = 18'(plane_a) + offset_multiple(18'(plane_b), k);
    assign row_term[k] = offset_multiple(18'(plane_c), k);
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      for (int k = 0; k < 16; k++) begin
        block_base[k] <= column_term[k % 4] + row_term[k / 4];
      end
      plane_b3 <= 15'(plane_b) + {plane_b, 1'b0};
      plane_c3 <= 15'(plane_c) + {plane_c, 1'b0};
    end
  end

  // Values of the request's 4x4, zero where no select is set. V repeats its
  // column values down the block, H and DC their row values across it.
  always_comb begin
    plane_base = '0;
    for (int k = 0; k < 16; k++) begin
      plane_base |= {18{block_select[k]}} & block_base[k];
    end
    for (int k = 0; k < 4; k++) begin
      column[k] = '0;
      row[k] = {10{dc_select}} & dc;
      for (int j = 0; j < 4; j++) begin
        column[k] |= {10{column_select[j]}} & top[4 * j + k];
        row[k] |= {10{row_select[j]}} & left[4 * j + k];
      end
    end
  end

  // Sum of (k + 1) * diff[k], written as one sum of shifted terms. A multiply
  // by a constant becomes a Booth multiplier with a carry chain of its own, and
  // the eight chains then add up in series.
  function automatic logic signed [16:0] weighted(input logic signed [7:0][10:0] diff);
    logic [7:0][16:0] d;
    for (int k = 0; k < 8; k++) begin
      d[k] = 17'(signed'(diff[k]));
    end
    return d[0] + {d[1][15:0], 1'b0} + d[2] + {d[2][15:0], 1'b0} + {d[3][14:0], 2'b00}
         + d[4] + {d[4][14:0], 2'b00} + {d[5][15:0], 1'b0} + {d[5][14:0], 2'b00}
         + {d[6][13:0], 3'b000} - d[6] + {d[7][13:0], 3'b000};
  endfunction

  // (5 * weight + 32) >> 6, with the multiple formed from a shift
  function automatic logic signed [13:0] slope(input logic signed [16:0] weight);
    logic [18:0] value;
    value = 19'(weight) + {weight, 2'b00} + 19'd32;
    return 14'(signed'(value) >>> 6);
  endfunction

  // value * (4k - 7)
  function automatic logic signed [17:0] offset_multiple(input logic signed [17:0] value, input int k);
    case (k)
      0: return value - (value <<< 3);
      1: return value - (value <<< 2);
      2: return value;
      default: return value + (value <<< 2);
    endcase
  endfunction

endmodule
