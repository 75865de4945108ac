// Intra_8x8 reconstruction path. A block comes in as four raster quarters and goes through two
// eight-point units in each direction, two rows or two columns a cycle, with a transpose register
// after the forward rows, after quantization and after the inverse rows. The shared quant unit
// quantizes column pairs and scales row pairs, the pair of rows 4 and 5 last, and the inverse column
// pass runs in two steps, the first of which needs no row of that pair. Stage E and the scaling
// issues read the level register on pointers of their own, so a slow level consumer never holds up
// the reconstruction.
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
  localparam int ODD_BITS = INV_BITS + 2;
  localparam int SUM_BITS = INV_BITS + 1;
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

  // Prediction in one of two banks. The last stage reads a block's prediction up to cycle 23, when
  // the next block is already in, so the banks alternate.
  logic [15:0][SAMPLE_BITS-1:0] pred_store [2][4];

  always_ff @(posedge clk) begin
    if (take)
      pred_store[take_bank][quarter] <= pred;
  end

  // Residual rows. The store moves up two rows in phases 2 to 4, so that the row pass always reads
  // rows 0 and 1 and no select sits in front of it. Each quarter is written where its rows will be
  // after the moves so far: quarter 2 two rows up and quarter 3 four rows up. The left half thus
  // needs six rows and the right half four.
  logic signed [RESIDUAL_BITS-1:0] difference [16];
  logic signed [RESIDUAL_BITS-1:0] residual_left [6][4];
  logic signed [RESIDUAL_BITS-1:0] residual_right [4][4];
  logic row_move;

  assign row_move = |phase[4:2];

  for (genvar k = 0; k < 16; k++) begin : g_difference
    assign difference[k] = signed'({1'b0, src[k]}) - signed'({1'b0, pred[k]});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 4; j++) begin
        if (take && quarter == 2'd0 && i < 4)
          residual_left[i][j] <= difference[4 * i + j];
        else if (take && quarter == 2'd2 && i >= 2)
          residual_left[i][j] <= difference[4 * (i - 2) + j];
        else if (row_move && i < 4)
          residual_left[i][j] <= residual_left[i + 2][j];
      end
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        if (take && quarter[0])
          residual_right[i][j] <= difference[4 * i + j];
        else if (row_move && i < 2)
          residual_right[i][j] <= residual_right[i + 2][j];
      end
  end

  // Forward rows, two a cycle in phases 2 to 5
  logic [7:0][ROW_BITS-1:0] row_out [2];
  logic signed [ROW_BITS-1:0] row_coef [8][8];

  for (genvar r = 0; r < 2; r++) begin : g_fwd_row
    logic signed [RESIDUAL_BITS-1:0] x [8];
    logic [7:0][RESIDUAL_BITS:0] butterfly;

    for (genvar b = 0; b < 4; b++) begin : g_sample
      assign x[b] = residual_left[r][b];
      assign x[4 + b] = residual_right[r][b];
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

  // Row pair p is written in phase p + 2. Each column fire moves every row two columns to the left,
  // so that the column pass reads columns 0 and 1 with no select in front of it. A block's rows are
  // written only once the column pass before is done or in its last fire, so a move never carries
  // data that is still to be read.
  logic column_fire;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++) begin
        if (phase[2 + i / 2])
          row_coef[i][j] <= signed'(row_out[i % 2][j]);
        else if (column_fire && j < 6)
          row_coef[i][j] <= row_coef[i][j + 2];
      end
  end

  // Forward columns, a pair a cycle while the parking register is free or being read
  logic column_pending;
  logic [1:0] column_pair;
  logic [7:0][COEF_BITS-1:0] column_out [2];
  logic [15:0][COEF_BITS-1:0] coef_park;

  assign column_fire = column_pending && (!park_full || block8_grant);

  for (genvar c = 0; c < 2; c++) begin : g_fwd_column
    logic signed [ROW_BITS-1:0] x [8];
    logic [7:0][ROW_BITS:0] butterfly;

    for (genvar i = 0; i < 8; i++) begin : g_sample
      assign x[i] = row_coef[i][c];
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
  logic level_last;
  logic [2:0] last_pair_granted;
  logic level_complete;
  logic level_complete_next;
  logic [7:0] level_tag;
  logic [3:0] level_div6;
  logic [2:0] level_mod6;
  logic level_bank;

  assign level_claim = block8_grant && park_pair == 2'd0;
  assign level_last = last_pair_granted[2];
  assign level_complete = level_arrived == 3'd4;
  assign level_complete_next = !level_claim && (level_complete || level_last);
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

  // The last column pair's levels arrive three cycles after its grant. We count the cycles in
  // registers, because the signal that marks them selects 512 register inputs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair_granted <= '0;
      level_arrived <= '0;
      level_read <= 3'd4;
      scale_read <= 3'd4;
    end else begin
      last_pair_granted <= {last_pair_granted[1:0], last_column_grant};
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

  // Both readers take their row pair from a register loaded a cycle ahead, so that no read select
  // sits in front of stage E or of quant's scaling lanes. Row pair 0 is loaded in the cycle in which
  // the last column pair arrives, with columns 6 and 7 taken from quant's levels, and each later
  // pair when the one before leaves.
  logic [15:0][LEVEL_BITS-1:0] first_group;
  logic [15:0][LEVEL_BITS-1:0] following_group;
  logic [15:0][LEVEL_BITS-1:0] scale_group;
  logic [15:0][LEVEL_BITS-1:0] level_group;
  logic [15:0][LEVEL_BITS-1:0] scale_park;
  logic [1:0] following_pair;
  logic [1:0] scale_following;
  logic [1:0] scale_following_pair;

  assign following_pair = level_read[1:0] + 2'd1;
  assign scale_following = scale_read[1:0] + 2'd1;
  assign scale_following_pair = {scale_following[1], scale_following[1] ^ scale_following[0]};

  for (genvar k = 0; k < 16; k++) begin : g_level_read
    localparam int R = k / 8;
    localparam int J = k % 8;

    if (J >= 6) begin : g_arriving
      assign first_group[k] = quant_levels[8 * (J - 6) + R];
    end else begin : g_stored
      assign first_group[k] = level_store[R][J];
    end
    assign following_group[k] = level_store[{following_pair, 1'(R)}][J];
    assign scale_group[k] = level_store[{scale_following_pair, 1'(R)}][J];
  end

  // The group register steps on lvl_ready and not on lvl_valid, so that its enables hang off a net
  // of their own and not off the port. A step after the last group is harmless, because the next
  // block's row pair 0 is loaded before any of its groups can leave.
  always_ff @(posedge clk) begin
    if (level_last)
      level_group <= first_group;
    else if (level_complete && lvl_ready)
      level_group <= following_group;
    if (level_last)
      scale_park <= first_group;
    else if (block8_scale_grant)
      scale_park <= scale_group;
  end

  // Level groups to stage E, row pairs in order
  assign lvl_valid = level_complete && !level_read[2] && lvl_ready;
  assign lvl_group = level_read[1:0];
  assign levels = level_group;
  assign lvl_tag = level_tag;
  assign level_read_next = level_claim ? 3'd0 : level_read + 3'(lvl_valid);
  assign lvl_valid_next = level_complete_next && !level_read_next[2];
  assign lvl_tag_next = level_tag;

  // Scaling requests, for the row pair that the park register shows in the next cycle. The pairs go
  // in the order 0, 1, 3, 2, so that the last pair holds rows 4 and 5, which the column pass needs
  // only in its late step.
  assign scale_next = scale_read + 3'(block8_scale_grant);
  assign block8_scale_req = level_complete_next && !scale_next[2];
  assign block8_scale_odd = scale_next[1] ^ scale_next[0];
  assign block8_scale_levels = scale_park;

  // Quantizer and scaling requests never meet, so the QP port follows whichever is up
  assign block8_div6 = block8_scale_req ? level_div6 : front_div6;
  assign block8_mod6 = block8_scale_req ? level_mod6 : front_mod6;

  // Inverse rows, straight from the scaled row pairs. During the column pass each row shifts two
  // columns a step, so that the column logic reads columns 0 and 1 with no select in front of it.
  // Rows 4 and 5 arrive a cycle after the others are complete and are read one step later.
  logic [1:0] inverse_row_pair;
  logic [1:0] inverse_pair;
  logic [7:0][INV_BITS-1:0] inverse_row_out [2];
  logic signed [INV_BITS-1:0] inverse_rows [8][8];
  logic [7:0] inverse_tag;
  logic inverse_bank;
  logic columns_next;
  logic columns_first;
  logic early_active;
  logic early_step;
  logic [1:0] early_pair;
  logic late_step;
  logic [1:0] late_pair;

  assign inverse_pair = {inverse_row_pair[1], inverse_row_pair[1] ^ inverse_row_pair[0]};
  assign early_step = columns_first || early_active;

  for (genvar r = 0; r < 2; r++) begin : g_inv_row
    xform_inv8 #(.IN_BITS(D_BITS), .OUT_BITS(INV_BITS)) u_row (
      .d (quant_scaled[8*r +: 8]),
      .g (inverse_row_out[r])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (quant_scaled_block8 && inverse_pair == 2'(i / 2)) begin
        for (int j = 0; j < 8; j++)
          inverse_rows[i][j] <= signed'(inverse_row_out[i % 2][j]);
      end else if ((i / 2 == 2) ? late_step : early_step) begin
        for (int j = 0; j < 6; j++)
          inverse_rows[i][j] <= inverse_rows[i][j + 2];
      end
    end
    if (block8_scale_grant && scale_read == 3'd0) begin
      inverse_tag <= level_tag;
      inverse_bank <= level_bank;
    end
  end

  // Rows 4 and 5 arrive two cycles after the last scaling grant, and the column pass starts with
  // them. The start is taken from the grant through two registers, because it enables about a
  // thousand registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_row_pair <= '0;
      columns_next <= 1'b0;
      columns_first <= 1'b0;
      early_active <= 1'b0;
      early_pair <= '0;
      late_step <= 1'b0;
      late_pair <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (quant_scaled_block8)
        inverse_row_pair <= inverse_row_pair + 2'd1;
      columns_next <= block8_scale_grant && scale_read == 3'd3;
      columns_first <= columns_next;
      if (early_step) begin
        early_active <= early_pair != 2'd3;
        early_pair <= early_pair + 2'd1;
      end
      late_step <= early_step;
      if (early_step)
        late_pair <= early_pair;
      rec_valid <= late_step;
    end
  end

  // Prediction of the next step's column pair, so that the early step reads it from a register.
  // Between blocks this keeps loading pair 0 of the bank of the block in the back.
  logic [1:0] pred_pair;
  logic [15:0][SAMPLE_BITS-1:0] pred_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pred_pair <= '0;
    else if (columns_next || pred_pair != 2'd0)
      pred_pair <= pred_pair + 2'd1;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++)
      pred_column[k] <= pred_store[inverse_bank][{1'(k % 8 / 4), pred_pair[1]}][{2'(k % 4), pred_pair[0], 1'(k / 8)}];
  end

  // Column pass in two steps. With rows 4 and 5 left out, the early step forms every output but
  // the terms of x4 and x5 and adds the prediction and the rounding, 64 p + 32. It keeps e1, e5 and
  // e7 without x5, because x5 joins them before their shift by two. The late step then adds the
  // terms of x4 and x5. Both steps wrap at SUM_BITS, which the result fits, and the odd e-values
  // are kept exact.
  logic [15:0][SUM_BITS-1:0] partial;
  logic [1:0][ODD_BITS-1:0] odd_one;
  logic [1:0][ODD_BITS-1:0] odd_five;
  logic [1:0][ODD_BITS-1:0] odd_seven;

  for (genvar c = 0; c < 2; c++) begin : g_early
    logic signed [ODD_BITS-1:0] x [8];
    logic signed [SUM_BITS-1:0] p [8];
    logic signed [SUM_BITS-1:0] e4;
    logic signed [SUM_BITS-1:0] e6;
    logic signed [SUM_BITS-1:0] f0;
    logic signed [SUM_BITS-1:0] f2;
    logic signed [SUM_BITS-1:0] f4;
    logic signed [SUM_BITS-1:0] f6;
    logic signed [ODD_BITS-1:0] e1;
    logic signed [ODD_BITS-1:0] e3;
    logic signed [ODD_BITS-1:0] e5;
    logic signed [ODD_BITS-1:0] e7;

    for (genvar i = 0; i < 8; i++) begin : g_input
      assign x[i] = ODD_BITS'(inverse_rows[i][c]);
      assign p[i] = signed'(SUM_BITS'({pred_column[8 * c + i], 6'b100000}));
    end

    assign e4 = SUM_BITS'((x[2] >>> 1) - x[6]);
    assign e6 = SUM_BITS'(x[2] + (x[6] >>> 1));
    assign e1 = -x[3] - x[7] - (x[7] >>> 1);
    assign e3 = x[1] + x[7] - x[3] - (x[3] >>> 1);
    assign e5 = x[7] - x[1];
    assign e7 = x[3] + x[1] + (x[1] >>> 1);

    assign f0 = SUM_BITS'(x[0]) + e6;
    assign f2 = SUM_BITS'(x[0]) + e4;
    assign f4 = SUM_BITS'(x[0]) - e4;
    assign f6 = SUM_BITS'(x[0]) - e6;

    always_ff @(posedge clk) begin
      if (early_step) begin
        partial[8 * c + 0] <= SUM_BITS'(f0 + e7 + p[0]);
        partial[8 * c + 7] <= SUM_BITS'(f0 - e7 + p[7]);
        partial[8 * c + 1] <= SUM_BITS'(f2 + (e3 >>> 2) - e5 + p[1]);
        partial[8 * c + 6] <= SUM_BITS'(f2 - (e3 >>> 2) + e5 + p[6]);
        partial[8 * c + 2] <= SUM_BITS'(f4 + e3 + p[2]);
        partial[8 * c + 5] <= SUM_BITS'(f4 - e3 + p[5]);
        partial[8 * c + 3] <= SUM_BITS'(f6 + e1 + p[3]);
        partial[8 * c + 4] <= SUM_BITS'(f6 - e1 + p[4]);
        odd_one[c] <= e1;
        odd_five[c] <= e5;
        odd_seven[c] <= e7;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_late
    logic signed [ODD_BITS-1:0] x4;
    logic signed [ODD_BITS-1:0] x5;
    logic signed [SUM_BITS-1:0] a [8];
    logic signed [SUM_BITS-1:0] s [8];
    logic signed [SUM_BITS-1:0] sum45;
    logic signed [SUM_BITS-1:0] difference45;
    logic signed [ODD_BITS-1:0] e1;
    logic signed [ODD_BITS-1:0] e5;
    logic signed [ODD_BITS-1:0] e7;

    assign x4 = ODD_BITS'(inverse_rows[4][c]);
    assign x5 = ODD_BITS'(inverse_rows[5][c]);

    for (genvar i = 0; i < 8; i++) begin : g_partial
      assign a[i] = signed'(partial[8 * c + i]);
    end

    assign e1 = signed'(odd_one[c]) + x5;
    assign e5 = signed'(odd_five[c]) + x5 + (x5 >>> 1);
    assign e7 = signed'(odd_seven[c]) + x5;
    assign sum45 = SUM_BITS'(x4 + x5);
    assign difference45 = SUM_BITS'(x4 - x5);

    assign s[0] = SUM_BITS'(a[0] + sum45 - (e1 >>> 2));
    assign s[7] = SUM_BITS'(a[7] + difference45 + (e1 >>> 2));
    assign s[1] = SUM_BITS'(a[1] - sum45 - (x5 >>> 1));
    assign s[6] = SUM_BITS'(a[6] - difference45 + (x5 >>> 1));
    assign s[2] = SUM_BITS'(a[2] - x4 + (e5 >>> 2));
    assign s[5] = SUM_BITS'(a[5] - x4 - (e5 >>> 2));
    assign s[3] = SUM_BITS'(a[3] + sum45 + (e7 >>> 2));
    assign s[4] = SUM_BITS'(a[4] + difference45 - (e7 >>> 2));

    // Round, clip
    for (genvar i = 0; i < 8; i++) begin : g_recon
      always_ff @(posedge clk) begin
        if (late_step) begin
          if (s[i] < 0)
            recon[8 * c + i] <= '0;
          else if (|s[i][SUM_BITS-2:SAMPLE_BITS+ROUND_BITS])
            recon[8 * c + i] <= '1;
          else
            recon[8 * c + i] <= s[i][SAMPLE_BITS+ROUND_BITS-1:ROUND_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (late_step) begin
      rec_group <= late_pair;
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
  first_pair_bypassed : assert property (@(posedge clk) disable iff (!rst_n)
    !(level_last && block8_scale_req) || scale_next == 3'd0);
  inverse_rows_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !quant_scaled_block8 || columns_first || (!early_active && !late_step));

  // The counted arrivals match quant's flags
  last_levels_counted : assert property (@(posedge clk) disable iff (!rst_n)
    level_last == (quant_levels_block8 && level_arrived == 3'd3));
  last_rows_counted : assert property (@(posedge clk) disable iff (!rst_n)
    columns_first == (quant_scaled_block8 && inverse_row_pair == 2'd3));
  prediction_ahead : assert property (@(posedge clk) disable iff (!rst_n)
    pred_pair == early_pair + 2'(early_step));
  inverse_record_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_scale_grant && scale_read == 3'd0) || (!early_step && !late_step));
  // The prediction of the block in the back is read from its first scaling grant to the early step
  // of column pair 2, which loads pair 3
  logic prediction_in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      prediction_in_use <= 1'b0;
    else if (block8_scale_grant && scale_read == 3'd0)
      prediction_in_use <= 1'b1;
    else if (early_step && early_pair == 2'd2)
      prediction_in_use <= 1'b0;
  end

  prediction_unread : assert property (@(posedge clk) disable iff (!rst_n)
    !(take && take_bank == inverse_bank && prediction_in_use));

  // Requests of the two quant channels, which share the QP port
  requests_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_req && block8_scale_req));

endmodule
