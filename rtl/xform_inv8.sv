// One 8-point pass of the inverse 8x8 transform (ITU-T H.264, clause 8.5.13.2) over two pipeline
// stages, with its register after the e values (SPLIT = 1) or after the f values (SPLIT = 2)
module xform_inv8 #(
  parameter int IN_BITS = 19,
  parameter int OUT_BITS = 20,
  parameter int SPLIT = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic [7:0][IN_BITS-1:0] d,
  output logic [7:0][OUT_BITS-1:0] g
);

  logic signed [IN_BITS-1:0] x [8];
  logic signed [OUT_BITS-1:0] e [8];
  logic signed [OUT_BITS-1:0] e_q [8];
  logic signed [OUT_BITS-1:0] f [8];
  logic signed [OUT_BITS-1:0] f_q [8];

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

  assign f[0] = e_q[0] + e_q[6];
  assign f[1] = e_q[1] + (e_q[7] >>> 2);
  assign f[2] = e_q[2] + e_q[4];
  assign f[3] = e_q[3] + (e_q[5] >>> 2);
  assign f[4] = e_q[2] - e_q[4];
  assign f[5] = (e_q[3] >>> 2) - e_q[5];
  assign f[6] = e_q[0] - e_q[6];
  assign f[7] = e_q[7] - (e_q[1] >>> 2);

  assign g[0] = f_q[0] + f_q[7];
  assign g[1] = f_q[2] + f_q[5];
  assign g[2] = f_q[4] + f_q[3];
  assign g[3] = f_q[6] + f_q[1];
  assign g[4] = f_q[6] - f_q[1];
  assign g[5] = f_q[4] - f_q[3];
  assign g[6] = f_q[2] - f_q[5];
  assign g[7] = f_q[0] - f_q[7];

  // Stage register
  for (genvar k = 0; k < 8; k++) begin : g_stage
    if (SPLIT == 1) begin : g_after_e
      always_ff @(posedge clk) begin
        if (enable)
          e_q[k] <= e[k];
      end

      assign f_q[k] = f[k];
    end else begin : g_after_f
      assign e_q[k] = e[k];

      always_ff @(posedge clk) begin
        if (enable)
          f_q[k] <= f[k];
      end
    end
  end

endmodule
