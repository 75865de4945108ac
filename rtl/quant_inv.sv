// Scaling lane: d = ((c * v) << div6 + rounding) >> FRAC, flat weights folded into v
module quant_inv #(
  parameter int IN_BITS = 16,
  parameter int SCALE_BITS = 5,
  parameter int FRAC = 0,
  parameter int OUT_BITS = 19
) (
  input  logic clk,
  input  logic [IN_BITS-1:0] c,
  input  logic [SCALE_BITS-1:0] scale,
  input  logic [3:0] div6,
  output logic [OUT_BITS-1:0] d
);

  localparam int PRODUCT_BITS = IN_BITS + SCALE_BITS + 1;
  localparam int WIDE_BITS = OUT_BITS + FRAC;

  // Stage 1: multiply, with the rounding term of div6 < FRAC folded in
  logic signed [IN_BITS-1:0] c_signed;
  logic signed [PRODUCT_BITS-1:0] rounding;
  logic signed [PRODUCT_BITS-1:0] product_1;
  logic [3:0] div6_1;

  assign c_signed = c;
  assign rounding = PRODUCT_BITS'((2 ** FRAC) / 2) >> div6;

  always_ff @(posedge clk) begin
    product_1 <= c_signed * signed'({1'b0, scale}) + rounding;
    div6_1 <= div6;
  end

  // Stage 2: shift
  logic signed [WIDE_BITS-1:0] shifted;

  assign shifted = (WIDE_BITS'(product_1) <<< div6_1) >>> FRAC;

  always_ff @(posedge clk) begin
    d <= shifted[OUT_BITS-1:0];
  end

endmodule
