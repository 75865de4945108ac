// Directional, V and H samples of one 4x4 block for Intra_4x4 and Intra_8x8
//
// Both sizes work on one reference line of 25 samples: left from the bottom
// up in 0..7, top-left in 8, top in 9..24. An Intra_4x4 block sits in quarter
// 0 with its line repeated outward at both ends, which makes the standard's
// end cases of diagonal down left and horizontal up fall out of the 8x8
// formulas. Every sample is a copy, a two-tap or a three-tap value of the line,
// which come in already filtered (intra_pred_taps). DC is not formed here,
// because intra_pred takes it straight into its output select.
module intra_pred_4x4 (
  input  logic [24:0][9:0]  line,
  input  logic [23:0][9:0]  two_tap,
  input  logic [24:0][9:0]  three_tap,
  input  logic [3:0]        mode,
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

  // per sample: mode, then quarter
  for (genvar s = 0; s < 16; s++) begin : g_sample
    logic [3:0][9:0] by_quarter;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      localparam int X = 4 * (q % 2) + s % 4;
      localparam int Y = 4 * (q / 2) + s / 4;

      always_comb begin
        case (mode)
          4'd1: by_quarter[q] = pick(source(1, X, Y), line, two_tap, three_tap);
          4'd3: by_quarter[q] = pick(source(3, X, Y), line, two_tap, three_tap);
          4'd4: by_quarter[q] = pick(source(4, X, Y), line, two_tap, three_tap);
          4'd5: by_quarter[q] = pick(source(5, X, Y), line, two_tap, three_tap);
          4'd6: by_quarter[q] = pick(source(6, X, Y), line, two_tap, three_tap);
          4'd7: by_quarter[q] = pick(source(7, X, Y), line, two_tap, three_tap);
          4'd8: by_quarter[q] = pick(source(8, X, Y), line, two_tap, three_tap);
          // V, and DC, which intra_pred selects in place of this value
          default: by_quarter[q] = pick(source(0, X, Y), line, two_tap, three_tap);
        endcase
      end
    end

    assign pred[s] = by_quarter[quarter];
  end

endmodule
