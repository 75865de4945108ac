// 8x8 reconstruction path. The four raster quarters of a block come in on consecutive cycles and
// are kept as residuals, and the row pass runs on each half once it is complete. After one column
// pass, sixteen quantizer and scaling lanes take the block two rows at a time, each pair of rows
// goes through the inverse row pass, and after one inverse column pass the samples leave in the
// same pairs of rows. The next block's quarter 0 may come with the first recon group.
module recon8x8
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // raster quarters 0..3 on 4 consecutive cycles, qp and tag taken with quarter 0
  input  logic valid,
  input  logic [1:0] quarter,
  input  logic [15:0][SAMPLE_BITS-1:0] pred,
  input  logic [15:0][SAMPLE_BITS-1:0] src,
  input  logic [3:0] qp_div6,
  input  logic [2:0] qp_mod6,
  input  logic [7:0] tag,

  // levels of rows 2g and 2g+1 (lanes 0..7 row 2g), groups g = 0..3 on consecutive cycles,
  // group 0 valid 9 cycles after quarter 0
  output logic lvl_valid,
  output logic [1:0] lvl_group,
  output logic [15:0][LEVEL_BITS-1:0] levels,
  output logic [7:0] lvl_tag,

  // reconstruction in the same groups, group 0 valid 17 and group 3 valid 20 cycles after quarter 0
  output logic rec_valid,
  output logic [1:0] rec_group,
  output logic [15:0][SAMPLE_BITS-1:0] recon,
  output logic [7:0] rec_tag
);

  localparam int RESIDUAL_BITS = SAMPLE_BITS + 1;
  localparam int ROW_BITS = RESIDUAL_BITS + 3;
  localparam int COEF_BITS = ROW_BITS + 3;
  localparam int D_BITS = 19;
  localparam int INV_BITS = 20;

  // Block progress: phase[k] is high k cycles after quarter 0
  logic start;
  logic [20:1] phase;

  assign start = valid && quarter == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= {phase[19:1], start};
  end

  // Block constants
  logic [3:0] div6;
  logic [7:0] block_tag;
  logic [5:0][14:0] mf_table;
  logic [5:0][5:0] scale_table;

  always_ff @(posedge clk) begin
    if (start) begin
      div6 <= qp_div6;
      block_tag <= tag;
      for (int c = 0; c < 6; c++) begin
        mf_table[c] <= quant_factor8(qp_mod6, c);
        scale_table[c] <= scale_factor8(qp_mod6, c);
      end
    end
  end

  // Cycles 0 to 3: residuals, left quarters in slot 0 and right quarters in slot 1
  logic [15:0][RESIDUAL_BITS-1:0] residual_slot [2];
  logic [15:0][SAMPLE_BITS-1:0] pred_store [4];

  always_ff @(posedge clk) begin
    if (valid) begin
      for (int k = 0; k < 16; k++)
        residual_slot[quarter[0]][k] <= {1'b0, src[k]} - {1'b0, pred[k]};
      pred_store[quarter] <= pred;
    end
  end

  // Cycles 2 and 4: forward rows of the top or bottom half
  logic row_pass;
  logic row_half;
  logic [7:0][RESIDUAL_BITS-1:0] row_in [4];
  logic [7:0][ROW_BITS-1:0] row_out [4];
  logic [7:0][ROW_BITS-1:0] row_coef [8];

  assign row_pass = phase[2] || phase[4];
  assign row_half = phase[4];

  for (genvar r = 0; r < 4; r++) begin : g_fwd_row
    assign row_in[r] = {residual_slot[1][4*r +: 4], residual_slot[0][4*r +: 4]};

    xform_fwd8 #(.IN_BITS(RESIDUAL_BITS), .OUT_BITS(ROW_BITS)) u_row (
      .p (row_in[r]),
      .y (row_out[r])
    );
  end

  always_ff @(posedge clk) begin
    if (row_pass)
      for (int r = 0; r < 4; r++)
        row_coef[{row_half, 2'(r)}] <= row_out[r];
  end

  // Cycle 5: forward columns
  logic [7:0][ROW_BITS-1:0] column_in [8];
  logic [7:0][COEF_BITS-1:0] column_out [8];
  logic [7:0][COEF_BITS-1:0] coef [8];

  for (genvar j = 0; j < 8; j++) begin : g_fwd_column
    for (genvar i = 0; i < 8; i++) begin : g_gather
      assign column_in[j][i] = row_coef[i][j];
    end

    xform_fwd8 #(.IN_BITS(ROW_BITS), .OUT_BITS(COEF_BITS)) u_column (
      .p (column_in[j]),
      .y (column_out[j])
    );
  end

  always_ff @(posedge clk) begin
    if (phase[5])
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          coef[i][j] <= column_out[j][i];
  end

  // Cycles 6 to 9: quantization, two rows a cycle, levels out in cycles 9 to 12
  logic [1:0] quant_group;
  logic [1:0] scale_group;

  assign quant_group = group_of(phase[9:6]);
  assign scale_group = group_of(phase[12:9]);

  logic [15:0][D_BITS-1:0] scaled;

  for (genvar k = 0; k < 16; k++) begin : g_lane
    localparam int R = k / 8;
    localparam int J = k % 8;

    quant_fwd #(
      .COEF_BITS (COEF_BITS),
      .MF_BITS (15),
      .QBITS_BASE (16)
    ) u_quant (
      .clk (clk),
      .coef (coef[{quant_group, 1'(R)}][J]),
      .mf (mf_table[quant_group[0] ? class8(2 + R, J) : class8(R, J)]),
      .div6 (div6),
      .level (levels[k])
    );

    // Cycles 9 to 12: scaling, ((c * v) << div6 + 2) >> 2 with flat weights
    quant_inv #(
      .IN_BITS (LEVEL_BITS),
      .SCALE_BITS (6),
      .FRAC (2),
      .OUT_BITS (D_BITS)
    ) u_scale (
      .clk (clk),
      .c (levels[k]),
      .scale (scale_table[scale_group[0] ? class8(2 + R, J) : class8(R, J)]),
      .div6 (div6),
      .d (scaled[k])
    );
  end

  always_ff @(posedge clk) begin
    if (phase[8])
      lvl_tag <= block_tag;
  end

  assign lvl_valid = |phase[12:9];
  assign lvl_group = scale_group;

  // Cycles 11 to 14: inverse rows, two a cycle
  logic [1:0] inv_row_group;
  logic [7:0][INV_BITS-1:0] inv_row_out [2];
  logic [7:0][INV_BITS-1:0] inv_rows [8];

  assign inv_row_group = group_of(phase[14:11]);

  for (genvar r = 0; r < 2; r++) begin : g_inv_row
    xform_inv8 #(.IN_BITS(D_BITS), .OUT_BITS(INV_BITS)) u_row (
      .d (scaled[8*r +: 8]),
      .g (inv_row_out[r])
    );
  end

  always_ff @(posedge clk) begin
    if (|phase[14:11])
      for (int r = 0; r < 2; r++)
        inv_rows[{inv_row_group, 1'(r)}] <= inv_row_out[r];
  end

  // Cycle 15: inverse columns
  logic [7:0][INV_BITS-1:0] inv_column_in [8];
  logic [7:0][INV_BITS-1:0] inv_column_out [8];
  logic [7:0][INV_BITS-1:0] residual [8];

  for (genvar j = 0; j < 8; j++) begin : g_inv_column
    for (genvar i = 0; i < 8; i++) begin : g_gather
      assign inv_column_in[j][i] = inv_rows[i][j];
    end

    xform_inv8 #(.IN_BITS(INV_BITS), .OUT_BITS(INV_BITS)) u_column (
      .d (inv_column_in[j]),
      .g (inv_column_out[j])
    );
  end

  always_ff @(posedge clk) begin
    if (phase[15])
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          residual[i][j] <= inv_column_out[j][i];
  end

  // Cycles 16 to 19: add prediction, round, clip, two rows a cycle
  logic [1:0] recon_group;

  assign recon_group = group_of(phase[19:16]);

  for (genvar k = 0; k < 16; k++) begin : g_recon
    localparam int R = k / 8;
    localparam int J = k % 8;
    logic signed [INV_BITS-1:0] h;
    logic [SAMPLE_BITS-1:0] p;
    logic signed [INV_BITS-1:0] sum;

    // pred_store holds raster quarters. Row 2g+R, column J sits in quarter 2*(g/2) + J/4.
    assign h = residual[{recon_group, 1'(R)}][J];
    assign p = pred_store[{recon_group[1], 1'(J / 4)}][4 * (2 * recon_group[0] + R) + J % 4];
    assign sum = ((h + 32) >>> 6) + signed'({1'b0, p});

    always_ff @(posedge clk) begin
      if (|phase[19:16]) begin
        if (sum < 0)
          recon[k] <= '0;
        else if (sum > 1023)
          recon[k] <= 10'd1023;
        else
          recon[k] <= sum[SAMPLE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[16])
      rec_tag <= block_tag;
    rec_group <= recon_group;
  end

  assign rec_valid = |phase[20:17];

  // Quarters in order and fixed latency
  quarter_order : assert property (@(posedge clk) disable iff (!rst_n)
    !valid || quarter == 2'd0 || phase[quarter]);
  lvl_latency : assert property (@(posedge clk) disable iff (!rst_n)
    lvl_valid == ($past(start, 9) || $past(start, 10) || $past(start, 11) || $past(start, 12)));
  rec_latency : assert property (@(posedge clk) disable iff (!rst_n)
    rec_valid == ($past(start, 17) || $past(start, 18) || $past(start, 19) || $past(start, 20)));

  function automatic logic [1:0] group_of(input logic [3:0] steps);
    return {steps[3] || steps[2], steps[3] || steps[1]};
  endfunction

  // Coefficient class of position (i, j) in the 8x8 quantizer and scaling tables
  function automatic int class8(input int i, input int j);
    if (i % 4 == 0 && j % 4 == 0)
      return 0;
    if (i % 2 == 1 && j % 2 == 1)
      return 1;
    if (i % 4 == 2 && j % 4 == 2)
      return 2;
    if ((i % 4 == 0 && j % 2 == 1) || (i % 2 == 1 && j % 4 == 0))
      return 3;
    if ((i % 4 == 0 && j % 4 == 2) || (i % 4 == 2 && j % 4 == 0))
      return 4;
    return 5;
  endfunction

  function automatic logic [14:0] quant_factor8(input logic [2:0] mod6, input int c);
    logic [5:0][14:0] row;
    case (mod6)
      3'd0: row = {15'd15481, 15'd16777, 15'd12222, 15'd20972, 15'd11428, 15'd13107};
      3'd1: row = {15'd14290, 15'd14980, 15'd11058, 15'd19174, 15'd10826, 15'd11916};
      3'd2: row = {15'd11985, 15'd12710, 15'd9675, 15'd15978, 15'd8943, 15'd10082};
      3'd3: row = {15'd11259, 15'd11984, 15'd8931, 15'd14913, 15'd8228, 15'd9362};
      3'd4: row = {15'd9777, 15'd10486, 15'd7740, 15'd13159, 15'd7346, 15'd8192};
      default: row = {15'd8640, 15'd9118, 15'd6830, 15'd11570, 15'd6428, 15'd7282};
    endcase
    return row[c];
  endfunction

  // normAdjust8x8 (ITU-T H.264, clause 8.5.9)
  function automatic logic [5:0] scale_factor8(input logic [2:0] mod6, input int c);
    logic [5:0][5:0] row;
    case (mod6)
      3'd0: row = {6'd24, 6'd25, 6'd19, 6'd32, 6'd18, 6'd20};
      3'd1: row = {6'd26, 6'd28, 6'd21, 6'd35, 6'd19, 6'd22};
      3'd2: row = {6'd31, 6'd33, 6'd24, 6'd42, 6'd23, 6'd26};
      3'd3: row = {6'd33, 6'd35, 6'd26, 6'd45, 6'd25, 6'd28};
      3'd4: row = {6'd38, 6'd40, 6'd30, 6'd51, 6'd28, 6'd32};
      default: row = {6'd43, 6'd46, 6'd34, 6'd58, 6'd32, 6'd36};
    endcase
    return row[c];
  endfunction

endmodule
