// Filtered reference line and DC of one Intra_8x8 block
//
// The setup edge substitutes the top-right samples, filters the whole line
// with the three-tap filter and keeps it in the 4x4 engine's order (left from
// the bottom up, top-left, top). An unavailable neighbor of a filter tap is
// replaced by the tap's own sample. The DC and the line's two-tap and three-tap
// values for the directional modes follow one edge later, so that no filter
// sits between the request and the prediction register.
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
  logic [13:0]      dc_both;
  logic [12:0]      dc_left;
  logic [12:0]      dc_top;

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

  // DC from the filtered samples. As for Intra_4x4, each case is a sum of its
  // own, with no partial sum shared, so that each has one carry chain.
  always_comb begin
    dc_both = 14'd8;
    dc_left = 13'd4;
    dc_top = 13'd4;
    for (int i = 0; i < 8; i++) begin
      dc_both = dc_both + 14'(line[i]) + 14'(line[9+i]);
    end
    for (int i = 0; i < 8; i++) begin
      dc_left = dc_left + 13'(line[i]);
      dc_top = dc_top + 13'(line[9+i]);
    end
  end

  always_ff @(posedge clk) begin
    if (setup_late) begin
      if (has_left && has_top) begin
        dc <= 10'(dc_both >> 4);
      end else if (has_left) begin
        dc <= 10'(dc_left >> 3);
      end else if (has_top) begin
        dc <= 10'(dc_top >> 3);
      end else begin
        dc <= 10'd512;
      end
    end
  end

endmodule
