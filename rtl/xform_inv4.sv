// One 4-point pass of the inverse core transform (ITU-T H.264, clause 8.5.12.2)
module xform_inv4 #(
  parameter int IN_BITS = 19,
  parameter int OUT_BITS = IN_BITS + 2
) (
  input  logic [3:0][IN_BITS-1:0] d,
  output logic [3:0][OUT_BITS-1:0] f
);

  logic signed [IN_BITS-1:0] d0;
  logic signed [IN_BITS-1:0] d1;
  logic signed [IN_BITS-1:0] d2;
  logic signed [IN_BITS-1:0] d3;
  logic signed [OUT_BITS-1:0] e0;
  logic signed [OUT_BITS-1:0] e1;
  logic signed [OUT_BITS-1:0] e2;
  logic signed [OUT_BITS-1:0] e3;

  assign d0 = d[0];
  assign d1 = d[1];
  assign d2 = d[2];
  assign d3 = d[3];

  assign e0 = d0 + d2;
  assign e1 = d0 - d2;
  assign e2 = (d1 >>> 1) - d3;
  assign e3 = d1 + (d3 >>> 1);

  assign f[0] = e0 + e3;
  assign f[1] = e1 + e2;
  assign f[2] = e1 - e2;
  assign f[3] = e0 - e3;

endmodule
