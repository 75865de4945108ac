// total_zeros codewords of ITU-T H.264 Tables 9-7, 9-8 and 9-9(b)
module cavlc_total_zeros (
  input  logic [3:0] total_coeff,
  input  logic [3:0] total_zeros,
  input  logic       chroma_dc,
  output logic [8:0] code,
  output logic [3:0] length
);

  // 4x4 blocks, tzVlcIndex 1 to 15
  function automatic logic [12:0] table_4x4(input logic [3:0] tc, input logic [3:0] tz);
    case ({tc, tz})
      {4'd1, 4'd0}: table_4x4 = {4'd1, 9'b000000001};
      {4'd1, 4'd1}: table_4x4 = {4'd3, 9'b000000011};
      {4'd1, 4'd2}: table_4x4 = {4'd3, 9'b000000010};
      {4'd1, 4'd3}: table_4x4 = {4'd4, 9'b000000011};
      {4'd1, 4'd4}: table_4x4 = {4'd4, 9'b000000010};
      {4'd1, 4'd5}: table_4x4 = {4'd5, 9'b000000011};
      {4'd1, 4'd6}: table_4x4 = {4'd5, 9'b000000010};
      {4'd1, 4'd7}: table_4x4 = {4'd6, 9'b000000011};
      {4'd1, 4'd8}: table_4x4 = {4'd6, 9'b000000010};
      {4'd1, 4'd9}: table_4x4 = {4'd7, 9'b000000011};
      {4'd1, 4'd10}: table_4x4 = {4'd7, 9'b000000010};
      {4'd1, 4'd11}: table_4x4 = {4'd8, 9'b000000011};
      {4'd1, 4'd12}: table_4x4 = {4'd8, 9'b000000010};
      {4'd1, 4'd13}: table_4x4 = {4'd9, 9'b000000011};
      {4'd1, 4'd14}: table_4x4 = {4'd9, 9'b000000010};
      {4'd1, 4'd15}: table_4x4 = {4'd9, 9'b000000001};
      {4'd2, 4'd0}: table_4x4 = {4'd3, 9'b000000111};
      {4'd2, 4'd1}: table_4x4 = {4'd3, 9'b000000110};
      {4'd2, 4'd2}: table_4x4 = {4'd3, 9'b000000101};
      {4'd2, 4'd3}: table_4x4 = {4'd3, 9'b000000100};
      {4'd2, 4'd4}: table_4x4 = {4'd3, 9'b000000011};
      {4'd2, 4'd5}: table_4x4 = {4'd4, 9'b000000101};
      {4'd2, 4'd6}: table_4x4 = {4'd4, 9'b000000100};
      {4'd2, 4'd7}: table_4x4 = {4'd4, 9'b000000011};
      {4'd2, 4'd8}: table_4x4 = {4'd4, 9'b000000010};
      {4'd2, 4'd9}: table_4x4 = {4'd5, 9'b000000011};
      {4'd2, 4'd10}: table_4x4 = {4'd5, 9'b000000010};
      {4'd2, 4'd11}: table_4x4 = {4'd6, 9'b000000011};
      {4'd2, 4'd12}: table_4x4 = {4'd6, 9'b000000010};
      {4'd2, 4'd13}: table_4x4 = {4'd6, 9'b000000001};
      {4'd2, 4'd14}: table_4x4 = {4'd6, 9'b000000000};
      {4'd3, 4'd0}: table_4x4 = {4'd4, 9'b000000101};
      {4'd3, 4'd1}: table_4x4 = {4'd3, 9'b000000111};
      {4'd3, 4'd2}: table_4x4 = {4'd3, 9'b000000110};
      {4'd3, 4'd3}: table_4x4 = {4'd3, 9'b000000101};
      {4'd3, 4'd4}: table_4x4 = {4'd4, 9'b000000100};
      {4'd3, 4'd5}: table_4x4 = {4'd4, 9'b000000011};
      {4'd3, 4'd6}: table_4x4 = {4'd3, 9'b000000100};
      {4'd3, 4'd7}: table_4x4 = {4'd3, 9'b000000011};
      {4'd3, 4'd8}: table_4x4 = {4'd4, 9'b000000010};
      {4'd3, 4'd9}: table_4x4 = {4'd5, 9'b000000011};
      {4'd3, 4'd10}: table_4x4 = {4'd5, 9'b000000010};
      {4'd3, 4'd11}: table_4x4 = {4'd6, 9'b000000001};
      {4'd3, 4'd12}: table_4x4 = {4'd5, 9'b000000001};
      {4'd3, 4'd13}: table_4x4 = {4'd6, 9'b000000000};
      {4'd4, 4'd0}: table_4x4 = {4'd5, 9'b000000011};
      {4'd4, 4'd1}: table_4x4 = {4'd3, 9'b000000111};
      {4'd4, 4'd2}: table_4x4 = {4'd4, 9'b000000101};
      {4'd4, 4'd3}: table_4x4 = {4'd4, 9'b000000100};
      {4'd4, 4'd4}: table_4x4 = {4'd3, 9'b000000110};
      {4'd4, 4'd5}: table_4x4 = {4'd3, 9'b000000101};
      {4'd4, 4'd6}: table_4x4 = {4'd3, 9'b000000100};
      {4'd4, 4'd7}: table_4x4 = {4'd4, 9'b000000011};
      {4'd4, 4'd8}: table_4x4 = {4'd3, 9'b000000011};
      {4'd4, 4'd9}: table_4x4 = {4'd4, 9'b000000010};
      {4'd4, 4'd10}: table_4x4 = {4'd5, 9'b000000010};
      {4'd4, 4'd11}: table_4x4 = {4'd5, 9'b000000001};
      {4'd4, 4'd12}: table_4x4 = {4'd5, 9'b000000000};
      {4'd5, 4'd0}: table_4x4 = {4'd4, 9'b000000101};
      {4'd5, 4'd1}: table_4x4 = {4'd4, 9'b000000100};
      {4'd5, 4'd2}: table_4x4 = {4'd4, 9'b000000011};
      {4'd5, 4'd3}: table_4x4 = {4'd3, 9'b000000111};
      {4'd5, 4'd4}: table_4x4 = {4'd3, 9'b000000110};
      {4'd5, 4'd5}: table_4x4 = {4'd3, 9'b000000101};
      {4'd5, 4'd6}: table_4x4 = {4'd3, 9'b000000100};
      {4'd5, 4'd7}: table_4x4 = {4'd3, 9'b000000011};
      {4'd5, 4'd8}: table_4x4 = {4'd4, 9'b000000010};
      {4'd5, 4'd9}: table_4x4 = {4'd5, 9'b000000001};
      {4'd5, 4'd10}: table_4x4 = {4'd4, 9'b000000001};
      {4'd5, 4'd11}: table_4x4 = {4'd5, 9'b000000000};
      {4'd6, 4'd0}: table_4x4 = {4'd6, 9'b000000001};
      {4'd6, 4'd1}: table_4x4 = {4'd5, 9'b000000001};
      {4'd6, 4'd2}: table_4x4 = {4'd3, 9'b000000111};
      {4'd6, 4'd3}: table_4x4 = {4'd3, 9'b000000110};
      {4'd6, 4'd4}: table_4x4 = {4'd3, 9'b000000101};
      {4'd6, 4'd5}: table_4x4 = {4'd3, 9'b000000100};
      {4'd6, 4'd6}: table_4x4 = {4'd3, 9'b000000011};
      {4'd6, 4'd7}: table_4x4 = {4'd3, 9'b000000010};
      {4'd6, 4'd8}: table_4x4 = {4'd4, 9'b000000001};
      {4'd6, 4'd9}: table_4x4 = {4'd3, 9'b000000001};
      {4'd6, 4'd10}: table_4x4 = {4'd6, 9'b000000000};
      {4'd7, 4'd0}: table_4x4 = {4'd6, 9'b000000001};
      {4'd7, 4'd1}: table_4x4 = {4'd5, 9'b000000001};
      {4'd7, 4'd2}: table_4x4 = {4'd3, 9'b000000101};
      {4'd7, 4'd3}: table_4x4 = {4'd3, 9'b000000100};
      {4'd7, 4'd4}: table_4x4 = {4'd3, 9'b000000011};
      {4'd7, 4'd5}: table_4x4 = {4'd2, 9'b000000011};
      {4'd7, 4'd6}: table_4x4 = {4'd3, 9'b000000010};
      {4'd7, 4'd7}: table_4x4 = {4'd4, 9'b000000001};
      {4'd7, 4'd8}: table_4x4 = {4'd3, 9'b000000001};
      {4'd7, 4'd9}: table_4x4 = {4'd6, 9'b000000000};
      {4'd8, 4'd0}: table_4x4 = {4'd6, 9'b000000001};
      {4'd8, 4'd1}: table_4x4 = {4'd4, 9'b000000001};
      {4'd8, 4'd2}: table_4x4 = {4'd5, 9'b000000001};
      {4'd8, 4'd3}: table_4x4 = {4'd3, 9'b000000011};
      {4'd8, 4'd4}: table_4x4 = {4'd2, 9'b000000011};
      {4'd8, 4'd5}: table_4x4 = {4'd2, 9'b000000010};
      {4'd8, 4'd6}: table_4x4 = {4'd3, 9'b000000010};
      {4'd8, 4'd7}: table_4x4 = {4'd3, 9'b000000001};
      {4'd8, 4'd8}: table_4x4 = {4'd6, 9'b000000000};
      {4'd9, 4'd0}: table_4x4 = {4'd6, 9'b000000001};
      {4'd9, 4'd1}: table_4x4 = {4'd6, 9'b000000000};
      {4'd9, 4'd2}: table_4x4 = {4'd4, 9'b000000001};
      {4'd9, 4'd3}: table_4x4 = {4'd2, 9'b000000011};
      {4'd9, 4'd4}: table_4x4 = {4'd2, 9'b000000010};
      {4'd9, 4'd5}: table_4x4 = {4'd3, 9'b000000001};
      {4'd9, 4'd6}: table_4x4 = {4'd2, 9'b000000001};
      {4'd9, 4'd7}: table_4x4 = {4'd5, 9'b000000001};
      {4'd10, 4'd0}: table_4x4 = {4'd5, 9'b000000001};
      {4'd10, 4'd1}: table_4x4 = {4'd5, 9'b000000000};
      {4'd10, 4'd2}: table_4x4 = {4'd3, 9'b000000001};
      {4'd10, 4'd3}: table_4x4 = {4'd2, 9'b000000011};
      {4'd10, 4'd4}: table_4x4 = {4'd2, 9'b000000010};
      {4'd10, 4'd5}: table_4x4 = {4'd2, 9'b000000001};
      {4'd10, 4'd6}: table_4x4 = {4'd4, 9'b000000001};
      {4'd11, 4'd0}: table_4x4 = {4'd4, 9'b000000000};
      {4'd11, 4'd1}: table_4x4 = {4'd4, 9'b000000001};
      {4'd11, 4'd2}: table_4x4 = {4'd3, 9'b000000001};
      {4'd11, 4'd3}: table_4x4 = {4'd3, 9'b000000010};
      {4'd11, 4'd4}: table_4x4 = {4'd1, 9'b000000001};
      {4'd11, 4'd5}: table_4x4 = {4'd3, 9'b000000011};
      {4'd12, 4'd0}: table_4x4 = {4'd4, 9'b000000000};
      {4'd12, 4'd1}: table_4x4 = {4'd4, 9'b000000001};
      {4'd12, 4'd2}: table_4x4 = {4'd2, 9'b000000001};
      {4'd12, 4'd3}: table_4x4 = {4'd1, 9'b000000001};
      {4'd12, 4'd4}: table_4x4 = {4'd3, 9'b000000001};
      {4'd13, 4'd0}: table_4x4 = {4'd3, 9'b000000000};
      {4'd13, 4'd1}: table_4x4 = {4'd3, 9'b000000001};
      {4'd13, 4'd2}: table_4x4 = {4'd1, 9'b000000001};
      {4'd13, 4'd3}: table_4x4 = {4'd2, 9'b000000001};
      {4'd14, 4'd0}: table_4x4 = {4'd2, 9'b000000000};
      {4'd14, 4'd1}: table_4x4 = {4'd2, 9'b000000001};
      {4'd14, 4'd2}: table_4x4 = {4'd1, 9'b000000001};
      {4'd15, 4'd0}: table_4x4 = {4'd1, 9'b000000000};
      {4'd15, 4'd1}: table_4x4 = {4'd1, 9'b000000001};
      default: table_4x4 = 13'd0;
    endcase
  endfunction

  // chroma DC of 4:2:2, tzVlcIndex 1 to 7
  function automatic logic [12:0] table_chroma_dc(input logic [2:0] tc, input logic [2:0] tz);
    case ({tc, tz})
      {3'd1, 3'd0}: table_chroma_dc = {4'd1, 9'b000000001};
      {3'd1, 3'd1}: table_chroma_dc = {4'd3, 9'b000000010};
      {3'd1, 3'd2}: table_chroma_dc = {4'd3, 9'b000000011};
      {3'd1, 3'd3}: table_chroma_dc = {4'd4, 9'b000000010};
      {3'd1, 3'd4}: table_chroma_dc = {4'd4, 9'b000000011};
      {3'd1, 3'd5}: table_chroma_dc = {4'd4, 9'b000000001};
      {3'd1, 3'd6}: table_chroma_dc = {4'd5, 9'b000000001};
      {3'd1, 3'd7}: table_chroma_dc = {4'd5, 9'b000000000};
      {3'd2, 3'd0}: table_chroma_dc = {4'd3, 9'b000000000};
      {3'd2, 3'd1}: table_chroma_dc = {4'd2, 9'b000000001};
      {3'd2, 3'd2}: table_chroma_dc = {4'd3, 9'b000000001};
      {3'd2, 3'd3}: table_chroma_dc = {4'd3, 9'b000000100};
      {3'd2, 3'd4}: table_chroma_dc = {4'd3, 9'b000000101};
      {3'd2, 3'd5}: table_chroma_dc = {4'd3, 9'b000000110};
      {3'd2, 3'd6}: table_chroma_dc = {4'd3, 9'b000000111};
      {3'd3, 3'd0}: table_chroma_dc = {4'd3, 9'b000000000};
      {3'd3, 3'd1}: table_chroma_dc = {4'd3, 9'b000000001};
      {3'd3, 3'd2}: table_chroma_dc = {4'd2, 9'b000000001};
      {3'd3, 3'd3}: table_chroma_dc = {4'd2, 9'b000000010};
      {3'd3, 3'd4}: table_chroma_dc = {4'd3, 9'b000000110};
      {3'd3, 3'd5}: table_chroma_dc = {4'd3, 9'b000000111};
      {3'd4, 3'd0}: table_chroma_dc = {4'd3, 9'b000000110};
      {3'd4, 3'd1}: table_chroma_dc = {4'd2, 9'b000000000};
      {3'd4, 3'd2}: table_chroma_dc = {4'd2, 9'b000000001};
      {3'd4, 3'd3}: table_chroma_dc = {4'd2, 9'b000000010};
      {3'd4, 3'd4}: table_chroma_dc = {4'd3, 9'b000000111};
      {3'd5, 3'd0}: table_chroma_dc = {4'd2, 9'b000000000};
      {3'd5, 3'd1}: table_chroma_dc = {4'd2, 9'b000000001};
      {3'd5, 3'd2}: table_chroma_dc = {4'd2, 9'b000000010};
      {3'd5, 3'd3}: table_chroma_dc = {4'd2, 9'b000000011};
      {3'd6, 3'd0}: table_chroma_dc = {4'd2, 9'b000000000};
      {3'd6, 3'd1}: table_chroma_dc = {4'd2, 9'b000000001};
      {3'd6, 3'd2}: table_chroma_dc = {4'd1, 9'b000000001};
      {3'd7, 3'd0}: table_chroma_dc = {4'd1, 9'b000000000};
      {3'd7, 3'd1}: table_chroma_dc = {4'd1, 9'b000000001};
      default: table_chroma_dc = 13'd0;
    endcase
  endfunction

  logic [12:0] entry;

  always_comb begin
    if (chroma_dc) begin
      entry = table_chroma_dc(total_coeff[2:0], total_zeros[2:0]);
    end else begin
      entry = table_4x4(total_coeff, total_zeros);
    end
  end

  assign length = entry[12:9];
  assign code = entry[8:0];

endmodule
