// Level buffer address of coefficient `index` of a residual list, in scan order
module cavlc_scan
  import cavlc_pkg::*;
(
  input  logic       field,
  input  list_t      list,
  input  logic [3:0] index,
  output logic [7:0] address,
  output logic       high_half
);

  // ITU-T H.264 Table 8-13, raster position inside the 4x4
  function automatic logic [3:0] zigzag_4x4(input logic [3:0] n);
    case (n)
      4'd0: zigzag_4x4 = 4'd0;
      4'd1: zigzag_4x4 = 4'd1;
      4'd2: zigzag_4x4 = 4'd4;
      4'd3: zigzag_4x4 = 4'd8;
      4'd4: zigzag_4x4 = 4'd5;
      4'd5: zigzag_4x4 = 4'd2;
      4'd6: zigzag_4x4 = 4'd3;
      4'd7: zigzag_4x4 = 4'd6;
      4'd8: zigzag_4x4 = 4'd9;
      4'd9: zigzag_4x4 = 4'd12;
      4'd10: zigzag_4x4 = 4'd13;
      4'd11: zigzag_4x4 = 4'd10;
      4'd12: zigzag_4x4 = 4'd7;
      4'd13: zigzag_4x4 = 4'd11;
      4'd14: zigzag_4x4 = 4'd14;
      4'd15: zigzag_4x4 = 4'd15;
    endcase
  endfunction

  // field scan of the 4x4
  function automatic logic [3:0] field_4x4(input logic [3:0] n);
    case (n)
      4'd0: field_4x4 = 4'd0;
      4'd1: field_4x4 = 4'd4;
      4'd2: field_4x4 = 4'd1;
      4'd3: field_4x4 = 4'd8;
      4'd4: field_4x4 = 4'd12;
      4'd5: field_4x4 = 4'd5;
      4'd6: field_4x4 = 4'd9;
      4'd7: field_4x4 = 4'd13;
      4'd8: field_4x4 = 4'd2;
      4'd9: field_4x4 = 4'd6;
      4'd10: field_4x4 = 4'd10;
      4'd11: field_4x4 = 4'd14;
      4'd12: field_4x4 = 4'd3;
      4'd13: field_4x4 = 4'd7;
      4'd14: field_4x4 = 4'd11;
      4'd15: field_4x4 = 4'd15;
    endcase
  endfunction

  // ITU-T H.264 Table 8-14, raster position inside the 8x8
  function automatic logic [5:0] zigzag_8x8(input logic [5:0] n);
    case (n)
      6'd0: zigzag_8x8 = 6'd0;
      6'd1: zigzag_8x8 = 6'd1;
      6'd2: zigzag_8x8 = 6'd8;
      6'd3: zigzag_8x8 = 6'd16;
      6'd4: zigzag_8x8 = 6'd9;
      6'd5: zigzag_8x8 = 6'd2;
      6'd6: zigzag_8x8 = 6'd3;
      6'd7: zigzag_8x8 = 6'd10;
      6'd8: zigzag_8x8 = 6'd17;
      6'd9: zigzag_8x8 = 6'd24;
      6'd10: zigzag_8x8 = 6'd32;
      6'd11: zigzag_8x8 = 6'd25;
      6'd12: zigzag_8x8 = 6'd18;
      6'd13: zigzag_8x8 = 6'd11;
      6'd14: zigzag_8x8 = 6'd4;
      6'd15: zigzag_8x8 = 6'd5;
      6'd16: zigzag_8x8 = 6'd12;
      6'd17: zigzag_8x8 = 6'd19;
      6'd18: zigzag_8x8 = 6'd26;
      6'd19: zigzag_8x8 = 6'd33;
      6'd20: zigzag_8x8 = 6'd40;
      6'd21: zigzag_8x8 = 6'd48;
      6'd22: zigzag_8x8 = 6'd41;
      6'd23: zigzag_8x8 = 6'd34;
      6'd24: zigzag_8x8 = 6'd27;
      6'd25: zigzag_8x8 = 6'd20;
      6'd26: zigzag_8x8 = 6'd13;
      6'd27: zigzag_8x8 = 6'd6;
      6'd28: zigzag_8x8 = 6'd7;
      6'd29: zigzag_8x8 = 6'd14;
      6'd30: zigzag_8x8 = 6'd21;
      6'd31: zigzag_8x8 = 6'd28;
      6'd32: zigzag_8x8 = 6'd35;
      6'd33: zigzag_8x8 = 6'd42;
      6'd34: zigzag_8x8 = 6'd49;
      6'd35: zigzag_8x8 = 6'd56;
      6'd36: zigzag_8x8 = 6'd57;
      6'd37: zigzag_8x8 = 6'd50;
      6'd38: zigzag_8x8 = 6'd43;
      6'd39: zigzag_8x8 = 6'd36;
      6'd40: zigzag_8x8 = 6'd29;
      6'd41: zigzag_8x8 = 6'd22;
      6'd42: zigzag_8x8 = 6'd15;
      6'd43: zigzag_8x8 = 6'd23;
      6'd44: zigzag_8x8 = 6'd30;
      6'd45: zigzag_8x8 = 6'd37;
      6'd46: zigzag_8x8 = 6'd44;
      6'd47: zigzag_8x8 = 6'd51;
      6'd48: zigzag_8x8 = 6'd58;
      6'd49: zigzag_8x8 = 6'd59;
      6'd50: zigzag_8x8 = 6'd52;
      6'd51: zigzag_8x8 = 6'd45;
      6'd52: zigzag_8x8 = 6'd38;
      6'd53: zigzag_8x8 = 6'd31;
      6'd54: zigzag_8x8 = 6'd39;
      6'd55: zigzag_8x8 = 6'd46;
      6'd56: zigzag_8x8 = 6'd53;
      6'd57: zigzag_8x8 = 6'd60;
      6'd58: zigzag_8x8 = 6'd61;
      6'd59: zigzag_8x8 = 6'd54;
      6'd60: zigzag_8x8 = 6'd47;
      6'd61: zigzag_8x8 = 6'd55;
      6'd62: zigzag_8x8 = 6'd62;
      6'd63: zigzag_8x8 = 6'd63;
    endcase
  endfunction

  // field scan of the 8x8
  function automatic logic [5:0] field_8x8(input logic [5:0] n);
    case (n)
      6'd0: field_8x8 = 6'd0;
      6'd1: field_8x8 = 6'd8;
      6'd2: field_8x8 = 6'd16;
      6'd3: field_8x8 = 6'd1;
      6'd4: field_8x8 = 6'd9;
      6'd5: field_8x8 = 6'd24;
      6'd6: field_8x8 = 6'd32;
      6'd7: field_8x8 = 6'd17;
      6'd8: field_8x8 = 6'd2;
      6'd9: field_8x8 = 6'd25;
      6'd10: field_8x8 = 6'd40;
      6'd11: field_8x8 = 6'd48;
      6'd12: field_8x8 = 6'd56;
      6'd13: field_8x8 = 6'd33;
      6'd14: field_8x8 = 6'd10;
      6'd15: field_8x8 = 6'd3;
      6'd16: field_8x8 = 6'd18;
      6'd17: field_8x8 = 6'd41;
      6'd18: field_8x8 = 6'd49;
      6'd19: field_8x8 = 6'd57;
      6'd20: field_8x8 = 6'd26;
      6'd21: field_8x8 = 6'd11;
      6'd22: field_8x8 = 6'd4;
      6'd23: field_8x8 = 6'd19;
      6'd24: field_8x8 = 6'd34;
      6'd25: field_8x8 = 6'd42;
      6'd26: field_8x8 = 6'd50;
      6'd27: field_8x8 = 6'd58;
      6'd28: field_8x8 = 6'd27;
      6'd29: field_8x8 = 6'd12;
      6'd30: field_8x8 = 6'd5;
      6'd31: field_8x8 = 6'd20;
      6'd32: field_8x8 = 6'd35;
      6'd33: field_8x8 = 6'd43;
      6'd34: field_8x8 = 6'd51;
      6'd35: field_8x8 = 6'd59;
      6'd36: field_8x8 = 6'd28;
      6'd37: field_8x8 = 6'd13;
      6'd38: field_8x8 = 6'd6;
      6'd39: field_8x8 = 6'd21;
      6'd40: field_8x8 = 6'd36;
      6'd41: field_8x8 = 6'd44;
      6'd42: field_8x8 = 6'd52;
      6'd43: field_8x8 = 6'd60;
      6'd44: field_8x8 = 6'd29;
      6'd45: field_8x8 = 6'd14;
      6'd46: field_8x8 = 6'd22;
      6'd47: field_8x8 = 6'd37;
      6'd48: field_8x8 = 6'd45;
      6'd49: field_8x8 = 6'd53;
      6'd50: field_8x8 = 6'd61;
      6'd51: field_8x8 = 6'd30;
      6'd52: field_8x8 = 6'd7;
      6'd53: field_8x8 = 6'd15;
      6'd54: field_8x8 = 6'd38;
      6'd55: field_8x8 = 6'd46;
      6'd56: field_8x8 = 6'd54;
      6'd57: field_8x8 = 6'd62;
      6'd58: field_8x8 = 6'd23;
      6'd59: field_8x8 = 6'd31;
      6'd60: field_8x8 = 6'd39;
      6'd61: field_8x8 = 6'd47;
      6'd62: field_8x8 = 6'd55;
      6'd63: field_8x8 = 6'd63;
    endcase
  endfunction

  // chroma DC c0..c7 of 4:2:2 onto blocks 2 * row + column
  function automatic logic [2:0] chroma_dc_block(input logic [2:0] n);
    case (n)
      3'd0: chroma_dc_block = 3'd0;
      3'd1: chroma_dc_block = 3'd2;
      3'd2: chroma_dc_block = 3'd1;
      3'd3: chroma_dc_block = 3'd4;
      3'd4: chroma_dc_block = 3'd6;
      3'd5: chroma_dc_block = 3'd3;
      3'd6: chroma_dc_block = 3'd5;
      default: chroma_dc_block = 3'd7;
    endcase
  endfunction

  logic [3:0] scan_index;
  logic [3:0] position;
  logic [5:0] position_8x8;
  logic [2:0] dc_block;

  // AC lists skip the DC position
  assign scan_index = ((list.kind == LIST_LUMA_AC) || (list.kind == LIST_CHROMA_AC)) ? index + 4'd1 : index;
  assign position = field ? field_4x4(scan_index) : zigzag_4x4(scan_index);
  assign position_8x8 = field ? field_8x8({index, list.block[1:0]}) : zigzag_8x8({index, list.block[1:0]});
  assign dc_block = chroma_dc_block(index[2:0]);

  // A luma DC position is a 4x4 block (row, column), renumbered to luma4x4BlkIdx
  always_comb begin
    case (list.kind)
      LIST_LUMA_8X8: begin
        address = {1'b0, list.block[3:2], position_8x8[5:1]};
        high_half = position_8x8[0];
      end
      LIST_LUMA_DC: begin
        address = {1'b0, position[3], position[1], position[2], position[0], 3'd0};
        high_half = 1'b0;
      end
      LIST_CHROMA_DC: begin
        address = {1'b1, list.comp, dc_block, 3'd0};
        high_half = 1'b0;
      end
      LIST_CHROMA_AC: begin
        address = {1'b1, list.comp, list.block[2:0], position[3:1]};
        high_half = position[0];
      end
      default: begin
        address = {1'b0, list.block, position[3:1]};
        high_half = position[0];
      end
    endcase
  end

endmodule
