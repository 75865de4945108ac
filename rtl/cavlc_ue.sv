// Exp-Golomb ue(v) codeword, ITU-T H.264 clause 9.1
module cavlc_ue (
  input  logic [16:0] code_num,
  output logic [17:0] bits,
  output logic [5:0]  length
);

  logic [4:0] top;

  // The codeword is code_num + 1 behind as many zeros as it has bits after its leading one
  assign bits = {1'b0, code_num} + 18'd1;

  always_comb begin
    top = 5'd0;
    for (int i = 1; i < 18; i++) begin
      if (bits[i]) begin
        top = 5'(i);
      end
    end
  end

  assign length = {top, 1'b1};

endmodule
