// Directional, V and H samples of one 4x4 block for Intra_4x4 and Intra_8x8
//
// Both sizes work on one reference line of 25 samples: left from the bottom
// up in 0..7, top-left in 8, top in 9..24. An Intra_4x4 block sits in quarter
// 0 with its line repeated outward at both ends, which makes the standard's
// end cases of diagonal down left and horizontal up fall out of the 8x8
// formulas. Every sample is a copy, a two-tap or a three-tap value of the line,
// which come in already filtered (intra_pred_taps). DC is not formed here,
// because intra_pred takes it straight into its output select. The mode comes
// one-hot and already qualified by the request kind, so it selects last, and
// the result is zero when no bit is set.
module intra_pred_4x4 (
  input  logic [24:0][9:0]  line,
  input  logic [23:0][9:0]  two_tap,
  input  logic [24:0][9:0]  three_tap,
  input  logic [8:0]        mode_select,
  input  logic [1:0]        quarter,
  output logic [15:0][9:0]  pred
);

  localparam logic [1:0] SRC_LINE = 2'd0;
  localparam logic [1:0] SRC_TWO = 2'd1;
  localparam logic [1:0] SRC_THREE = 2'd2;

  // source of sample (x, y) of the 8x8 in a directional mode: {kind, index}
  function automatic logic [6:0] source(input int m, input int x, input int y);
    int z;
    case (m)
      1: return {SRC_LINE, 5'(7 - y)};
      3: return {SRC_THREE, 5'(10 + x + y)};
      4: return {SRC_THREE, 5'(8 + x - y)};
      5: begin
        z = 2 * x - y;
        if (z >= 0 && z % 2 == 0) begin
          return {SRC_TWO, 5'(8 + x - (y >> 1))};
        end else if (z >= 0) begin
          return {SRC_THREE, 5'(8 + x - (y >> 1))};
        end else if (z == -1) begin
          return {SRC_THREE, 5'(8)};
        end
        return {SRC_THREE, 5'(9 + 2 * x - y)};
      end
      6: begin
        z = 2 * y - x;
        if (z >= 0 && z % 2 == 0) begin
          return {SRC_TWO, 5'(7 - y + (x >> 1))};
        end else if (z >= 0) begin
          return {SRC_THREE, 5'(8 - y + (x >> 1))};
        end else if (z == -1) begin
          return {SRC_THREE, 5'(8)};
        end
        return {SRC_THREE, 5'(7 + x - 2 * y)};
      end
      7: begin
        if (y % 2 == 0) begin
          return {SRC_TWO, 5'(9 + x + (y >> 1))};
        end
        return {SRC_THREE, 5'(10 + x + (y >> 1))};
      end
      8: begin
        z = x + 2 * y;
        if (z > 13) begin
          return {SRC_LINE, 5'(0)};
        end else if (z % 2 == 0) begin
          return {SRC_TWO, 5'(6 - y - (x >> 1))};
        end
        return {SRC_THREE, 5'(6 - y - (x >> 1))};
      end
      default: return {SRC_LINE, 5'(9 + x)};
    endcase
  endfunction

  function automatic logic [9:0] pick(
    input logic [6:0]        code,
    input logic [24:0][9:0]  line_value,
    input logic [23:0][9:0]  two_value,
    input logic [24:0][9:0]  three_value
  );
    case (code[6:5])
      SRC_LINE: return line_value[code[4:0]];
      SRC_TWO: return two_value[code[4:0]];
      default: return three_value[code[4:0]];
    endcase
  endfunction

  // Per sample: quarter, then mode. The quarter comes from the request
  // register, while the mode of a loop request comes from the compare
  // registers through a select and fans out to every sample, so the mode
  // gets the last AND-OR.
  for (genvar s = 0; s < 16; s++) begin : g_sample
    logic [8:0][9:0] by_mode;

    for (genvar m = 0; m < 9; m++) begin : g_mode
      logic [3:0][9:0] by_quarter;

      for (genvar q = 0; q < 4; q++) begin : g_quarter
        assign by_quarter[q] = pick(source(m, 4 * (q % 2) + s % 4, 4 * (q / 2) + s / 4), line, two_tap, three_tap);
      end

      assign by_mode[m] = by_quarter[quarter];
    end

    always_comb begin
      pred[s] = '0;
      for (int m = 0; m < 9; m++) begin
        pred[s] |= {10{mode_select[m]}} & by_mode[m];
      end
    end
  end

endmodule
