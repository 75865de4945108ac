// Intra column of the me(v) mapping for chroma_format_idc 1 and 2, ITU-T H.264 Table 9-4
module cavlc_cbp_me (
  input  logic [5:0] coded_block_pattern,
  output logic [5:0] code_num
);

  always_comb begin
    case (coded_block_pattern)
      6'd0: code_num = 6'd3;
      6'd1: code_num = 6'd29;
      6'd2: code_num = 6'd30;
      6'd3: code_num = 6'd17;
      6'd4: code_num = 6'd31;
      6'd5: code_num = 6'd18;
      6'd6: code_num = 6'd37;
      6'd7: code_num = 6'd8;
      6'd8: code_num = 6'd32;
      6'd9: code_num = 6'd38;
      6'd10: code_num = 6'd19;
      6'd11: code_num = 6'd9;
      6'd12: code_num = 6'd20;
      6'd13: code_num = 6'd10;
      6'd14: code_num = 6'd11;
      6'd15: code_num = 6'd2;
      6'd16: code_num = 6'd16;
      6'd17: code_num = 6'd33;
      6'd18: code_num = 6'd34;
      6'd19: code_num = 6'd21;
      6'd20: code_num = 6'd35;
      6'd21: code_num = 6'd22;
      6'd22: code_num = 6'd39;
      6'd23: code_num = 6'd4;
      6'd24: code_num = 6'd36;
      6'd25: code_num = 6'd40;
      6'd26: code_num = 6'd23;
      6'd27: code_num = 6'd5;
      6'd28: code_num = 6'd24;
      6'd29: code_num = 6'd6;
      6'd30: code_num = 6'd7;
      6'd31: code_num = 6'd1;
      6'd32: code_num = 6'd41;
      6'd33: code_num = 6'd42;
      6'd34: code_num = 6'd43;
      6'd35: code_num = 6'd25;
      6'd36: code_num = 6'd44;
      6'd37: code_num = 6'd26;
      6'd38: code_num = 6'd46;
      6'd39: code_num = 6'd12;
      6'd40: code_num = 6'd45;
      6'd41: code_num = 6'd47;
      6'd42: code_num = 6'd27;
      6'd43: code_num = 6'd13;
      6'd44: code_num = 6'd28;
      6'd45: code_num = 6'd14;
      6'd46: code_num = 6'd15;
      6'd47: code_num = 6'd0;
      default: code_num = 6'd0;
    endcase
  end

endmodule
