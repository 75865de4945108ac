// level_prefix and level_suffix of one level, ITU-T H.264 clause 9.2.2.1, over two pipeline stages
module cavlc_level (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [16:0] level_code,
  input  logic [2:0]  suffix_length,
  output logic [35:0] code,
  output logic [5:0]  length
);

  logic [16:0] threshold;
  logic        escape;
  logic [16:0] escape_value;
  logic [3:0]  prefix;
  logic [6:0]  short_code;
  logic [5:0]  short_length;

  logic        escape_q;
  logic [16:0] escape_value_q;
  logic [6:0]  short_code_q;
  logic [5:0]  short_length_q;
  logic [4:0]  top;

  // first escape code: prefix 15 after 14 unit prefixes, or 15 << suffixLength
  assign threshold = (suffix_length == 3'd0) ? 17'd30 : (17'd15 << suffix_length);
  assign escape = (level_code >= threshold);

  // Escapes of every size share one form: prefix 15 + k carries a suffix of 12 + k bits, and
  // levelCode - threshold + 4096 written in 2 * (12 + k) + 4 bits is exactly that codeword.
  assign escape_value = level_code - threshold + 17'd4096;

  assign prefix = 4'(level_code >> suffix_length);

  always_comb begin
    if (suffix_length != 3'd0) begin
      short_code = 7'((17'd1 << suffix_length) | (level_code & ((17'd1 << suffix_length) - 17'd1)));
      short_length = 6'(prefix) + 6'd1 + 6'(suffix_length);
    end else if (level_code < 17'd14) begin
      short_code = 7'd1;
      short_length = 6'(level_code) + 6'd1;
    end else begin
      short_code = 7'(level_code + 17'd2);
      short_length = 6'd19;
    end
  end

  logic stage_clk;

  clock_gate stage_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    escape_q <= escape;
    escape_value_q <= escape_value;
    short_code_q <= short_code;
    short_length_q <= short_length;
  end

  // escape value lies in 4096..69631
  always_comb begin
    top = 5'd12;
    for (int i = 13; i < 17; i++) begin
      if (escape_value_q[i]) begin
        top = 5'(i);
      end
    end
  end

  assign code = escape_q ? {19'd0, escape_value_q} : {29'd0, short_code_q};
  assign length = escape_q ? {top, 1'b0} + 6'd4 : short_length_q;

endmodule
