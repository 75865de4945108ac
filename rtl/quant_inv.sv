// Scaling lane: d = ((c * v + rounding) << div6) >> 2, with the rounding of div6 < 2 when round is set
module quant_inv (
  input  logic clk,
  input  logic [19:0] c,
  input  logic [6:0] scale,
  input  logic [3:0] div6,
  input  logic round,
  output logic [18:0] d
);

  // Stage 1: multiply
  logic signed [19:0] c_signed;
  logic signed [27:0] rounding;
  logic signed [27:0] product_1;
  logic [3:0] div6_1;

  assign c_signed = c;
  assign rounding = round ? 28'(2) >> div6 : '0;

  always_ff @(posedge clk) begin
    product_1 <= c_signed * signed'({1'b0, scale}) + rounding;
    div6_1 <= div6;
  end

  // Stage 2: shift
  logic signed [20:0] shifted;

  assign shifted = (21'(product_1) <<< div6_1) >>> 2;

  always_ff @(posedge clk) begin
    d <= shifted[18:0];
  end

endmodule
