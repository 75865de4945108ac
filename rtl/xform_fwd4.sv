// One 4-point pass of the forward core transform
module xform_fwd4 #(
  parameter int IN_BITS = 11,
  parameter int OUT_BITS = IN_BITS + 3
) (
  input  logic [3:0][IN_BITS-1:0] x,
  output logic [3:0][OUT_BITS-1:0] y
);

  logic signed [IN_BITS-1:0] x0;
  logic signed [IN_BITS-1:0] x1;
  logic signed [IN_BITS-1:0] x2;
  logic signed [IN_BITS-1:0] x3;
  logic signed [OUT_BITS-1:0] sum03;
  logic signed [OUT_BITS-1:0] sum12;
  logic signed [OUT_BITS-1:0] diff12;
  logic signed [OUT_BITS-1:0] diff03;

  assign x0 = x[0];
  assign x1 = x[1];
  assign x2 = x[2];
  assign x3 = x[3];

  // butterflies
  assign sum03 = x0 + x3;
  assign sum12 = x1 + x2;
  assign diff12 = x1 - x2;
  assign diff03 = x0 - x3;

  assign y[0] = sum03 + sum12;
  assign y[1] = (diff03 <<< 1) + diff12;
  assign y[2] = sum03 - sum12;
  assign y[3] = diff03 - (diff12 <<< 1);

endmodule
