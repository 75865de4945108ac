// run_before codewords of ITU-T H.264 Table 9-10
module cavlc_run_before (
  input  logic [3:0]  zeros_left,
  input  logic [3:0]  run,
  output logic [10:0] code,
  output logic [3:0]  length
);

  logic [2:0] column;
  logic [14:0] entry;

  // zerosLeft above 6 share one column
  assign column = (zeros_left > 4'd6) ? 3'd7 : zeros_left[2:0];

  always_comb begin
    case ({column, run})
      {3'd1, 4'd0}: entry = {4'd1, 11'b00000000001};
      {3'd1, 4'd1}: entry = {4'd1, 11'b00000000000};
      {3'd2, 4'd0}: entry = {4'd1, 11'b00000000001};
      {3'd2, 4'd1}: entry = {4'd2, 11'b00000000001};
      {3'd2, 4'd2}: entry = {4'd2, 11'b00000000000};
      {3'd3, 4'd0}: entry = {4'd2, 11'b00000000011};
      {3'd3, 4'd1}: entry = {4'd2, 11'b00000000010};
      {3'd3, 4'd2}: entry = {4'd2, 11'b00000000001};
      {3'd3, 4'd3}: entry = {4'd2, 11'b00000000000};
      {3'd4, 4'd0}: entry = {4'd2, 11'b00000000011};
      {3'd4, 4'd1}: entry = {4'd2, 11'b00000000010};
      {3'd4, 4'd2}: entry = {4'd2, 11'b00000000001};
      {3'd4, 4'd3}: entry = {4'd3, 11'b00000000001};
      {3'd4, 4'd4}: entry = {4'd3, 11'b00000000000};
      {3'd5, 4'd0}: entry = {4'd2, 11'b00000000011};
      {3'd5, 4'd1}: entry = {4'd2, 11'b00000000010};
      {3'd5, 4'd2}: entry = {4'd3, 11'b00000000011};
      {3'd5, 4'd3}: entry = {4'd3, 11'b00000000010};
      {3'd5, 4'd4}: entry = {4'd3, 11'b00000000001};
      {3'd5, 4'd5}: entry = {4'd3, 11'b00000000000};
      {3'd6, 4'd0}: entry = {4'd2, 11'b00000000011};
      {3'd6, 4'd1}: entry = {4'd3, 11'b00000000000};
      {3'd6, 4'd2}: entry = {4'd3, 11'b00000000001};
      {3'd6, 4'd3}: entry = {4'd3, 11'b00000000011};
      {3'd6, 4'd4}: entry = {4'd3, 11'b00000000010};
      {3'd6, 4'd5}: entry = {4'd3, 11'b00000000101};
      {3'd6, 4'd6}: entry = {4'd3, 11'b00000000100};
      {3'd7, 4'd0}: entry = {4'd3, 11'b00000000111};
      {3'd7, 4'd1}: entry = {4'd3, 11'b00000000110};
      {3'd7, 4'd2}: entry = {4'd3, 11'b00000000101};
      {3'd7, 4'd3}: entry = {4'd3, 11'b00000000100};
      {3'd7, 4'd4}: entry = {4'd3, 11'b00000000011};
      {3'd7, 4'd5}: entry = {4'd3, 11'b00000000010};
      {3'd7, 4'd6}: entry = {4'd3, 11'b00000000001};
      {3'd7, 4'd7}: entry = {4'd4, 11'b00000000001};
      {3'd7, 4'd8}: entry = {4'd5, 11'b00000000001};
      {3'd7, 4'd9}: entry = {4'd6, 11'b00000000001};
      {3'd7, 4'd10}: entry = {4'd7, 11'b00000000001};
      {3'd7, 4'd11}: entry = {4'd8, 11'b00000000001};
      {3'd7, 4'd12}: entry = {4'd9, 11'b00000000001};
      {3'd7, 4'd13}: entry = {4'd10, 11'b00000000001};
      {3'd7, 4'd14}: entry = {4'd11, 11'b00000000001};
      default: entry = 15'd0;
    endcase
  end

  assign length = entry[14:11];
  assign code = entry[10:0];

endmodule
