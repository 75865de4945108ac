// Forward quantizer lane: sign(W) * ((|W| * MF + f) >> qbits), saturated to 16 bits
module quant_fwd #(
  parameter int COEF_BITS = 17,
  parameter int MF_BITS = 14,
  parameter int QBITS_BASE = 15
) (
  input  logic clk,
  input  logic [COEF_BITS-1:0] coef,
  input  logic [MF_BITS-1:0] mf,
  input  logic [3:0] div6,
  output logic [15:0] level
);

  localparam int MAG_BITS = COEF_BITS - 1;
  localparam int SLICE_BITS = 8;
  localparam int SLICES = (MAG_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int SUM_BITS = MAG_BITS + MF_BITS + 1;

  // Stage 1: the multiply is split into products of 8-bit slices of the ones' complement and
  // finished in stage 2. The missing +1 of a negative coefficient comes back there as one more
  // MF, so no carry chain sits ahead of the multipliers.
  logic negative;
  logic [SLICES*SLICE_BITS-1:0] ones;
  logic negative_1;
  logic [3:0] div6_1;
  logic [MF_BITS-1:0] mf_1;
  logic [SUM_BITS-1:0] rounding_1;
  logic [SLICE_BITS+MF_BITS-1:0] part_1 [SLICES];

  assign negative = coef[COEF_BITS-1];
  assign ones = (SLICES*SLICE_BITS)'(coef[MAG_BITS-1:0] ^ {MAG_BITS{negative}});

  // The rounding f = 682 << (qbits - 11) is decoded here from the issue's QP, so that stage 2 starts
  // its sum from registers.
  always_ff @(posedge clk) begin
    negative_1 <= negative;
    div6_1 <= div6;
    mf_1 <= mf;
    rounding_1 <= SUM_BITS'(682) << (QBITS_BASE - 11 + div6);
    for (int s = 0; s < SLICES; s++)
      part_1[s] <= ones[s*SLICE_BITS +: SLICE_BITS] * mf;
  end

  // Stage 2: sum and rounding
  logic [SUM_BITS-1:0] correction;
  logic [SUM_BITS-1:0] product;
  logic negative_2;
  logic [3:0] div6_2;
  logic [SUM_BITS-1:0] sum_2;

  assign correction = negative_1 ? SUM_BITS'(mf_1) : '0;

  always_comb begin
    product = '0;
    for (int s = 0; s < SLICES; s++)
      product = product + (SUM_BITS'(part_1[s]) << (s * SLICE_BITS));
  end

  always_ff @(posedge clk) begin
    negative_2 <= negative_1;
    sum_2 <= product + correction + rounding_1;
  end

  // Each lane keeps its own copy of the shift. Merged, one register would drive the shift muxes of
  // all 16 lanes.
  (* keep *)
  always_ff @(posedge clk) begin
    div6_2 <= div6_1;
  end

  // Stage 3: shift, saturate, sign
  logic [SUM_BITS-1:0] shifted;
  logic overflow;
  logic [15:0] magnitude;

  assign shifted = (sum_2 >> QBITS_BASE) >> div6_2;
  assign overflow = |shifted[SUM_BITS-1:15];
  assign magnitude = overflow ? (negative_2 ? 16'h8000 : 16'h7fff) : {1'b0, shifted[14:0]};

  always_ff @(posedge clk) begin
    level <= negative_2 ? -magnitude : magnitude;
  end

endmodule
