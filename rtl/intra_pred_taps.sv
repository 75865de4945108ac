// Two-tap and three-tap values of a 25-sample reference line, ends repeated
module intra_pred_taps (
  input  logic [24:0][9:0] line,
  output logic [23:0][9:0] two_tap,
  output logic [24:0][9:0] three_tap
);

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      two_tap[i] = 10'((11'(line[i]) + 11'(line[i+1]) + 11'd1) >> 1);
    end
    three_tap[0] = 10'((12'(line[0]) + 12'(line[0]) + 12'(line[0]) + 12'(line[1]) + 12'd2) >> 2);
    for (int i = 1; i < 24; i++) begin
      three_tap[i] = 10'((12'(line[i-1]) + {1'b0, line[i], 1'b0} + 12'(line[i+1]) + 12'd2) >> 2);
    end
    three_tap[24] = 10'((12'(line[23]) + 12'(line[24]) + 12'(line[24]) + 12'(line[24]) + 12'd2) >> 2);
  end

endmodule
