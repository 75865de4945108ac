// Plane samples of one 4x4, shared by Intra_16x16 and chroma
module intra_pred_plane (
  input  logic signed [17:0] base,
  input  logic signed [13:0] plane_b,
  input  logic signed [13:0] plane_c,
  input  logic signed [14:0] plane_b3,
  input  logic signed [14:0] plane_c3,
  output logic [15:0][9:0]   pred
);

  logic signed [3:0][15:0] offset_x;
  logic signed [3:0][15:0] offset_y;

  // b * dx and c * dy
  assign offset_x[0] = '0;
  assign offset_x[1] = 16'(plane_b);
  assign offset_x[2] = 16'(plane_b) <<< 1;
  assign offset_x[3] = 16'(plane_b3);
  assign offset_y[0] = '0;
  assign offset_y[1] = 16'(plane_c);
  assign offset_y[2] = 16'(plane_c) <<< 1;
  assign offset_y[3] = 16'(plane_c3);

  // A sample with both offsets adds its three terms in a carry-save row ahead
  // of one carry chain. Written as a plain sum, synthesis shares base + b*dx
  // between the four rows and leaves two carry chains in series.
  for (genvar s = 0; s < 16; s++) begin : g_sample
    logic [17:0]        term_x;
    logic [17:0]        term_y;
    logic signed [17:0] value;

    assign term_x = 18'(signed'(offset_x[s % 4]));
    assign term_y = 18'(signed'(offset_y[s / 4]));

    if (s % 4 != 0 && s / 4 != 0) begin : g_carry_save
      logic [17:0] sum_bits;
      logic [17:0] carry_bits;

      assign sum_bits = base ^ term_x ^ term_y;
      assign carry_bits = {(base[16:0] & term_x[16:0]) | (base[16:0] & term_y[16:0]) | (term_x[16:0] & term_y[16:0]), 1'b0};
      assign value = signed'(sum_bits + carry_bits) >>> 5;
    end else begin : g_plain
      assign value = signed'(base + term_x + term_y) >>> 5;
    end

    always_comb begin
      if (value < 0) begin
        pred[s] = 10'd0;
      end else if (value > 18'sd1023) begin
        pred[s] = 10'd1023;
      end else begin
        pred[s] = value[9:0];
      end
    end
  end

endmodule
