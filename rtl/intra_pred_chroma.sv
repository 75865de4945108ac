// 4:2:2 chroma prediction (8 wide, 16 tall) with setup registers for Cb and Cr
//
// One setup pipeline serves both components and carries the component along,
// so Cb and Cr can be set up on consecutive cycles. The edges are: refs, block
// sums and plane differences; H, V and the eight block DCs; a, b, c; the
// plane value at the top-left sample of every 4x4. Plane uses xCF = 0 and
// yCF = 4. As in Intra_16x16, a request picks its values through one-hot
// selects registered with it, which name the component too.
module intra_pred_chroma (
  input  logic              clk,
  input  logic              setup,
  input  logic              setup_comp,
  input  logic [15:0][9:0]  ref_left,
  input  logic [7:0][9:0]   ref_top,
  input  logic [9:0]        ref_topleft,
  input  logic              avail_left,
  input  logic              avail_top,
  input  logic [15:0]       block_select,
  input  logic [3:0]        column_select,
  input  logic [7:0]        row_select,
  input  logic              dc_select,
  input  logic [1:0]        slope_select,
  output logic [3:0][9:0]   column,
  output logic [3:0][9:0]   row,
  output logic [17:0]       plane_base,
  output logic [13:0]       plane_b_now,
  output logic [13:0]       plane_c_now,
  output logic [14:0]       plane_b3_now,
  output logic [14:0]       plane_c3_now
);

  // per-component registers
  logic [15:0][9:0]         left [2];
  logic [7:0][9:0]          top [2];
  logic [7:0][9:0]          dc [2];
  logic [7:0][17:0]         block_base [2];
  logic [13:0]              plane_b [2];
  logic [13:0]              plane_c [2];
  logic [14:0]              plane_b3 [2];
  logic [14:0]              plane_c3 [2];
  logic [7:0][9:0]          dc_next;
  logic signed [17:0]       column_next [2];
  logic signed [17:0]       row_next [4];
  logic [7:0][17:0]         base_next;
  logic signed [13:0]       b_last;
  logic signed [13:0]       c_last;
  logic [9:0]               dc_now;
  logic [17:0]              b_wide;
  logic [17:0]              c_wide;

  // setup pipeline
  logic [2:0]               stage;
  logic [2:0]               stage_comp;
  logic                     has_left;
  logic                     has_top;
  logic [1:0][11:0]         sum_top;
  logic [3:0][11:0]         sum_left;
  logic signed [3:0][10:0]  diff_h;
  logic signed [7:0][10:0]  diff_v;
  logic [10:0]              corner_sum;
  logic [10:0]              corner_sum_late;
  logic signed [14:0]       weight_h;
  logic signed [16:0]       weight_v;
  logic [10:0]              corner_sum_last;
  logic signed [20:0]       plane_a;
  logic [20:0]              b_scaled;
  logic [18:0]              c_scaled;
  logic signed [13:0]       b_next;
  logic signed [13:0]       c_next;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], setup};
    stage_comp <= {stage_comp[1:0], setup_comp};
  end

  // refs, block sums and differences
  always_ff @(posedge clk) begin
    if (setup) begin
      has_left <= avail_left;
      has_top <= avail_top;
      for (int k = 0; k < 2; k++) begin
        sum_top[k] <= 12'(ref_top[4*k]) + 12'(ref_top[4*k+1]) + 12'(ref_top[4*k+2]) + 12'(ref_top[4*k+3]);
      end
      for (int k = 0; k < 4; k++) begin
        sum_left[k] <= 12'(ref_left[4*k]) + 12'(ref_left[4*k+1]) + 12'(ref_left[4*k+2]) + 12'(ref_left[4*k+3]);
      end
      for (int k = 0; k < 4; k++) begin
        diff_h[k] <= signed'({1'b0, ref_top[4+k]}) - signed'({1'b0, (k == 3) ? ref_topleft : ref_top[2-k]});
      end
      for (int k = 0; k < 8; k++) begin
        diff_v[k] <= signed'({1'b0, ref_left[8+k]}) - signed'({1'b0, (k == 7) ? ref_topleft : ref_left[6-k]});
      end
      corner_sum <= 11'(ref_left[15]) + 11'(ref_top[7]);
    end
  end

  // H, V and the block DCs
  always_ff @(posedge clk) begin
    if (stage[0]) begin
      weight_h <= weighted_h(diff_h);
      weight_v <= weighted_v(diff_v);
      corner_sum_late <= corner_sum;
    end
  end

  // a, b, c, with the multiples of H and V formed from shifts
  assign b_scaled = {16'(weight_h), 5'b00000} + {20'(weight_h), 1'b0} + 21'd32;
  assign c_scaled = 19'(weight_v) + {weight_v, 2'b00} + 19'd32;
  assign b_next = 14'(signed'(b_scaled) >>> 6);
  assign c_next = 14'(signed'(c_scaled) >>> 6);

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      b_last <= b_next;
      c_last <= c_next;
      corner_sum_last <= corner_sum_late;
    end
  end

  assign plane_a = signed'({6'b000000, corner_sum_last, 4'b0000}) + 21'sd16;
  assign b_wide = 18'(b_last);
  assign c_wide = 18'(c_last);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dc_next[k] = block_dc(k % 2, k / 2, sum_top[k % 2], sum_left[k / 2], has_left, has_top);
    end
    column_next[0] = 18'(plane_a) + b_wide - {b_wide[15:0], 2'b00};
    column_next[1] = 18'(plane_a) + b_wide;
    row_next[0] = c_wide - {c_wide[14:0], 3'b000};
    row_next[1] = c_wide - {c_wide[15:0], 2'b00};
    row_next[2] = c_wide;
    row_next[3] = c_wide + {c_wide[15:0], 2'b00};
    for (int k = 0; k < 8; k++) begin
      base_next[k] = column_next[k % 2] + row_next[k / 2];
    end
  end

  // component registers: refs, DCs, then the plane values of the blocks
  for (genvar c = 0; c < 2; c++) begin : g_comp
    always_ff @(posedge clk) begin
      if (setup && setup_comp == c) begin
        left[c] <= ref_left;
        top[c] <= ref_top;
      end
      if (stage[0] && stage_comp[0] == c) begin
        dc[c] <= dc_next;
      end
      if (stage[2] && stage_comp[2] == c) begin
        block_base[c] <= base_next;
        plane_b[c] <= b_last;
        plane_c[c] <= c_last;
        plane_b3[c] <= 15'(b_last) + {b_last, 1'b0};
        plane_c3[c] <= 15'(c_last) + {c_last, 1'b0};
      end
    end
  end

  // Values of the request's 4x4, zero where no select is set. The block
  // selects run over Cb blocks 0 to 7, then Cr blocks 0 to 7.
  always_comb begin
    plane_base = '0;
    dc_now = '0;
    for (int k = 0; k < 16; k++) begin
      plane_base |= {18{block_select[k]}} & block_base[k / 8][k % 8];
      dc_now |= {10{block_select[k]}} & dc[k / 8][k % 8];
    end
    for (int k = 0; k < 4; k++) begin
      column[k] = '0;
      row[k] = {10{dc_select}} & dc_now;
      for (int j = 0; j < 4; j++) begin
        column[k] |= {10{column_select[j]}} & top[j / 2][4 * (j % 2) + k];
      end
      for (int j = 0; j < 8; j++) begin
        row[k] |= {10{row_select[j]}} & left[j / 4][4 * (j % 4) + k];
      end
    end
  end

  assign plane_b_now = ({14{slope_select[0]}} & plane_b[0]) | ({14{slope_select[1]}} & plane_b[1]);
  assign plane_c_now = ({14{slope_select[0]}} & plane_c[0]) | ({14{slope_select[1]}} & plane_c[1]);
  assign plane_b3_now = ({15{slope_select[0]}} & plane_b3[0]) | ({15{slope_select[1]}} & plane_b3[1]);
  assign plane_c3_now = ({15{slope_select[0]}} & plane_c3[0]) | ({15{slope_select[1]}} & plane_c3[1]);

  // DC of chroma block (bx, by) by its position
  function automatic logic [9:0] block_dc(
    input int         bx,
    input int         by,
    input logic [11:0] top_sum,
    input logic [11:0] left_sum,
    input logic       left_ok,
    input logic       top_ok
  );
    logic [9:0] both;
    logic [9:0] from_left;
    logic [9:0] from_top;
    both = 10'((13'(top_sum) + 13'(left_sum) + 13'd4) >> 3);
    from_left = 10'((left_sum + 12'd2) >> 2);
    from_top = 10'((top_sum + 12'd2) >> 2);
    if (bx == 1 && by == 0) begin
      if (top_ok) begin
        return from_top;
      end else if (left_ok) begin
        return from_left;
      end
      return 10'd512;
    end else if (bx == 0 && by > 0) begin
      if (left_ok) begin
        return from_left;
      end else if (top_ok) begin
        return from_top;
      end
      return 10'd512;
    end
    if (left_ok && top_ok) begin
      return both;
    end else if (left_ok) begin
      return from_left;
    end else if (top_ok) begin
      return from_top;
    end
    return 10'd512;
  endfunction

  // Sums of (k + 1) * diff[k] as one sum of shifted terms each, as in Intra_16x16
  function automatic logic signed [14:0] weighted_h(input logic signed [3:0][10:0] diff);
    logic [3:0][14:0] d;
    for (int k = 0; k < 4; k++) begin
      d[k] = 15'(signed'(diff[k]));
    end
    return d[0] + {d[1][13:0], 1'b0} + d[2] + {d[2][13:0], 1'b0} + {d[3][12:0], 2'b00};
  endfunction

  function automatic logic signed [16:0] weighted_v(input logic signed [7:0][10:0] diff);
    logic [7:0][16:0] d;
    for (int k = 0; k < 8; k++) begin
      d[k] = 17'(signed'(diff[k]));
    end
    return d[0] + {d[1][15:0], 1'b0} + d[2] + {d[2][15:0], 1'b0} + {d[3][14:0], 2'b00}
         + d[4] + {d[4][14:0], 2'b00} + {d[5][15:0], 1'b0} + {d[5][14:0], 2'b00}
         + {d[6][13:0], 3'b000} - d[6] + {d[7][13:0], 3'b000};
  endfunction

endmodule
