// One 8-point pass of the forward 8x8 transform, from the sums p[k] + p[7-k] (0..3) and
// differences p[k] - p[7-k] (4..7) of its first butterfly
module xform_fwd8 #(
  parameter int IN_BITS = 12,
  parameter int OUT_BITS = IN_BITS + 2
) (
  input  logic [7:0][IN_BITS-1:0] butterfly,
  output logic [7:0][OUT_BITS-1:0] y
);

  logic signed [OUT_BITS-1:0] a [8];
  logic signed [OUT_BITS-1:0] b [8];

  for (genvar k = 0; k < 8; k++) begin : g_input
    assign a[k] = signed'(butterfly[k]);
  end

  // even half
  assign b[0] = a[0] + a[3];
  assign b[1] = a[1] + a[2];
  assign b[2] = a[0] - a[3];
  assign b[3] = a[1] - a[2];

  // odd half
  assign b[4] = a[5] + a[6] + (a[4] >>> 1) + a[4];
  assign b[5] = a[4] - a[7] - (a[6] >>> 1) - a[6];
  assign b[6] = a[4] + a[7] - (a[5] >>> 1) - a[5];
  assign b[7] = a[5] - a[6] + (a[7] >>> 1) + a[7];

  assign y[0] = b[0] + b[1];
  assign y[1] = b[4] + (b[7] >>> 2);
  assign y[2] = b[2] + (b[3] >>> 1);
  assign y[3] = b[5] + (b[6] >>> 2);
  assign y[4] = b[0] - b[1];
  assign y[5] = b[6] - (b[5] >>> 2);
  assign y[6] = (b[2] >>> 1) - b[3];
  assign y[7] = (b[4] >>> 2) - b[7];

endmodule
