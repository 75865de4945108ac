// 4x4 reconstruction loop. A block of 16 residuals enters every cycle and goes through the
// forward transform, the shared quantizer and scaling lanes (quant) and the inverse transform back
// to samples in 10 stages (loop cycles 2 to 11). The loop holds fixed slots in quant, so its
// latency never changes. With ac_only the DC level is zero and the inverse
// transform takes dc_in at (0,0), as for Intra_16x16 and chroma AC blocks. A fwd_only block
// stops after the forward transform and gives only fwd_dc.
module recon4x4
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // issue (loop cycle 2)
  input  logic valid,
  input  logic fwd_only,
  input  logic ac_only,
  input  logic [15:0][SAMPLE_BITS-1:0] pred,
  input  logic [15:0][SAMPLE_BITS-1:0] src,
  input  logic [3:0] qp_div6,
  input  logic [2:0] qp_mod6,
  input  logic signed [18:0] dc_in,
  input  logic [7:0] tag,

  // W[0][0], valid 2 cycles after issue (registered at the end of loop cycle 3)
  output logic fwd_valid,
  output logic signed [15:0] fwd_dc,
  output logic [7:0] fwd_tag,

  // quant issue in loop cycle 4, announced in cycle 3
  output logic quant_next,
  output logic [3:0] quant_div6,
  output logic [2:0] quant_mod6,
  output logic [15:0][16:0] quant_coef,
  input  logic [15:0][LEVEL_BITS-1:0] quant_levels,
  input  logic [15:0][18:0] quant_scaled,

  // levels, raster, valid 5 cycles after issue (end of loop cycle 6)
  output logic lvl_valid,
  output logic [15:0][LEVEL_BITS-1:0] levels,
  output logic [7:0] lvl_tag,

  // reconstruction, raster, valid 10 cycles after issue (end of loop cycle 11)
  output logic rec_valid,
  output logic [15:0][SAMPLE_BITS-1:0] recon,
  output logic [7:0] rec_tag
);

  localparam int RESIDUAL_BITS = SAMPLE_BITS + 1;
  localparam int ROW_BITS = RESIDUAL_BITS + 3;
  localparam int COEF_BITS = ROW_BITS + 3;
  localparam int D_BITS = 19;
  localparam int INV_ROW_BITS = D_BITS + 2;
  localparam int INV_COL_BITS = INV_ROW_BITS + 2;

  // Pipeline registers carry the index of the loop cycle that reads them
  logic fwd_valid_at [3:4];
  logic loop_valid_at [3:12];
  logic [7:0] tag_at [3:12];
  logic ac_only_at [3:9];
  logic [3:0] div6_at [3:3];
  logic [2:0] mod6_at [3:3];
  logic signed [D_BITS-1:0] dc_at [3:9];
  logic [15:0][SAMPLE_BITS-1:0] pred_at [3:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid_at[3] <= 1'b0;
      fwd_valid_at[4] <= 1'b0;
      for (int c = 3; c <= 12; c++)
        loop_valid_at[c] <= 1'b0;
    end else begin
      fwd_valid_at[3] <= valid;
      fwd_valid_at[4] <= fwd_valid_at[3];
      loop_valid_at[3] <= valid && !fwd_only;
      for (int c = 4; c <= 12; c++)
        loop_valid_at[c] <= loop_valid_at[c-1];
    end
  end

  always_ff @(posedge clk) begin
    tag_at[3] <= tag;
    ac_only_at[3] <= ac_only;
    div6_at[3] <= qp_div6;
    mod6_at[3] <= qp_mod6;
    dc_at[3] <= dc_in;
    pred_at[3] <= pred;
    for (int c = 4; c <= 12; c++)
      tag_at[c] <= tag_at[c-1];
    for (int c = 4; c <= 9; c++)
      ac_only_at[c] <= ac_only_at[c-1];
    for (int c = 4; c <= 9; c++)
      dc_at[c] <= dc_at[c-1];
    for (int c = 4; c <= 11; c++)
      pred_at[c] <= pred_at[c-1];
  end

  // Cycle 2: residual and forward rows
  logic [15:0][RESIDUAL_BITS-1:0] residual;
  logic [15:0][ROW_BITS-1:0] row_out;
  logic [15:0][ROW_BITS-1:0] rows_at3;

  for (genvar k = 0; k < 16; k++) begin : g_residual
    assign residual[k] = {1'b0, src[k]} - {1'b0, pred[k]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_fwd_row
    xform_fwd4 #(.IN_BITS(RESIDUAL_BITS)) u_row (
      .x (residual[4*i +: 4]),
      .y (row_out[4*i +: 4])
    );
  end

  always_ff @(posedge clk) begin
    rows_at3 <= row_out;
  end

  // Cycle 3: forward columns
  logic [3:0][ROW_BITS-1:0] column_in [4];
  logic [3:0][COEF_BITS-1:0] column_out [4];
  logic [15:0][COEF_BITS-1:0] coef_at4;

  for (genvar j = 0; j < 4; j++) begin : g_fwd_column
    for (genvar i = 0; i < 4; i++) begin : g_gather
      assign column_in[j][i] = rows_at3[4*i + j];
    end

    xform_fwd4 #(.IN_BITS(ROW_BITS)) u_column (
      .x (column_in[j]),
      .y (column_out[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        coef_at4[4*i + j] <= column_out[j][i];
  end

  assign fwd_valid = fwd_valid_at[4];
  assign fwd_dc = coef_at4[0][15:0];
  assign fwd_tag = tag_at[4];

  // Cycles 4 to 8: quantization and scaling in quant
  assign quant_next = loop_valid_at[3];
  assign quant_div6 = div6_at[3];
  assign quant_mod6 = mod6_at[3];
  assign quant_coef[0] = ac_only_at[4] ? '0 : coef_at4[0];
  assign quant_coef[15:1] = coef_at4[15:1];
  assign levels = quant_levels;

  assign lvl_valid = loop_valid_at[7];
  assign lvl_tag = tag_at[7];

  // Cycle 9: inverse rows, the DC of an ac_only block is taken as it is
  logic [15:0][D_BITS-1:0] d_matrix;
  logic [15:0][INV_ROW_BITS-1:0] inv_row_out;
  logic [15:0][INV_ROW_BITS-1:0] inv_rows_at10;

  assign d_matrix[0] = ac_only_at[9] ? dc_at[9] : quant_scaled[0];
  assign d_matrix[15:1] = quant_scaled[15:1];

  for (genvar i = 0; i < 4; i++) begin : g_inv_row
    xform_inv4 #(.IN_BITS(D_BITS)) u_row (
      .d (d_matrix[4*i +: 4]),
      .f (inv_row_out[4*i +: 4])
    );
  end

  always_ff @(posedge clk) begin
    inv_rows_at10 <= inv_row_out;
  end

  // Cycle 10: inverse columns
  logic [3:0][INV_ROW_BITS-1:0] inv_column_in [4];
  logic [3:0][INV_COL_BITS-1:0] inv_column_out [4];
  logic [15:0][INV_COL_BITS-1:0] residual_at11;

  for (genvar j = 0; j < 4; j++) begin : g_inv_column
    for (genvar i = 0; i < 4; i++) begin : g_gather
      assign inv_column_in[j][i] = inv_rows_at10[4*i + j];
    end

    xform_inv4 #(.IN_BITS(INV_ROW_BITS)) u_column (
      .d (inv_column_in[j]),
      .f (inv_column_out[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        residual_at11[4*i + j] <= inv_column_out[j][i];
  end

  // Cycle 11: add prediction, round, clip
  for (genvar k = 0; k < 16; k++) begin : g_recon
    logic signed [INV_COL_BITS-1:0] h;
    logic signed [INV_COL_BITS-1:0] sum;

    assign h = residual_at11[k];
    assign sum = ((h + 32) >>> 6) + signed'({1'b0, pred_at[11][k]});

    always_ff @(posedge clk) begin
      if (sum < 0)
        recon[k] <= '0;
      else if (sum > 1023)
        recon[k] <= 10'd1023;
      else
        recon[k] <= sum[SAMPLE_BITS-1:0];
    end
  end

  assign rec_valid = loop_valid_at[12];
  assign rec_tag = tag_at[12];

  // Fixed latency
  // A reset clears the pipeline, so an issue before it must not count. A reset lasts at least 12
  // cycles, so one inside the window always covers its first sample.
  fwd_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 2) || (fwd_valid == $past(valid, 2)));
  lvl_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 5) || (lvl_valid == $past(valid && !fwd_only, 5)));
  rec_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 10) || (rec_valid == $past(valid && !fwd_only, 10)));
  rec_tag_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 10) || !rec_valid || rec_tag == $past(tag, 10));

endmodule
