// One 4-point Hadamard pass, with the 2-point passes of (x0, x1) and (x2, x3) in pair
module xform_hadamard4 #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = IN_BITS + 2
) (
  input  logic [3:0][IN_BITS-1:0] x,
  output logic [3:0][OUT_BITS-1:0] y,
  output logic [3:0][OUT_BITS-1:0] pair
);

  logic signed [IN_BITS-1:0] x0;
  logic signed [IN_BITS-1:0] x1;
  logic signed [IN_BITS-1:0] x2;
  logic signed [IN_BITS-1:0] x3;
  logic signed [OUT_BITS-1:0] sum01;
  logic signed [OUT_BITS-1:0] sum23;
  logic signed [OUT_BITS-1:0] diff01;
  logic signed [OUT_BITS-1:0] diff23;

  assign x0 = x[0];
  assign x1 = x[1];
  assign x2 = x[2];
  assign x3 = x[3];

  assign sum01 = x0 + x1;
  assign sum23 = x2 + x3;
  assign diff01 = x0 - x1;
  assign diff23 = x2 - x3;

  assign y[0] = sum01 + sum23;
  assign y[1] = sum01 - sum23;
  assign y[2] = diff01 - diff23;
  assign y[3] = diff01 + diff23;

  assign pair[0] = sum01;
  assign pair[1] = diff01;
  assign pair[2] = sum23;
  assign pair[3] = diff23;

endmodule
