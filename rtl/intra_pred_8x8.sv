// Filtered reference line and DC of one Intra_8x8 block
//
// The setup edge substitutes the top-right samples, filters the whole line
// with the three-tap filter and keeps it in the 4x4 engine's order (left from
// the bottom up, top-left, top). An unavailable neighbor of a filter tap is
// replaced by the tap's own sample. The line's two-tap and three-tap values
// for the directional modes follow one edge later, so that no filter sits
// between the request and the prediction register. The DC takes one edge more,
// from sums of four, and still loads before setup_done.
module intra_pred_8x8 (
  input  logic              clk,
  input  logic              setup,
  input  logic [7:0][9:0]   ref_left,
  input  logic [15:0][9:0]  ref_top,
  input  logic [9:0]        ref_topleft,
  input  logic              avail_left,
  input  logic              avail_top,
  input  logic              avail_topright,
  input  logic              avail_topleft,
  output logic [24:0][9:0]  line,
  output logic [23:0][9:0]  two_tap,
  output logic [24:0][9:0]  three_tap,
  output logic [9:0]        dc
);

  logic [24:0][9:0] raw;
  logic [24:0][9:0] tap_low;
  logic [24:0][9:0] tap_high;
  logic [24:0][9:0] filtered;
  logic             has_left;
  logic             has_top;
  logic             setup_late;
  logic             setup_last;
  logic [1:0][11:0] quarter_left;
  logic [1:0][11:0] quarter_top;

  // raw line with the top-right substitution
  always_comb begin
    for (int y = 0; y < 8; y++) begin
      raw[7-y] = ref_left[y];
    end
    raw[8] = ref_topleft;
    for (int x = 0; x < 16; x++) begin
      raw[9+x] = (x >= 8 && !avail_topright) ? ref_top[7] : ref_top[x];
    end
  end

  // tap neighbors, each replaced by the center when it is not available
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      tap_low[i] = (i == 0) ? raw[0] : raw[i-1];
      tap_high[i] = (i == 24) ? raw[24] : raw[i+1];
    end
    if (!avail_topleft) begin
      tap_low[9] = raw[9];
      tap_high[7] = raw[7];
    end
    if (!avail_left) begin
      tap_low[8] = raw[8];
    end
    if (!avail_top) begin
      tap_high[8] = raw[8];
    end
  end

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      filtered[i] = 10'((12'(tap_low[i]) + {1'b0, raw[i], 1'b0} + 12'(tap_high[i]) + 12'd2) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      line <= filtered;
      has_left <= avail_left;
      has_top <= avail_top;
    end
  end

  always_ff @(posedge clk) begin
    setup_late <= setup;
    setup_last <= setup_late;
  end

  // Taps of the filtered line
  logic [23:0][9:0] line_two;
  logic [24:0][9:0] line_three;

  intra_pred_taps u_taps (
    .line      (line),
    .two_tap   (line_two),
    .three_tap (line_three)
  );

  always_ff @(posedge clk) begin
    if (setup_late) begin
      two_tap <= line_two;
      three_tap <= line_three;
    end
  end

  // DC from the filtered samples, as sums of four and then their total
  always_ff @(posedge clk) begin
    if (setup_late) begin
      for (int q = 0; q < 2; q++) begin
        quarter_left[q] <= 12'(line[4*q]) + 12'(line[4*q+1]) + 12'(line[4*q+2]) + 12'(line[4*q+3]);
        quarter_top[q] <= 12'(line[9+4*q]) + 12'(line[10+4*q]) + 12'(line[11+4*q]) + 12'(line[12+4*q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_last) begin
      if (has_left && has_top) begin
        dc <= 10'((14'(quarter_left[0]) + 14'(quarter_left[1]) + 14'(quarter_top[0]) + 14'(quarter_top[1]) + 14'd8) >> 4);
      end else if (has_left) begin
        dc <= 10'((13'(quarter_left[0]) + 13'(quarter_left[1]) + 13'd4) >> 3);
      end else if (has_top) begin
        dc <= 10'((13'(quarter_top[0]) + 13'(quarter_top[1]) + 13'd4) >> 3);
      end else begin
        dc <= 10'd512;
      end
    end
  end

endmodule
