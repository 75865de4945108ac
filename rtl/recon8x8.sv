// Intra_8x8 reconstruction path. A block comes in as four raster quarters and goes through two
// eight-point units in each direction, two rows or two columns a cycle, with a transpose register
// after the forward rows, after quantization and after the inverse rows. The shared quant unit
// quantizes column pairs and scales row pairs. Stage E and the scaling issues read the level
// register on pointers of their own, so a slow level consumer never holds up the reconstruction.
module recon8x8
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // raster quarters 0..3 on consecutive cycles, quarter 0 taken while ready is high
  output logic ready,
  input  logic valid,
  input  logic [1:0] quarter,
  input  logic [15:0][SAMPLE_BITS-1:0] pred,
  input  logic [15:0][SAMPLE_BITS-1:0] src,
  input  logic [3:0] qp_div6,
  input  logic [2:0] qp_mod6,
  input  logic [7:0] tag,

  // levels of rows 2g and 2g+1 (lanes 0..7 row 2g), a group leaves in a cycle with lvl_ready high
  input  logic lvl_ready,
  output logic lvl_valid,
  output logic [1:0] lvl_group,
  output logic [15:0][LEVEL_BITS-1:0] levels,
  output logic [7:0] lvl_tag,
  // lvl_valid and lvl_tag as they will be in the next cycle if lvl_ready is high then
  output logic lvl_valid_next,
  output logic [7:0] lvl_tag_next,

  // reconstruction of columns 2p and 2p+1 (lanes 0..7 column 2p, rows 0..7)
  output logic rec_valid,
  output logic [1:0] rec_group,
  output logic [15:0][SAMPLE_BITS-1:0] recon,
  output logic [7:0] rec_tag,

  // shared quantizer
  output logic block8_req,
  output logic block8_odd,
  output logic [15:0][16:0] block8_coef,
  input  logic block8_grant,
  output logic block8_scale_req,
  output logic block8_scale_odd,
  output logic [15:0][LEVEL_BITS-1:0] block8_scale_levels,
  input  logic block8_scale_grant,
  output logic [3:0] block8_div6,
  output logic [2:0] block8_mod6,
  input  logic [15:0][LEVEL_BITS-1:0] quant_levels,
  input  logic quant_levels_block8,
  input  logic [15:0][18:0] quant_scaled,
  input  logic quant_scaled_block8
);

  localparam int RESIDUAL_BITS = SAMPLE_BITS + 1;
  localparam int ROW_BITS = RESIDUAL_BITS + 3;
  localparam int COEF_BITS = ROW_BITS + 3;
  localparam int D_BITS = 19;
  localparam int INV_BITS = 20;
  localparam int ROUND_BITS = 6;

  // Block intake. The front (quarters, forward rows, forward columns) holds one block, and the
  // next block may start once the last column pair has been granted.
  logic start;
  logic take;
  logic [5:1] phase;
  logic front_busy;
  logic front_busy_next;
  logic front_bank;
  logic take_bank;
  logic last_column_grant;
  logic [7:0] front_tag;
  logic [3:0] front_div6;
  logic [2:0] front_mod6;
  logic park_full;
  logic [1:0] park_pair;

  assign start = valid && quarter == 2'd0 && ready;
  assign take = start || (valid && quarter != 2'd0);
  assign take_bank = start ? !front_bank : front_bank;
  assign last_column_grant = block8_grant && park_pair == 2'd3;
  assign front_busy_next = start || (front_busy && !last_column_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      front_busy <= 1'b0;
      ready <= 1'b0;
      front_bank <= 1'b0;
    end else begin
      phase <= {phase[4:1], start};
      front_busy <= front_busy_next;
      ready <= !front_busy_next;
      if (start)
        front_bank <= !front_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      front_tag <= tag;
      front_div6 <= qp_div6;
      front_mod6 <= qp_mod6;
    end
  end

  // Residuals, and the prediction in one of two banks. The last stage reads a block's prediction
  // up to cycle 23, when the next block is already in, so the banks alternate.
  logic signed [RESIDUAL_BITS-1:0] residual [4][16];
  logic [15:0][SAMPLE_BITS-1:0] pred_store [2][4];

  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 16; k++)
        residual[quarter][k] <= signed'({1'b0, src[k]}) - signed'({1'b0, pred[k]});
      pred_store[take_bank][quarter] <= pred;
    end
  end

  // Forward rows, two a cycle in phases 2 to 5
  logic [1:0] row_pair;
  logic [7:0][ROW_BITS-1:0] row_out [2];
  logic signed [ROW_BITS-1:0] row_coef [8][8];

  assign row_pair = {phase[4] || phase[5], phase[3] || phase[5]};

  for (genvar r = 0; r < 2; r++) begin : g_fwd_row
    logic signed [RESIDUAL_BITS-1:0] x [8];
    logic [7:0][RESIDUAL_BITS:0] butterfly;

    for (genvar b = 0; b < 8; b++) begin : g_sample
      assign x[b] = residual[{row_pair[1], 1'(b / 4)}][{row_pair[0], 1'(r), 2'(b % 4)}];
    end

    for (genvar k = 0; k < 4; k++) begin : g_butterfly
      assign butterfly[k] = x[k] + x[7-k];
      assign butterfly[4+k] = x[k] - x[7-k];
    end

    xform_fwd8 #(.IN_BITS(RESIDUAL_BITS + 1), .OUT_BITS(ROW_BITS)) u_row (
      .butterfly (butterfly),
      .y         (row_out[r])
    );
  end

  always_ff @(posedge clk) begin
    if (|phase[5:2])
      for (int r = 0; r < 2; r++)
        for (int j = 0; j < 8; j++)
          row_coef[2 * row_pair + r][j] <= signed'(row_out[r][j]);
  end

  // Forward columns, a pair a cycle while the parking register is free or being read
  logic column_pending;
  logic [1:0] column_pair;
  logic column_fire;
  logic [7:0][COEF_BITS-1:0] column_out [2];
  logic [15:0][COEF_BITS-1:0] coef_park;

  assign column_fire = column_pending && (!park_full || block8_grant);

  for (genvar c = 0; c < 2; c++) begin : g_fwd_column
    logic signed [ROW_BITS-1:0] x [8];
    logic [7:0][ROW_BITS:0] butterfly;

    for (genvar i = 0; i < 8; i++) begin : g_sample
      assign x[i] = row_coef[i][{column_pair, 1'(c)}];
    end

    for (genvar k = 0; k < 4; k++) begin : g_butterfly
      assign butterfly[k] = x[k] + x[7-k];
      assign butterfly[4+k] = x[k] - x[7-k];
    end

    xform_fwd8 #(.IN_BITS(ROW_BITS + 1), .OUT_BITS(COEF_BITS)) u_column (
      .butterfly (butterfly),
      .y         (column_out[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= 1'b0;
      column_pair <= '0;
      park_full <= 1'b0;
      park_pair <= '0;
    end else begin
      if (phase[5])
        column_pending <= 1'b1;
      else if (column_fire && column_pair == 2'd3)
        column_pending <= 1'b0;
      if (column_fire) begin
        column_pair <= column_pair + 2'd1;
        park_full <= 1'b1;
        park_pair <= column_pair;
      end else if (block8_grant) begin
        park_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (column_fire)
      for (int c = 0; c < 2; c++)
        for (int i = 0; i < 8; i++)
          coef_park[8 * c + i] <= column_out[c][i];
  end

  assign block8_coef = coef_park;

  // Quantizer requests. A request is for the pair that the parking register holds in the next
  // cycle. Pair 0 also waits until both readers of the level register are done with the block
  // before, because its levels come back three cycles after the grant and cannot wait. A read in
  // this cycle counts as done, so pair 0 may follow the last read without a gap.
  logic park_full_next;
  logic [1:0] park_pair_next;
  logic level_free;

  assign park_full_next = column_fire || (park_full && !block8_grant);
  assign park_pair_next = column_fire ? column_pair : park_pair;
  assign block8_req = park_full_next && (park_pair_next != 2'd0 || level_free);
  assign block8_odd = park_pair_next[0];

  // Level register, column pairs in from quant, row pairs out to stage E and to the scaling issues
  logic [LEVEL_BITS-1:0] level_store [8][8];
  logic [2:0] level_arrived;
  logic [2:0] level_read;
  logic [2:0] level_read_next;
  logic [2:0] scale_read;
  logic [2:0] scale_next;
  logic level_claim;
  logic level_complete;
  logic level_complete_next;
  logic [7:0] level_tag;
  logic [3:0] level_div6;
  logic [2:0] level_mod6;
  logic level_bank;

  assign level_claim = block8_grant && park_pair == 2'd0;
  assign level_complete = level_arrived == 3'd4;
  assign level_complete_next = !level_claim
                            && (level_complete || (level_arrived == 3'd3 && quant_levels_block8));
  assign level_free = (level_read == 3'd4 || (level_read == 3'd3 && lvl_valid))
                   && (scale_read == 3'd4 || (scale_read == 3'd3 && block8_scale_grant));

  always_ff @(posedge clk) begin
    if (quant_levels_block8)
      for (int i = 0; i < 8; i++) begin
        level_store[i][{level_arrived[1:0], 1'b0}] <= quant_levels[i];
        level_store[i][{level_arrived[1:0], 1'b1}] <= quant_levels[8 + i];
      end
    if (level_claim) begin
      level_tag <= front_tag;
      level_div6 <= front_div6;
      level_mod6 <= front_mod6;
      level_bank <= front_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_arrived <= '0;
      level_read <= 3'd4;
      scale_read <= 3'd4;
    end else begin
      if (level_claim)
        level_arrived <= '0;
      else if (quant_levels_block8)
        level_arrived <= level_arrived + 3'd1;
      level_read <= level_read_next;
      if (level_claim)
        scale_read <= '0;
      else if (block8_scale_grant)
        scale_read <= scale_read + 3'd1;
    end
  end

  // Level groups to stage E
  assign lvl_valid = level_complete && !level_read[2] && lvl_ready;
  assign lvl_group = level_read[1:0];
  assign lvl_tag = level_tag;
  assign level_read_next = level_claim ? 3'd0 : level_read + 3'(lvl_valid);
  assign lvl_valid_next = level_complete_next && !level_read_next[2];
  assign lvl_tag_next = level_tag;

  // Scaling requests, for the row pair that the operand shows in the next cycle
  assign scale_next = scale_read + 3'(block8_scale_grant);
  assign block8_scale_req = level_complete_next && !scale_next[2];
  assign block8_scale_odd = scale_next[0];

  for (genvar k = 0; k < 16; k++) begin : g_level_out
    assign levels[k] = level_store[{level_read[1:0], 1'(k / 8)}][k % 8];
    assign block8_scale_levels[k] = level_store[{scale_read[1:0], 1'(k / 8)}][k % 8];
  end

  // Quantizer and scaling requests never meet, so the QP port follows whichever is up
  assign block8_div6 = block8_scale_req ? level_div6 : front_div6;
  assign block8_mod6 = block8_scale_req ? level_mod6 : front_mod6;

  // Inverse rows, straight from the scaled row pairs. During the column pass the register shifts
  // two columns a cycle, so the column units read columns 0 and 1 with no select in front of the
  // deepest stage of the path.
  logic [1:0] inverse_row_pair;
  logic [7:0][INV_BITS-1:0] inverse_row_out [2];
  logic signed [INV_BITS-1:0] inverse_rows [8][8];
  logic [7:0] inverse_tag;
  logic inverse_bank;
  logic drain_active;
  logic [1:0] drain_pair;

  for (genvar r = 0; r < 2; r++) begin : g_inv_row
    xform_inv8 #(.IN_BITS(D_BITS), .OUT_BITS(INV_BITS)) u_row (
      .d (quant_scaled[8*r +: 8]),
      .g (inverse_row_out[r])
    );
  end

  always_ff @(posedge clk) begin
    if (quant_scaled_block8)
      for (int r = 0; r < 2; r++)
        for (int j = 0; j < 8; j++)
          inverse_rows[{inverse_row_pair, 1'(r)}][j] <= signed'(inverse_row_out[r][j]);
    else if (drain_active)
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 6; j++)
          inverse_rows[i][j] <= inverse_rows[i][j + 2];
    if (block8_scale_grant && scale_read == 3'd0) begin
      inverse_tag <= level_tag;
      inverse_bank <= level_bank;
    end
  end

  // Inverse columns, once all rows are in

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_row_pair <= '0;
      drain_active <= 1'b0;
      drain_pair <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (quant_scaled_block8)
        inverse_row_pair <= inverse_row_pair + 2'd1;
      if (quant_scaled_block8 && inverse_row_pair == 2'd3)
        drain_active <= 1'b1;
      else if (drain_pair == 2'd3)
        drain_active <= 1'b0;
      if (drain_active)
        drain_pair <= drain_pair + 2'd1;
      rec_valid <= drain_active;
    end
  end

  logic [7:0][INV_BITS-1:0] inverse_column_out [2];

  for (genvar c = 0; c < 2; c++) begin : g_inv_column
    logic [7:0][INV_BITS-1:0] column_in;

    for (genvar i = 0; i < 8; i++) begin : g_sample
      assign column_in[i] = inverse_rows[i][c];
    end

    xform_inv8 #(.IN_BITS(INV_BITS), .OUT_BITS(INV_BITS)) u_column (
      .d (column_in),
      .g (inverse_column_out[c])
    );
  end

  // Add prediction, round, clip. The rounding constant fills the low bits of the shifted
  // prediction, (h + 64 p + 32) >> 6, so a single adder follows the column pass.
  for (genvar k = 0; k < 16; k++) begin : g_recon
    localparam int C = k / 8;
    localparam int I = k % 8;
    logic [SAMPLE_BITS-1:0] p;
    logic signed [INV_BITS:0] sum;

    // Row I, column 2 * drain_pair + C lies in quarter 2 * (I / 4) + drain_pair[1]
    assign p = pred_store[inverse_bank][{1'(I / 4), drain_pair[1]}][{2'(I % 4), drain_pair[0], 1'(C)}];
    assign sum = signed'(inverse_column_out[C][I]) + signed'({1'b0, p, 1'b1, 5'b00000});

    always_ff @(posedge clk) begin
      if (drain_active) begin
        if (sum < 0)
          recon[k] <= '0;
        else if (|sum[INV_BITS-1:SAMPLE_BITS+ROUND_BITS])
          recon[k] <= '1;
        else
          recon[k] <= sum[SAMPLE_BITS+ROUND_BITS-1:ROUND_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_active) begin
      rec_group <= drain_pair;
      rec_tag <= inverse_tag;
    end
  end

  // Quarters in order
  quarter_order : assert property (@(posedge clk) disable iff (!rst_n)
    !valid || quarter == 2'd0 || phase[quarter]);
  quarters_follow : assert property (@(posedge clk) disable iff (!rst_n)
    !(|phase[3:1]) || (valid && quarter == {phase[2] || phase[3], phase[1] || phase[3]}));

  // No transpose register is written over data that is still to be read
  rows_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !(|phase[5:2]) || !column_pending || (column_fire && column_pair == 2'd3));
  levels_unread : assert property (@(posedge clk) disable iff (!rst_n)
    (!level_claim || (level_read == 3'd4 && scale_read == 3'd4))
    && (!quant_levels_block8 || !level_complete));
  inverse_rows_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !quant_scaled_block8 || !drain_active || drain_pair == 2'd3);
  inverse_record_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_scale_grant && scale_read == 3'd0) || !drain_active);
  // A left quarter is last read by column pair 1, a right one by pair 3
  prediction_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !(take && drain_active && take_bank == inverse_bank) || drain_pair >= (quarter[0] ? 2'd3 : 2'd1));

  // Requests of the two quant channels, which share the QP port
  requests_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_req && block8_scale_req));

endmodule
