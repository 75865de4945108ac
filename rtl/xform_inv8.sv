// One 8-point pass of the inverse 8x8 transform (ITU-T H.264, clause 8.5.13.2)
module xform_inv8 #(
  parameter int IN_BITS = 19,
  parameter int OUT_BITS = 20
) (
  input  logic [7:0][IN_BITS-1:0] d,
  output logic [7:0][OUT_BITS-1:0] g
);

  logic signed [IN_BITS-1:0] x [8];
  logic signed [OUT_BITS-1:0] e [8];
  logic signed [OUT_BITS-1:0] f [8];

  for (genvar k = 0; k < 8; k++) begin : g_input
    assign x[k] = d[k];
  end

  assign e[0] = x[0] + x[4];
  assign e[1] = x[5] - x[3] - x[7] - (x[7] >>> 1);
  assign e[2] = x[0] - x[4];
  assign e[3] = x[1] + x[7] - x[3] - (x[3] >>> 1);
  assign e[4] = (x[2] >>> 1) - x[6];
  assign e[5] = x[7] - x[1] + x[5] + (x[5] >>> 1);
  assign e[6] = x[2] + (x[6] >>> 1);
  assign e[7] = x[3] + x[5] + x[1] + (x[1] >>> 1);

  assign f[0] = e[0] + e[6];
  assign f[1] = e[1] + (e[7] >>> 2);
  assign f[2] = e[2] + e[4];
  assign f[3] = e[3] + (e[5] >>> 2);
  assign f[4] = e[2] - e[4];
  assign f[5] = (e[3] >>> 2) - e[5];
  assign f[6] = e[0] - e[6];
  assign f[7] = e[7] - (e[1] >>> 2);

  assign g[0] = f[0] + f[7];
  assign g[1] = f[2] + f[5];
  assign g[2] = f[4] + f[3];
  assign g[3] = f[6] + f[1];
  assign g[4] = f[6] - f[1];
  assign g[5] = f[4] - f[3];
  assign g[6] = f[2] - f[5];
  assign g[7] = f[0] - f[7];

endmodule
