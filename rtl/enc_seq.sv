// Stage E sequencer: mode decision and reconstruction of one macroblock.
// Once the above neighbors are in, the Intra_4x4 and Intra_8x8 candidate passes run
// side by side, each deciding and reconstructing a block before its next. The
// Intra_16x16 and chroma evaluations, the Intra_16x16 transform pass and the chroma
// reconstruction use the predictor cycles that the two loops leave idle. When the
// luma type is known, a final pass writes its levels, or the source words for I_PCM.
//
// cycle (16 lanes, every mode allowed)
//   0          e_start, source load starts (86 cycles, 2 words a cycle)
//   1-8        fetch slots 0, 1, 2 and the column store read
//   9-470      Intra_4x4 pass: n candidates, 5 drain, 1 compare, loop 12, refs 1
//              (28 cycles a block at n = 9)
//   9-610      Intra_8x8 pass, in the cycles the 4x4 pass and the evaluations leave
//   ~40-250    Intra_16x16 and chroma evaluations (128 blocks)
//   ~160-360   Intra_16x16 DC transform and the bound of its lists
//   ~360-620   chroma reconstruction, levels into words 128 to 255
//   ~620       luma type and I_PCM decision
//   ~620-800   Intra_16x16 DC again and write pass (180), Intra_8x8 rerun (160),
//              or I_PCM copy (173)
//   end        column store write, write-back, e_done
module enc_seq
  import venc_pkg::*;
#(
  parameter int NUM_LANES = LANES
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // mb_ctrl
  input  logic              e_start,
  input  logic              e_sb_sel,
  input  logic              e_ls_sel,
  input  mb_info_t          e_info,
  input  pic_cfg_t          cfg,
  output logic              e_done,
  output mb_rec_t           e_rec,

  // src_buf
  output logic              sb_rd_en,
  output logic              sb_rd_sel,
  output logic [7:0]        sb_rd_addr0,
  output logic [7:0]        sb_rd_addr1,
  input  logic [31:0]       sb_rd_data0,
  input  logic [31:0]       sb_rd_data1,

  // level_buf
  output logic              ls_wr_en,
  output logic              ls_wr_sel,
  output logic [7:0]        ls_wr_addr,
  output logic [31:0]       ls_wr_data,

  // nbr_store
  output logic              fetch_req,
  output logic [1:0]        fetch_slot,
  output logic [6:0]        fetch_col,
  input  logic              fetch_done,
  input  logic [31:0][9:0]  above_y,
  input  logic [15:0][9:0]  above_c,
  output logic              new_mb,
  input  logic [9:0]        above_left_y,
  input  logic [9:0]        above_left_cb,
  input  logic [9:0]        above_left_cr,
  output logic              wb_req,
  output logic [6:0]        wb_col,
  output logic [319:0]      wb_data,
  input  logic              wb_ready,
  output logic              cs_rd_req,
  output logic              cs_wr_req,
  output logic [6:0]        cs_col,
  output logic [63:0]       cs_wr_data,
  input  logic [63:0]       cs_rd_data,
  input  logic              cs_rd_done
);

  localparam int MB_CYCLE_LIMIT = 1000 + (75 * (16 - NUM_LANES)) / 2;
  localparam int PCM_LIMIT = 5248 - 128;

  // Request destinations
  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_MD = 2'd1;
  localparam logic [1:0] DEST_R4 = 2'd2;
  localparam logic [1:0] DEST_R8 = 2'd3;

  // Reconstruction tag classes and steps
  localparam logic [1:0] TAG_I4 = 2'd0;
  localparam logic [1:0] TAG_I16 = 2'd1;
  localparam logic [1:0] TAG_CHROMA = 2'd2;
  localparam logic [1:0] STEP_FWD = 2'd0;
  localparam logic [1:0] STEP_BOUND = 2'd1;
  localparam logic [1:0] STEP_WRITE = 2'd2;

  typedef struct packed {
    logic       setup;
    logic       best4;
    logic       best8;
    logic [1:0] kind;
    logic       comp;
    logic [3:0] mode;
    logic [3:0] sub_idx;
    logic [7:0] tag;
    logic [1:0] dest;
    logic       fwd_only;
    logic       ac_only;
    logic [1:0] qp_sel;
    logic [3:0] dc_pos;
    logic [1:0] quarter;
    logic [4:0] src_sel;
  } pred_req_t;

  // Macroblock states
  typedef enum logic [3:0] {
    L_IDLE,
    L_FETCH,
    L_PASSES,
    L_DECIDE,
    L_SUM,
    L_CHECK,
    L_F8,
    L_F16,
    L_PCM,
    L_PCM_TAIL,
    L_FINISH
  } mb_state_t;

  // Intra_4x4 candidate, and the Intra_16x16 write pass
  typedef enum logic [3:0] {
    A_IDLE,
    A_ISSUE,
    A_DRAIN,
    A_RECON,
    A_DONE,
    A_F16_DC,
    A_F16_DCX,
    A_F16_WRITE,
    A_F16_TAIL,
    A_F16_DONE
  } pass4_state_t;

  // Intra_8x8 candidate, and its rerun
  typedef enum logic [3:0] {
    B_IDLE,
    B_SETUP,
    B_SETWAIT,
    B_ISSUE,
    B_DRAIN,
    B_LOOP,
    B_RECON,
    B_DONE,
    B_F8_SETUP,
    B_F8_SETWAIT,
    B_F8_RUN,
    B_F8_TAIL,
    B_F8_DRAIN,
    B_F8_DONE
  } pass8_state_t;

  typedef enum logic [2:0] {
    F_IDLE,
    F_SETUP,
    F_SETWAIT,
    F_ISSUE,
    F_DONE
  } fill_state_t;

  typedef enum logic [2:0] {
    C_IDLE,
    C_FWD,
    C_DCX,
    C_AC,
    C_DRAIN,
    C_DONE
  } chroma_state_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_DC,
    P_DCX,
    P_BOUND,
    P_DRAIN,
    P_DONE
  } pre16_state_t;

  mb_state_t     lstate;
  pass4_state_t  astate;
  pass8_state_t  bstate;
  fill_state_t   fstate;
  chroma_state_t cstate;
  pre16_state_t  pstate;

  // Macroblock and picture
  mb_info_t   info;
  logic       ls_sel;
  logic [9:0] lambda;
  logic [6:0] width_mbs;
  logic       field_pic;
  logic [3:0] qp_y_div6;
  logic [2:0] qp_y_mod6;
  logic [3:0] qp_cb_div6;
  logic [2:0] qp_cb_mod6;
  logic [3:0] qp_cr_div6;
  logic [2:0] qp_cr_mod6;
  logic [3:0] qp_cbdc_div6;
  logic [2:0] qp_cbdc_mod6;
  logic [3:0] qp_crdc_div6;
  logic [2:0] qp_crdc_mod6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info <= '0;
      ls_sel <= 1'b0;
      lambda <= '0;
      width_mbs <= '0;
      field_pic <= 1'b0;
      qp_y_div6 <= '0;
      qp_y_mod6 <= '0;
      qp_cb_div6 <= '0;
      qp_cb_mod6 <= '0;
      qp_cr_div6 <= '0;
      qp_cr_mod6 <= '0;
      qp_cbdc_div6 <= '0;
      qp_cbdc_mod6 <= '0;
      qp_crdc_div6 <= '0;
      qp_crdc_mod6 <= '0;
    end else if (e_start) begin
      info <= e_info;
      ls_sel <= e_ls_sel;
      lambda <= cfg.lambda;
      width_mbs <= cfg.width_mbs;
      field_pic <= cfg.field_pic;
      qp_y_div6 <= cfg.qp_y_div6;
      qp_y_mod6 <= cfg.qp_y_mod6;
      qp_cb_div6 <= cfg.qp_cb_div6;
      qp_cb_mod6 <= cfg.qp_cb_mod6;
      qp_cr_div6 <= cfg.qp_cr_div6;
      qp_cr_mod6 <= cfg.qp_cr_mod6;
      qp_cbdc_div6 <= cfg.qp_cbdc_div6;
      qp_cbdc_mod6 <= cfg.qp_cbdc_mod6;
      qp_crdc_div6 <= cfg.qp_crdc_div6;
      qp_crdc_mod6 <= cfg.qp_crdc_mod6;
    end
  end

  assign ls_wr_sel = ls_sel;

  // Neighbor availability
  // A neighbor in an earlier slice is not available, but its row store and column store words
  // are still fetched whenever it lies in the picture. The above-left samples of the next
  // macroblock come from this fetch, and the fetch count stays fixed for each position.
  logic mb_left_avail;
  logic mb_above_avail;
  logic mb_above_right_avail;
  logic mb_above_left_avail;
  logic above_in_picture;
  logic above_right_in_picture;

  assign mb_left_avail = info.avail_left;
  assign mb_above_avail = info.avail_above;
  assign mb_above_right_avail = info.avail_above_right;
  assign mb_above_left_avail = info.avail_above_left;
  assign above_in_picture = (info.mb_y != 8'd0);
  assign above_right_in_picture = above_in_picture & (info.mb_x != width_mbs - 7'd1);

  // Block index helpers
  function automatic logic [3:0] raster_of(input logic [3:0] blk_idx);
    return {blk_idx[3], blk_idx[1], blk_idx[2], blk_idx[0]};
  endfunction

  function automatic logic [8:0] modes_allowed(input logic left, input logic top, input logic topleft);
    logic all3;
    all3 = left & top & topleft;
    return {left, top, all3, all3, all3, top, 1'b1, left, top};
  endfunction

  function automatic logic [3:0] lowest_mode(input logic [8:0] mask);
    logic [3:0] mode;
    mode = 4'd0;
    for (int m = 8; m >= 0; m--) begin
      if (mask[m]) begin
        mode = 4'(m);
      end
    end
    return mode;
  endfunction

  function automatic logic one_mode_left(input logic [8:0] mask);
    return (mask & (mask - 9'd1)) == 9'd0;
  endfunction

  function automatic logic [3:0] mode_code_of(input logic [3:0] mode, input logic [3:0] pred);
    if (mode == pred) begin
      return 4'b1000;
    end else if (mode < pred) begin
      return {1'b0, mode[2:0]};
    end else begin
      return {1'b0, 3'(mode - 4'd1)};
    end
  endfunction

  // Source readiness: word pairs holding the last row of a 4x4 block
  function automatic logic [6:0] pairs_needed(input logic chroma, input logic [1:0] block_row);
    if (chroma) begin
      return 7'd86;
    end
    case (block_row)
      2'd0: return 7'd11;
      2'd1: return 7'd22;
      2'd2: return 7'd32;
      default: return 7'd43;
    endcase
  endfunction

  // Submodule wires
  pred_req_t         req_q;
  logic              req_valid;
  logic              issue;
  logic [3:0]        issue_mode;
  logic [1:0]        stage_entries;
  logic [6:0]        loaded_pairs;
  logic              copy_en;
  logic [7:0]        copy_addr;
  logic              blk_read;
  logic [4:0]        blk_sel;
  logic [15:0][9:0]  blk_data;
  logic [15:0][9:0]  src_bottom_y;
  logic [15:0][9:0]  src_right_y;
  logic [7:0][9:0]   src_bottom_cb;
  logic [7:0][9:0]   src_bottom_cr;
  logic [15:0][9:0]  src_right_cb;
  logic [15:0][9:0]  src_right_cr;

  enc_seq_src u_src (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_start   (e_start),
    .sb_sel       (e_sb_sel),
    .loaded_pairs (loaded_pairs),
    .copy_en      (copy_en),
    .copy_addr    (copy_addr),
    .sb_rd_en     (sb_rd_en),
    .sb_rd_sel    (sb_rd_sel),
    .sb_rd_addr0  (sb_rd_addr0),
    .sb_rd_addr1  (sb_rd_addr1),
    .sb_rd_data0  (sb_rd_data0),
    .sb_rd_data1  (sb_rd_data1),
    .blk_read     (blk_read),
    .blk_sel      (blk_sel),
    .blk_data     (blk_data),
    .bottom_y     (src_bottom_y),
    .right_y      (src_right_y),
    .bottom_cb    (src_bottom_cb),
    .bottom_cr    (src_bottom_cr),
    .right_cb     (src_right_cb),
    .right_cr     (src_right_cr)
  );

  // Macroblock registers
  logic [3:0]  left_modes [4];
  logic [3:0]  above_modes [4];
  logic [29:0] above_luma_cb_tc;
  logic [9:0]  above_cr_tc;
  logic [1:0]  fetch_step;
  logic [1:0]  fetches_left;
  logic        cs_pending;
  logic        neighbors_ready;
  logic        passes_start;
  mb_kind_t    kind;
  logic        pcm;
  logic [17:0] bound_sum;
  logic [8:0]  pcm_addr;
  logic [4:0]  dc_loaded;
  logic [3:0]  loop_age;

  // Intra_4x4 pass registers
  logic [3:0]  blk4;
  logic [3:0]  raster4;
  logic [8:0]  modes4_left;
  logic [3:0]  pred_mode4;
  logic [3:0]  mode4 [16];
  logic [3:0]  code4 [16];
  logic [4:0]  count;

  // Intra_8x8 pass registers
  logic [1:0]  blk8;
  // blk8 one-hot, kept for the setup ref select alone, whose hundreds of loads would otherwise
  // slow blk8 on its way to the mode logic of the pass
  logic [3:0]  blk8_select;
  logic [8:0]  modes8_left;
  logic [1:0]  quarter8;
  logic [3:0]  pred_mode8;
  logic [3:0]  mode8 [4];
  logic [3:0]  code8 [4];
  logic        f8_edges_ready;

  assign raster4 = raster_of(blk4);

  // Prediction mode and allowed modes of the next block of each pass
  logic [3:0] next_blk4;
  logic [3:0] next_raster4;
  logic [3:0] pred4_next;
  logic [8:0] allowed4_next;
  logic [1:0] next_blk8;
  logic [3:0] pred8_next;
  logic [8:0] allowed8_next;

  assign next_blk4 = (astate == A_IDLE) ? 4'd0 : blk4 + 4'd1;
  assign next_raster4 = raster_of(next_blk4);
  assign next_blk8 = (bstate == B_IDLE) ? 2'd0 : blk8 + 2'd1;

  always_comb begin
    logic [1:0] x;
    logic [1:0] y;
    logic       a_avail;
    logic       b_avail;
    logic [3:0] a_mode;
    logic [3:0] b_mode;
    logic       topleft;

    x = next_raster4[1:0];
    y = next_raster4[3:2];
    a_avail = (x != 2'd0) | mb_left_avail;
    b_avail = (y != 2'd0) | mb_above_avail;
    a_mode = (x != 2'd0) ? mode4[next_raster4 - 4'd1] : left_modes[y];
    b_mode = (y != 2'd0) ? mode4[next_raster4 - 4'd4] : above_modes[x];
    if (!a_avail || !b_avail) begin
      pred4_next = 4'd2;
    end else begin
      pred4_next = (a_mode < b_mode) ? a_mode : b_mode;
    end
    if (x != 2'd0 && y != 2'd0) begin
      topleft = 1'b1;
    end else if (x != 2'd0) begin
      topleft = mb_above_avail;
    end else if (y != 2'd0) begin
      topleft = mb_left_avail;
    end else begin
      topleft = mb_above_left_avail;
    end
    allowed4_next = modes_allowed(a_avail, b_avail, topleft);
  end

  always_comb begin
    logic       a_avail;
    logic       b_avail;
    logic [3:0] a_mode;
    logic [3:0] b_mode;
    logic       topleft;

    a_avail = next_blk8[0] | mb_left_avail;
    b_avail = next_blk8[1] | mb_above_avail;
    a_mode = next_blk8[0] ? mode8[{next_blk8[1], 1'b0}] : left_modes[{next_blk8[1], 1'b0}];
    b_mode = next_blk8[1] ? mode8[{1'b0, next_blk8[0]}] : above_modes[{next_blk8[0], 1'b0}];
    if (!a_avail || !b_avail) begin
      pred8_next = 4'd2;
    end else begin
      pred8_next = (a_mode < b_mode) ? a_mode : b_mode;
    end
    case (next_blk8)
      2'd0: topleft = mb_above_left_avail;
      2'd1: topleft = mb_above_avail;
      2'd2: topleft = mb_left_avail;
      default: topleft = 1'b1;
    endcase
    allowed8_next = modes_allowed(a_avail, b_avail, topleft);
  end

  // Datapath unit outputs
  logic              setup_done;
  logic [15:0][9:0]  pred;
  logic              pred_valid;
  logic [7:0]        pred_tag;
  logic              md_ready;
  logic              md_valid_out;
  logic [17:0]       md_satd;
  logic [7:0]        md_tag_out;
  logic              r4_fwd_valid;
  logic signed [15:0] r4_fwd_dc;
  logic [7:0]        r4_fwd_tag;
  logic              r4_lvl_valid;
  logic [15:0][LEVEL_BITS-1:0] r4_levels;
  logic [7:0]        r4_lvl_tag;
  logic              r4_rec_valid;
  logic [15:0][9:0]  r4_recon;
  logic [7:0]        r4_rec_tag;
  logic              r8_lvl_valid;
  logic [1:0]        r8_lvl_group;
  logic [15:0][LEVEL_BITS-1:0] r8_levels;
  logic [7:0]        r8_lvl_tag;
  logic              r8_next_valid;
  logic [7:0]        r8_next_tag;
  logic              r8_group_valid;
  logic              r8_rec_valid;
  logic              r8_ready;
  logic              r8_lvl_ready;
  logic [1:0]        r8_rec_group;
  logic [15:0][9:0]  r8_recon;
  logic [7:0]        r8_rec_tag;
  logic              dcx_busy;
  logic              dcx_done;
  logic [15:0][LEVEL_BITS-1:0] dcx_levels;
  logic [15:0][18:0] dcx_dc_out;

  // Cost and decision
  logic       block_start4;
  logic [3:0] best4_mode;
  logic       best4_ready;
  logic       take4;
  logic       block_start8;
  logic [3:0] best8_mode;
  logic       best8_ready;
  logic       take8;
  logic       i16_decided;
  logic       chroma_decided;
  logic [1:0] i16_mode;
  logic [1:0] chroma_mode;
  mb_kind_t   luma_kind;
  logic       mb_start;

  assign mb_start = e_start;

  enc_seq_cost u_cost (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mb_start            (mb_start),
    .lambda              (lambda),
    .mb_left_avail       (mb_left_avail),
    .mb_above_avail      (mb_above_avail),
    .mb_above_left_avail (mb_above_left_avail),
    .satd_valid          (md_valid_out),
    .satd                (md_satd),
    .satd_tag            (md_tag_out),
    .block_start4        (block_start4),
    .pred_mode4          (pred_mode4),
    .best4_mode          (best4_mode),
    .best4_ready         (best4_ready),
    .take4               (take4),
    .block_start8        (block_start8),
    .pred_mode8          (pred_mode8),
    .best8_mode          (best8_mode),
    .best8_ready         (best8_ready),
    .take8               (take8),
    .i16_decided         (i16_decided),
    .chroma_decided      (chroma_decided),
    .i16_mode            (i16_mode),
    .chroma_mode         (chroma_mode),
    .luma_kind           (luma_kind)
  );

  // Output routing of the reconstruction units
  logic r4_lvl_i4;
  logic r4_lvl_i16_bound;
  logic r4_lvl_i16_write;
  logic r4_lvl_chroma;
  logic r4_rec_i4;
  logic r4_rec_i16;
  logic r4_rec_chroma;
  logic r4_fwd_dc_valid;
  logic r8_final_lvl;

  assign r4_lvl_i4 = r4_lvl_valid & (r4_lvl_tag[7:6] == TAG_I4);
  assign r4_lvl_i16_bound = r4_lvl_valid & (r4_lvl_tag[7:6] == TAG_I16) & (r4_lvl_tag[5:4] == STEP_BOUND);
  assign r4_lvl_i16_write = r4_lvl_valid & (r4_lvl_tag[7:6] == TAG_I16) & (r4_lvl_tag[5:4] == STEP_WRITE);
  assign r4_lvl_chroma = r4_lvl_valid & (r4_lvl_tag[7:6] == TAG_CHROMA) & (r4_lvl_tag[5:4] == STEP_WRITE);
  assign r4_rec_i4 = r4_rec_valid & (r4_rec_tag[7:6] == TAG_I4);
  assign r4_rec_i16 = r4_rec_valid & (r4_rec_tag[7:6] == TAG_I16) & (r4_rec_tag[5:4] == STEP_WRITE);
  assign r4_rec_chroma = r4_rec_valid & (r4_rec_tag[7:6] == TAG_CHROMA) & (r4_rec_tag[5:4] == STEP_WRITE);
  assign r4_fwd_dc_valid = r4_fwd_valid & (r4_fwd_tag[7:6] != TAG_I4) & (r4_fwd_tag[5:4] == STEP_FWD);
  assign r8_final_lvl = r8_lvl_valid & r8_lvl_tag[7];

  // The candidate groups select the input of the bound over hundreds of level bits, so their
  // valid is registered from the look-ahead of recon8x8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r8_group_valid <= 1'b0;
    end else begin
      r8_group_valid <= r8_next_valid & ~r8_next_tag[7];
    end
  end

  // Levels, bounds and counts
  logic                        stage_load;
  logic [1:0]                  stage_kind;
  logic [3:0]                  stage_block;
  logic [7:0]                  stage_addr;
  logic                        stage_dc_en;
  logic [LEVEL_BITS-1:0]       stage_dc_level;
  logic [15:0][LEVEL_BITS-1:0] stage_levels;
  logic                        stage_idle;
  logic                        copy_valid;
  logic [7:0]                  copy_wr_addr;
  logic                        dc_list_load;
  logic                        dc_list_chroma;
  logic [17:0]                 bound4;
  logic [17:0]                 bound8;
  logic [17:0]                 bound16;
  logic [17:0]                 bound_chroma;
  logic                        bound_idle;
  logic [3:0]                  cbp4;
  logic [3:0]                  cbp8;
  logic                        ac16_nonzero;
  logic                        chroma_ac_nonzero;
  logic                        chroma_dc_nonzero;
  logic [3:0][4:0]             count4;
  logic [3:0][4:0]             count8;
  logic [3:0][4:0]             count16;
  logic [3:0][4:0]             count_chroma;

  always_comb begin
    stage_load = 1'b0;
    stage_kind = 2'd0;
    stage_block = r4_lvl_tag[3:0];
    stage_addr = {1'b0, raster_of(r4_lvl_tag[3:0]), 3'd0};
    stage_dc_en = 1'b0;
    stage_dc_level = dcx_levels[r4_lvl_tag[3:0]];
    stage_levels = r4_levels;
    if (r4_lvl_i4) begin
      stage_load = 1'b1;
    end else if (r4_lvl_i16_bound) begin
      stage_load = 1'b1;
      stage_kind = 2'd1;
    end else if (r4_lvl_i16_write) begin
      stage_load = 1'b1;
      stage_kind = 2'd3;
      stage_dc_en = 1'b1;
    end else if (r4_lvl_chroma) begin
      stage_load = 1'b1;
      stage_kind = 2'd2;
      stage_addr = {1'b1, r4_lvl_tag[3], r4_lvl_tag[2:0], 3'd0};
      stage_dc_en = 1'b1;
      stage_dc_level = dcx_levels[{1'b0, r4_lvl_tag[2:0]}];
    end else if (r8_final_lvl) begin
      stage_load = 1'b1;
      stage_kind = 2'd3;
      stage_block = {2'b00, r8_lvl_tag[1:0]};
      stage_addr = {1'b0, r8_lvl_tag[1:0], r8_lvl_group, 3'd0};
      stage_levels = r8_levels;
    end
  end

  enc_seq_lvl u_lvl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mb_start          (mb_start),
    .field_pic         (field_pic),
    .stage_load        (stage_load),
    .stage_kind        (stage_kind),
    .stage_block       (stage_block),
    .stage_addr        (stage_addr),
    .stage_dc_en       (stage_dc_en),
    .stage_dc_level    (stage_dc_level),
    .stage_levels      (stage_levels),
    .stage_idle        (stage_idle),
    .stage_entries     (stage_entries),
    .copy_valid        (copy_valid),
    .copy_addr         (copy_wr_addr),
    .copy_data         (sb_rd_data0),
    .ls_wr_en          (ls_wr_en),
    .ls_wr_addr        (ls_wr_addr),
    .ls_wr_data        (ls_wr_data),
    .group_valid       (r8_group_valid),
    .group_part        (r8_lvl_group),
    .group_block       (r8_lvl_tag[1:0]),
    .group_levels      (r8_levels),
    .dc_list_load      (dc_list_load),
    .dc_list_chroma    (dc_list_chroma),
    .dc_list_levels    (dcx_levels),
    .bound4            (bound4),
    .bound8            (bound8),
    .bound16           (bound16),
    .bound_chroma      (bound_chroma),
    .bound_idle        (bound_idle),
    .cbp4              (cbp4),
    .cbp8              (cbp8),
    .ac16_nonzero      (ac16_nonzero),
    .chroma_ac_nonzero (chroma_ac_nonzero),
    .chroma_dc_nonzero (chroma_dc_nonzero),
    .count4            (count4),
    .count8            (count8),
    .count16           (count16),
    .count_chroma      (count_chroma)
  );

  // Predictor requests, in this order: the Intra_8x8 quarters that must follow
  // quarter 0 without a gap, the other loop and setup requests of both passes,
  // the chroma and Intra_16x16 blocks that produce levels, the Intra_4x4
  // candidates, the other chroma and Intra_16x16 blocks, the Intra_16x16 and
  // chroma evaluations, and last the Intra_8x8 candidates, whose pass is the
  // shortest. At fewer than 16 lanes mode_decide takes a block over several
  // cycles, and no request may change the prediction it holds until then.
  pred_req_t req4;
  pred_req_t req8;
  pred_req_t chroma_req;
  pred_req_t pre16_req;
  pred_req_t fill_req;
  pred_req_t grant_req;
  logic      want4;
  logic      want8;
  logic      chroma_want;
  logic      pre16_want;
  logic      fill_want;
  logic      grant4;
  logic      grant8;
  logic      chroma_grant;
  logic      pre16_grant;
  logic      fill_grant;
  logic      any_grant;
  logic      locked8;
  logic      md_active;
  logic      md_hold;
  logic      setup_pending;
  logic      setup_by_pass8;
  logic      setup_done8;
  logic      setup_done_fill;

  // Last candidate results of a block, seen as they reach the compare
  logic last4_now;
  logic last8_now;

  assign last4_now = md_valid_out & ~md_tag_out[7] & md_tag_out[6] & md_tag_out[5] & md_tag_out[4];
  assign last8_now = md_valid_out & ~md_tag_out[7] & md_tag_out[6] & ~(md_tag_out[5] & md_tag_out[4]);

  assign md_hold = (NUM_LANES < 16) & req_valid & ~req_q.setup & (req_q.dest == DEST_MD);
  assign locked8 = (bstate == B_LOOP) || (bstate == B_F8_RUN && quarter8 != 2'd0);

  always_comb begin
    grant4 = 1'b0;
    grant8 = 1'b0;
    chroma_grant = 1'b0;
    pre16_grant = 1'b0;
    fill_grant = 1'b0;
    if (!md_hold) begin
      if (want8 && locked8) begin
        grant8 = 1'b1;
      end else if (want4 && req4.dest != DEST_MD) begin
        grant4 = 1'b1;
      end else if (want8 && req8.dest != DEST_MD) begin
        grant8 = 1'b1;
      end else if (chroma_want && cstate == C_AC) begin
        chroma_grant = 1'b1;
      end else if (pre16_want && pstate == P_BOUND) begin
        pre16_grant = 1'b1;
      end else if (want4) begin
        grant4 = 1'b1;
      end else if (chroma_want) begin
        chroma_grant = 1'b1;
      end else if (pre16_want) begin
        pre16_grant = 1'b1;
      end else if (fill_want) begin
        fill_grant = 1'b1;
      end else if (want8) begin
        grant8 = 1'b1;
      end
    end
    any_grant = grant4 | grant8 | chroma_grant | pre16_grant | fill_grant;
    if (grant4) begin
      grant_req = req4;
    end else if (grant8) begin
      grant_req = req8;
    end else if (chroma_grant) begin
      grant_req = chroma_req;
    end else if (pre16_grant) begin
      grant_req = pre16_req;
    end else begin
      grant_req = fill_req;
    end
  end

  // The granted request is registered, so the predictor starts from flops. The
  // loop requests take their mode straight from the compare registers, which is
  // why they can be granted in the cycle of the last compare. The output and line
  // selects of the predictor are decoded here, because kind and mode would
  // otherwise be decoded at hundreds of its muxes. The predictor also takes every
  // candidate request with the grant and registers its Intra_16x16 and chroma
  // selects at this edge, which keeps the block decode out of the request cycle
  // without putting it behind the grant.
  logic [3:0] req_pred_sel;
  logic       req_nxn_8x8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= any_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      req_q <= grant_req;
      req_nxn_8x8 <= (grant_req.kind == 2'd1);
      if (grant_req.kind[1] && grant_req.mode[1:0] == 2'd3) begin
        req_pred_sel <= 4'b1000;
      end else if (grant_req.kind == 2'd2) begin
        req_pred_sel <= 4'b0010;
      end else if (grant_req.kind == 2'd3) begin
        req_pred_sel <= 4'b0100;
      end else begin
        req_pred_sel <= 4'b0001;
      end
    end
  end

  assign issue = req_valid & ~req_q.setup;

  always_comb begin
    if (req_q.best4) begin
      issue_mode = best4_mode;
    end else if (req_q.best8) begin
      issue_mode = best8_mode;
    end else begin
      issue_mode = req_q.mode;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_active <= 1'b0;
    end else begin
      md_active <= (issue && req_q.dest == DEST_MD) || (md_active && !md_ready);
    end
  end

  // One setup at a time, so that setup_done belongs to the pass that asked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      setup_by_pass8 <= 1'b0;
    end else if (any_grant && grant_req.setup) begin
      setup_pending <= 1'b1;
      setup_by_pass8 <= grant8;
    end else if (setup_done) begin
      setup_pending <= 1'b0;
    end
  end

  assign setup_done8 = setup_done & setup_by_pass8;
  assign setup_done_fill = setup_done & ~setup_by_pass8;

  // Level entries in flight: the staging register and its queue take two. During
  // the Intra_4x4 pass one is kept free for the loop's own levels, except while
  // the loop runs, because its next levels are then at least 13 cycles away.
  logic [3:0] lvl_outstanding;
  logic       level_room;
  logic       in_4x4_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvl_outstanding <= 4'd0;
    end else begin
      lvl_outstanding <= lvl_outstanding
                       + 4'(any_grant && !grant_req.setup && grant_req.dest == DEST_R4 && !grant_req.fwd_only)
                       - 4'(r4_lvl_valid);
    end
  end

  assign in_4x4_pass = (astate == A_ISSUE) || (astate == A_DRAIN);
  assign level_room = in_4x4_pass ? (4'(stage_entries) + lvl_outstanding == 4'd0)
                                  : (4'(stage_entries) + lvl_outstanding <= 4'd1);

  assign blk_read = issue;
  assign blk_sel = req_q.src_sel;

  // Neighbor references
  logic [3:0][9:0]  block_left;
  logic [7:0][9:0]  block_top;
  logic [9:0]       block_topleft;
  logic             block_avail_left;
  logic             block_avail_top;
  logic             block_avail_topright;
  logic [15:0][9:0] setup_left;
  logic [15:0][9:0] setup_top;
  logic [9:0]       setup_topleft;
  logic             setup_avail_left;
  logic             setup_avail_top;
  logic             setup_avail_topright;
  logic             setup_avail_topleft;
  logic             setup8_waiting;
  logic             setup_load;
  logic [2:0]       setup_sel;
  logic             left_load;

  enc_seq_refs u_refs (
    .clk                  (clk),
    .scan_en              (scan_en),
    .above_y              (above_y),
    .above_c              (above_c),
    .above_left_y         (above_left_y),
    .above_left_cb        (above_left_cb),
    .above_left_cr        (above_left_cr),
    .mb_left_avail        (mb_left_avail),
    .mb_above_avail       (mb_above_avail),
    .mb_above_right_avail (mb_above_right_avail),
    .mb_above_left_avail  (mb_above_left_avail),
    .ref4_load            (grant4),
    .ref_raster4          (raster4),
    .block_left           (block_left),
    .block_top            (block_top),
    .block_topleft        (block_topleft),
    .block_avail_left     (block_avail_left),
    .block_avail_top      (block_avail_top),
    .block_avail_topright (block_avail_topright),
    .setup_load           (setup_load),
    .setup_sel            (setup_sel),
    .ref_blk8             (blk8_select),
    .setup_left           (setup_left),
    .setup_top            (setup_top),
    .setup_topleft        (setup_topleft),
    .setup_avail_left     (setup_avail_left),
    .setup_avail_top      (setup_avail_top),
    .setup_avail_topright (setup_avail_topright),
    .setup_avail_topleft  (setup_avail_topleft),
    .rec4_valid           (r4_rec_i4 | r4_rec_i16),
    .rec4_raster          (r4_rec_tag[3:0]),
    .rec4_data            (r4_recon),
    .rec8_valid           (r8_rec_valid),
    .rec8_blk             (r8_rec_tag[1:0]),
    .rec8_group           (r8_rec_group),
    .rec8_data            (r8_recon),
    .recc_valid           (r4_rec_chroma),
    .recc_comp            (r4_rec_tag[3]),
    .recc_blk             (r4_rec_tag[2:0]),
    .recc_data            (r4_recon),
    .final_kind           (kind),
    .src_bottom_y         (src_bottom_y),
    .src_right_y          (src_right_y),
    .src_bottom_cb        (src_bottom_cb),
    .src_bottom_cr        (src_bottom_cr),
    .src_right_cb         (src_right_cb),
    .src_right_cr         (src_right_cr),
    .left_load            (left_load),
    .wb_data              (wb_data)
  );

  // Predictor
  intra_pred u_pred (
    .clk                  (clk),
    .rst_n                (rst_n),
    .kind                 (req_q.kind),
    .comp                 (req_q.comp),
    .mode                 (issue_mode),
    .sub_idx              (req_q.sub_idx),
    .pred_sel             (req_pred_sel),
    .nxn_8x8              (req_nxn_8x8),
    .quarter              (req_q.quarter),
    .next_grant           ({grant4, grant8, chroma_grant, pre16_grant, fill_grant}),
    .next_kind            ({req4.kind, req8.kind, chroma_req.kind, pre16_req.kind, fill_req.kind}),
    .next_comp            ({req4.comp, req8.comp, chroma_req.comp, pre16_req.comp, fill_req.comp}),
    .next_mode            ({req4.mode[1:0], req8.mode[1:0], chroma_req.mode[1:0], pre16_req.mode[1:0], fill_req.mode[1:0]}),
    .next_sub_idx         ({req4.sub_idx, req8.sub_idx, chroma_req.sub_idx, pre16_req.sub_idx, fill_req.sub_idx}),
    .block_left           (block_left),
    .block_top            (block_top),
    .block_topleft        (block_topleft),
    .block_avail_left     (block_avail_left),
    .block_avail_top      (block_avail_top),
    .block_avail_topright (block_avail_topright),
    .setup_left           (setup_left),
    .setup_top            (setup_top),
    .setup_topleft        (setup_topleft),
    .setup_avail_left     (setup_avail_left),
    .setup_avail_top      (setup_avail_top),
    .setup_avail_topright (setup_avail_topright),
    .setup_avail_topleft  (setup_avail_topleft),
    .setup                (req_valid & req_q.setup),
    .setup_done           (setup_done),
    .pred_valid_in        (issue),
    .pred_tag_in          (req_q.tag),
    .pred                 (pred),
    .pred_valid           (pred_valid),
    .pred_tag             (pred_tag)
  );

  // Issue stage, aligned with the prediction
  logic [1:0]        iss_dest;
  logic              iss_fwd_only;
  logic              iss_ac_only;
  logic [3:0]        iss_qp_div6;
  logic [2:0]        iss_qp_mod6;
  logic signed [18:0] iss_dc_in;
  logic [1:0]        iss_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_dest <= DEST_NONE;
    end else begin
      iss_dest <= issue ? req_q.dest : DEST_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      iss_fwd_only <= req_q.fwd_only;
      iss_ac_only <= req_q.ac_only;
      iss_quarter <= req_q.quarter;
      iss_dc_in <= dcx_dc_out[req_q.dc_pos];
      case (req_q.qp_sel)
        2'd1: begin
          iss_qp_div6 <= qp_cb_div6;
          iss_qp_mod6 <= qp_cb_mod6;
        end
        2'd2: begin
          iss_qp_div6 <= qp_cr_div6;
          iss_qp_mod6 <= qp_cr_mod6;
        end
        default: begin
          iss_qp_div6 <= qp_y_div6;
          iss_qp_mod6 <= qp_y_mod6;
        end
      endcase
    end
  end

  mode_decide #(
    .LANES (NUM_LANES)
  ) u_md (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (md_active),
    .ready     (md_ready),
    .pred      (pred),
    .src       (blk_data),
    .tag_in    (pred_tag),
    .valid_out (md_valid_out),
    .satd      (md_satd),
    .tag_out   (md_tag_out)
  );

  // Shared quantizer and scaling lanes
  logic                        q_loop_next;
  logic [3:0]                  q_loop_div6;
  logic [2:0]                  q_loop_mod6;
  logic [15:0][16:0]           q_loop_coef;
  logic                        q_block8_req;
  logic                        q_block8_odd;
  logic [15:0][16:0]           q_block8_coef;
  logic                        q_block8_grant;
  logic                        q_block8_scale_req;
  logic                        q_block8_scale_odd;
  logic [15:0][LEVEL_BITS-1:0] q_block8_scale_levels;
  logic                        q_block8_scale_grant;
  logic [3:0]                  q_block8_div6;
  logic [2:0]                  q_block8_mod6;
  logic                        q_dc_req;
  logic [15:0][19:0]           q_dc_coef;
  logic                        q_dc_grant;
  logic                        q_dc_scale_req;
  logic [15:0][19:0]           q_dc_scale_in;
  logic                        q_dc_scale_grant;
  logic [3:0]                  q_dc_div6;
  logic [2:0]                  q_dc_mod6;
  logic [15:0][LEVEL_BITS-1:0] q_levels;
  logic                        q_levels_loop;
  logic                        q_levels_block8;
  logic                        q_levels_dc;
  logic [15:0][18:0]           q_scaled;
  logic                        q_scaled_loop;
  logic                        q_scaled_block8;
  logic                        q_scaled_dc;

  quant u_quant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .loop_next           (q_loop_next),
    .loop_div6           (q_loop_div6),
    .loop_mod6           (q_loop_mod6),
    .loop_coef           (q_loop_coef),
    .block8_req          (q_block8_req),
    .block8_odd          (q_block8_odd),
    .block8_coef         (q_block8_coef),
    .block8_grant        (q_block8_grant),
    .block8_scale_req    (q_block8_scale_req),
    .block8_scale_odd    (q_block8_scale_odd),
    .block8_scale_levels (q_block8_scale_levels),
    .block8_scale_grant  (q_block8_scale_grant),
    .block8_div6         (q_block8_div6),
    .block8_mod6         (q_block8_mod6),
    .dc_req              (q_dc_req),
    .dc_coef             (q_dc_coef),
    .dc_grant            (q_dc_grant),
    .dc_scale_req        (q_dc_scale_req),
    .dc_scale_in         (q_dc_scale_in),
    .dc_scale_grant      (q_dc_scale_grant),
    .dc_div6             (q_dc_div6),
    .dc_mod6             (q_dc_mod6),
    .levels              (q_levels),
    .levels_loop         (q_levels_loop),
    .levels_block8       (q_levels_block8),
    .levels_dc           (q_levels_dc),
    .scaled              (q_scaled),
    .scaled_loop         (q_scaled_loop),
    .scaled_block8       (q_scaled_block8),
    .scaled_dc           (q_scaled_dc)
  );

  recon4x4 u_r4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (pred_valid & (iss_dest == DEST_R4)),
    .fwd_only  (iss_fwd_only),
    .ac_only   (iss_ac_only),
    .pred      (pred),
    .src       (blk_data),
    .qp_div6   (iss_qp_div6),
    .qp_mod6   (iss_qp_mod6),
    .dc_in     (iss_dc_in),
    .tag       (pred_tag),
    .fwd_valid (r4_fwd_valid),
    .fwd_dc    (r4_fwd_dc),
    .fwd_tag   (r4_fwd_tag),
    .quant_next   (q_loop_next),
    .quant_div6   (q_loop_div6),
    .quant_mod6   (q_loop_mod6),
    .quant_coef   (q_loop_coef),
    .quant_levels (q_levels),
    .quant_scaled (q_scaled),
    .lvl_valid (r4_lvl_valid),
    .levels    (r4_levels),
    .lvl_tag   (r4_lvl_tag),
    .rec_valid (r4_rec_valid),
    .recon     (r4_recon),
    .rec_tag   (r4_rec_tag)
  );

  recon8x8 u_r8 (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid          (pred_valid & (iss_dest == DEST_R8)),
    .quarter        (iss_quarter),
    .pred           (pred),
    .src            (blk_data),
    .qp_div6        (qp_y_div6),
    .qp_mod6        (qp_y_mod6),
    .tag            (pred_tag),
    .ready          (r8_ready),
    .lvl_ready      (r8_lvl_ready),
    .lvl_valid      (r8_lvl_valid),
    .lvl_group      (r8_lvl_group),
    .levels         (r8_levels),
    .lvl_tag        (r8_lvl_tag),
    .lvl_valid_next (r8_next_valid),
    .lvl_tag_next   (r8_next_tag),
    .rec_valid      (r8_rec_valid),
    .rec_group      (r8_rec_group),
    .recon          (r8_recon),
    .rec_tag        (r8_rec_tag),
    .block8_req          (q_block8_req),
    .block8_odd          (q_block8_odd),
    .block8_coef         (q_block8_coef),
    .block8_grant        (q_block8_grant),
    .block8_scale_req    (q_block8_scale_req),
    .block8_scale_odd    (q_block8_scale_odd),
    .block8_scale_levels (q_block8_scale_levels),
    .block8_scale_grant  (q_block8_scale_grant),
    .block8_div6         (q_block8_div6),
    .block8_mod6         (q_block8_mod6),
    .quant_levels        (q_levels),
    .quant_levels_block8 (q_levels_block8),
    .quant_scaled        (q_scaled),
    .quant_scaled_block8 (q_scaled_block8)
  );

  // Level groups of the rerun wait for room in the level staging
  assign r8_lvl_ready = (bstate != B_F8_RUN && bstate != B_F8_SETUP && bstate != B_F8_SETWAIT
                         && bstate != B_F8_TAIL) || (stage_entries < 2'd2);

  // DC transforms: Intra_16x16 transform pass, chroma, and the Intra_16x16 final pass
  logic       dcx_start;
  logic       dcx_chroma;
  logic [3:0] dcx_qp_div6;
  logic [2:0] dcx_qp_mod6;
  logic       chroma_comp;

  assign dcx_qp_div6 = !dcx_chroma ? qp_y_div6 : (chroma_comp ? qp_crdc_div6 : qp_cbdc_div6);
  assign dcx_qp_mod6 = !dcx_chroma ? qp_y_mod6 : (chroma_comp ? qp_crdc_mod6 : qp_cbdc_mod6);

  dc_xform u_dcx (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (r4_fwd_dc_valid),
    .in_pos   ((r4_fwd_tag[7:6] == TAG_CHROMA) ? {1'b0, r4_fwd_tag[2:0]} : r4_fwd_tag[3:0]),
    .in_dc    (r4_fwd_dc),
    .start    (dcx_start),
    .chroma   (dcx_chroma),
    .qp_div6  (dcx_qp_div6),
    .qp_mod6  (dcx_qp_mod6),
    .busy     (dcx_busy),
    .dc_req          (q_dc_req),
    .dc_coef         (q_dc_coef),
    .dc_grant        (q_dc_grant),
    .dc_scale_req    (q_dc_scale_req),
    .dc_scale_in     (q_dc_scale_in),
    .dc_scale_grant  (q_dc_scale_grant),
    .dc_div6         (q_dc_div6),
    .dc_mod6         (q_dc_mod6),
    .quant_levels    (q_levels),
    .quant_levels_dc (q_levels_dc),
    .quant_scaled    (q_scaled),
    .quant_scaled_dc (q_scaled_dc),
    .done     (dcx_done),
    .levels   (dcx_levels),
    .dc_out   (dcx_dc_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_loaded <= 5'd0;
    end else if (dcx_start) begin
      dc_loaded <= 5'd0;
    end else if (r4_fwd_dc_valid) begin
      dc_loaded <= dc_loaded + 5'd1;
    end
  end

  // Intra_4x4 pass requests
  always_comb begin
    want4 = 1'b0;
    req4 = '0;
    req4.src_sel = {1'b0, raster4};
    req4.sub_idx = raster4;
    req4.dc_pos = raster4;
    case (astate)
      A_ISSUE: begin
        want4 = (loaded_pairs >= pairs_needed(1'b0, raster4[3:2]));
        req4.mode = lowest_mode(modes4_left);
        req4.dest = DEST_MD;
        req4.tag = {1'b0, one_mode_left(modes4_left), 1'b1, 1'b1, lowest_mode(modes4_left)};
      end
      A_DRAIN: begin
        want4 = best4_ready | last4_now;
        req4.best4 = 1'b1;
        req4.dest = DEST_R4;
        req4.tag = {TAG_I4, STEP_WRITE, raster4};
      end
      A_F16_DC: begin
        want4 = 1'b1;
        req4.kind = 2'd2;
        req4.mode = {2'b00, i16_mode};
        req4.dest = DEST_R4;
        req4.fwd_only = 1'b1;
        req4.tag = {TAG_I16, STEP_FWD, raster4};
      end
      A_F16_WRITE: begin
        want4 = level_room;
        req4.kind = 2'd2;
        req4.mode = {2'b00, i16_mode};
        req4.dest = DEST_R4;
        req4.ac_only = 1'b1;
        req4.tag = {TAG_I16, STEP_WRITE, raster4};
      end
      default: begin
      end
    endcase
  end

  // Intra_4x4 pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      astate <= A_IDLE;
      blk4 <= 4'd0;
      modes4_left <= '0;
      pred_mode4 <= 4'd0;
      for (int n = 0; n < 16; n++) begin
        mode4[n] <= 4'd2;
        code4[n] <= 4'd0;
      end
    end else begin
      case (astate)
        A_IDLE: begin
          if (passes_start) begin
            astate <= A_ISSUE;
            blk4 <= 4'd0;
            modes4_left <= allowed4_next;
            pred_mode4 <= pred4_next;
          end
        end

        A_ISSUE: begin
          if (grant4) begin
            modes4_left[lowest_mode(modes4_left)] <= 1'b0;
            if (one_mode_left(modes4_left)) begin
              astate <= A_DRAIN;
            end
          end
        end

        A_DRAIN: begin
          if (grant4) begin
            astate <= A_RECON;
          end
        end

        A_RECON: begin
          if (take4) begin
            mode4[raster4] <= best4_mode;
            code4[blk4] <= mode_code_of(best4_mode, pred_mode4);
          end
          if (r4_rec_i4) begin
            if (blk4 == 4'd15) begin
              astate <= A_DONE;
            end else begin
              blk4 <= next_blk4;
              pred_mode4 <= pred4_next;
              modes4_left <= allowed4_next;
              astate <= A_ISSUE;
            end
          end
        end

        A_DONE: begin
          if (mb_start) begin
            astate <= A_IDLE;
          end else if (lstate == L_F16) begin
            astate <= A_F16_DC;
            blk4 <= 4'd0;
          end
        end

        // The chroma DC transform ran after the Intra_16x16 one, so the luma DCs are transformed again
        A_F16_DC: begin
          if (grant4) begin
            blk4 <= blk4 + 4'd1;
            if (blk4 == 4'd15) begin
              astate <= A_F16_DCX;
            end
          end
        end

        A_F16_DCX: begin
          if (dcx_done) begin
            astate <= A_F16_WRITE;
          end
        end

        A_F16_WRITE: begin
          if (grant4) begin
            blk4 <= blk4 + 4'd1;
            if (blk4 == 4'd15) begin
              astate <= A_F16_TAIL;
            end
          end
        end

        A_F16_TAIL: begin
          if (stage_idle && !stage_load && count == 5'd0) begin
            astate <= A_F16_DONE;
          end
        end

        A_F16_DONE: begin
          if (mb_start) begin
            astate <= A_IDLE;
          end
        end

        default: begin
          astate <= A_IDLE;
        end
      endcase
    end
  end

  // Intra_16x16 reconstructions in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else begin
      count <= count + 5'(grant4 && astate == A_F16_WRITE) - 5'(r4_rec_i16);
    end
  end

  assign block_start4 = (astate == A_IDLE && passes_start) || (astate == A_RECON && r4_rec_i4);
  assign take4 = issue & req_q.best4;

  // Intra_8x8 pass requests
  always_comb begin
    want8 = 1'b0;
    req8 = '0;
    req8.kind = 2'd1;
    req8.sub_idx = {2'b00, quarter8};
    req8.src_sel = {1'b0, blk8[1], quarter8[1], blk8[0], quarter8[0]};
    req8.quarter = quarter8;
    case (bstate)
      B_SETUP, B_F8_SETUP: begin
        want8 = !setup_pending && (bstate == B_SETUP || f8_edges_ready);
        req8.setup = 1'b1;
      end
      B_ISSUE: begin
        want8 = (loaded_pairs >= pairs_needed(1'b0, {blk8[1], 1'b1}));
        req8.mode = lowest_mode(modes8_left);
        req8.dest = DEST_MD;
        req8.tag = {1'b0, one_mode_left(modes8_left) && (quarter8 == 2'd3), quarter8 == 2'd0, quarter8 == 2'd3,
                    lowest_mode(modes8_left)};
      end
      B_DRAIN: begin
        want8 = (best8_ready | last8_now) & r8_ready;
        req8.best8 = 1'b1;
        req8.dest = DEST_R8;
        req8.tag = {6'd0, blk8};
      end
      B_LOOP: begin
        want8 = 1'b1;
        req8.best8 = 1'b1;
        req8.dest = DEST_R8;
        req8.tag = {6'd0, blk8};
      end
      B_F8_RUN: begin
        want8 = (quarter8 != 2'd0) || r8_ready;
        req8.mode = mode8[blk8];
        req8.dest = DEST_R8;
        req8.tag = {1'b1, 5'd0, blk8};
      end
      default: begin
      end
    endcase
  end

  // Intra_8x8 pass. The rerun of a winning Intra_8x8 runs each block once, and
  // recon8x8 holds its levels until the level staging has room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bstate <= B_IDLE;
      blk8 <= 2'd0;
      blk8_select <= 4'b0001;
      modes8_left <= '0;
      quarter8 <= 2'd0;
      pred_mode8 <= 4'd0;
      for (int n = 0; n < 4; n++) begin
        mode8[n] <= 4'd2;
        code8[n] <= 4'd0;
      end
    end else begin
      case (bstate)
        B_IDLE: begin
          if (passes_start) begin
            bstate <= B_SETUP;
            blk8 <= 2'd0;
            blk8_select <= 4'b0001;
            modes8_left <= allowed8_next;
            pred_mode8 <= pred8_next;
          end
        end

        B_SETUP: begin
          if (grant8) begin
            bstate <= B_SETWAIT;
          end
        end

        B_SETWAIT: begin
          if (setup_done8) begin
            bstate <= B_ISSUE;
            quarter8 <= 2'd0;
          end
        end

        B_ISSUE: begin
          if (grant8) begin
            quarter8 <= quarter8 + 2'd1;
            if (quarter8 == 2'd3) begin
              modes8_left[lowest_mode(modes8_left)] <= 1'b0;
              if (one_mode_left(modes8_left)) begin
                bstate <= B_DRAIN;
              end
            end
          end
        end

        B_DRAIN: begin
          if (grant8) begin
            quarter8 <= 2'd1;
            bstate <= B_LOOP;
          end
        end

        B_LOOP: begin
          if (take8) begin
            mode8[blk8] <= best8_mode;
            code8[blk8] <= mode_code_of(best8_mode, pred_mode8);
          end
          if (grant8) begin
            quarter8 <= quarter8 + 2'd1;
            if (quarter8 == 2'd3) begin
              bstate <= B_RECON;
            end
          end
        end

        B_RECON: begin
          if (r8_rec_valid && r8_rec_group == 2'd3) begin
            if (blk8 == 2'd3) begin
              bstate <= B_DONE;
            end else begin
              bstate <= B_SETUP;
              blk8 <= next_blk8;
              blk8_select <= {blk8_select[2:0], 1'b0};
              modes8_left <= allowed8_next;
              pred_mode8 <= pred8_next;
            end
          end
        end

        B_DONE: begin
          if (mb_start) begin
            bstate <= B_IDLE;
          end else if (lstate == L_F8) begin
            bstate <= B_F8_SETUP;
            blk8 <= 2'd0;
            blk8_select <= 4'b0001;
          end
        end

        B_F8_SETUP: begin
          if (grant8) begin
            bstate <= B_F8_SETWAIT;
          end
        end

        B_F8_SETWAIT: begin
          if (setup_done8) begin
            bstate <= B_F8_RUN;
            quarter8 <= 2'd0;
          end
        end

        B_F8_RUN: begin
          if (grant8) begin
            quarter8 <= quarter8 + 2'd1;
            if (quarter8 == 2'd3) begin
              if (blk8 == 2'd3) begin
                bstate <= B_F8_TAIL;
              end else begin
                bstate <= B_F8_SETUP;
                blk8 <= blk8 + 2'd1;
                blk8_select <= {blk8_select[2:0], 1'b0};
              end
            end
          end
        end

        B_F8_TAIL: begin
          if (r8_final_lvl && r8_lvl_group == 2'd3) begin
            bstate <= B_F8_DRAIN;
          end
        end

        B_F8_DRAIN: begin
          if (stage_idle && !stage_load) begin
            bstate <= B_F8_DONE;
          end
        end

        B_F8_DONE: begin
          if (mb_start) begin
            bstate <= B_IDLE;
          end
        end

        default: begin
          bstate <= B_IDLE;
        end
      endcase
    end
  end

  // The next rerun block may set up once the previous one has written its edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f8_edges_ready <= 1'b0;
    end else if (bstate == B_DONE) begin
      f8_edges_ready <= 1'b1;
    end else if (bstate == B_F8_RUN && grant8 && quarter8 == 2'd0) begin
      f8_edges_ready <= 1'b0;
    end else if (r8_rec_valid && r8_rec_group == 2'd3 && r8_rec_tag[7]) begin
      f8_edges_ready <= 1'b1;
    end
  end

  assign block_start8 = (bstate == B_IDLE && passes_start)
                      || (bstate == B_RECON && r8_rec_valid && r8_rec_group == 2'd3 && blk8 != 2'd3);
  assign take8 = issue & req_q.best8 & (req_q.quarter == 2'd0);

  // Macroblock sequence
  logic fetched;

  assign fetched = (lstate == L_FETCH) && (fetch_step == 2'd3) && (fetches_left == 2'd0) && !cs_pending;
  assign passes_start = fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lstate <= L_IDLE;
      fetch_step <= 2'd0;
      fetches_left <= 2'd0;
      cs_pending <= 1'b0;
      neighbors_ready <= 1'b0;
      kind <= MB_I4;
      pcm <= 1'b0;
      bound_sum <= '0;
      pcm_addr <= 9'd0;
      for (int n = 0; n < 4; n++) begin
        left_modes[n] <= 4'd2;
        above_modes[n] <= 4'd2;
      end
      above_luma_cb_tc <= '0;
      above_cr_tc <= '0;
    end else begin
      if (cs_rd_done) begin
        cs_pending <= 1'b0;
        above_luma_cb_tc <= cs_rd_data[61:32];
        above_cr_tc <= cs_rd_data[29:20];
        for (int n = 0; n < 4; n++) begin
          above_modes[n] <= cs_rd_data[4 * n +: 4];
        end
      end
      if (fetch_done) begin
        fetches_left <= fetches_left - 2'd1;
      end

      case (lstate)
        L_IDLE: begin
          if (e_start) begin
            lstate <= L_FETCH;
            fetch_step <= 2'd0;
            neighbors_ready <= 1'b0;
            pcm <= 1'b0;
            above_luma_cb_tc <= '0;
      above_cr_tc <= '0;
            cs_pending <= (e_info.mb_y != 8'd0);
            fetches_left <= (e_info.mb_y == 8'd0) ? 2'd0
                          : (e_info.mb_x == cfg.width_mbs - 7'd1) ? 2'd2 : 2'd3;
          end
        end

        // Above neighbors and the column store record
        L_FETCH: begin
          if (fetch_step != 2'd3) begin
            fetch_step <= fetch_step + 2'd1;
          end
          if (fetched) begin
            neighbors_ready <= 1'b1;
            lstate <= L_PASSES;
          end
        end

        // Both candidates, the evaluations, chroma and the bounds
        L_PASSES: begin
          if (astate == A_DONE && bstate == B_DONE && i16_decided && cstate == C_DONE && pstate == P_DONE
              && bound_idle && stage_idle) begin
            lstate <= L_DECIDE;
          end
        end

        L_DECIDE: begin
          kind <= luma_kind;
          lstate <= L_SUM;
        end

        L_SUM: begin
          case (kind)
            MB_I8: bound_sum <= bound8 + bound_chroma;
            MB_I16: bound_sum <= bound16 + bound_chroma;
            default: bound_sum <= bound4 + bound_chroma;
          endcase
          lstate <= L_CHECK;
        end

        L_CHECK: begin
          if (bound_sum > 18'(PCM_LIMIT)) begin
            pcm <= 1'b1;
            kind <= MB_PCM;
            lstate <= L_PCM;
            pcm_addr <= 9'd0;
          end else begin
            case (kind)
              MB_I8: lstate <= L_F8;
              MB_I16: lstate <= L_F16;
              default: lstate <= L_FINISH;
            endcase
          end
        end

        L_F8: begin
          if (bstate == B_F8_DONE) begin
            lstate <= L_FINISH;
          end
        end

        L_F16: begin
          if (astate == A_F16_DONE) begin
            lstate <= L_FINISH;
          end
        end

        // I_PCM: the source words replace the levels
        L_PCM: begin
          pcm_addr <= pcm_addr + 9'd1;
          if (pcm_addr == 9'd170) begin
            lstate <= L_PCM_TAIL;
          end
        end

        L_PCM_TAIL: begin
          if (!copy_valid) begin
            lstate <= L_FINISH;
          end
        end

        L_FINISH: begin
          if (wb_ready) begin
            lstate <= L_IDLE;
            for (int n = 0; n < 4; n++) begin
              case (kind)
                MB_I4: left_modes[n] <= mode4[4 * n + 3];
                MB_I8: left_modes[n] <= mode8[{n[1], 1'b1}];
                default: left_modes[n] <= 4'd2;
              endcase
            end
          end
        end

        default: begin
          lstate <= L_IDLE;
        end
      endcase
    end
  end

  // Neighbor store requests
  assign new_mb = (lstate == L_FETCH) && (fetch_step == 2'd0);
  assign cs_rd_req = new_mb && above_in_picture;
  assign fetch_req = (lstate == L_FETCH) && (fetch_step != 2'd3) && above_in_picture
                   && !(fetch_step == 2'd1 && !above_right_in_picture);
  assign fetch_slot = fetch_step;
  assign fetch_col = info.mb_x;
  assign cs_col = info.mb_x;

  // I_PCM copy: read in cycle t, written from the capture register in t + 2
  logic       copy_valid_d1;
  logic [7:0] copy_addr_d1;

  assign copy_en = (lstate == L_PCM);
  assign copy_addr = pcm_addr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid_d1 <= 1'b0;
      copy_valid <= 1'b0;
      copy_addr_d1 <= 8'd0;
      copy_wr_addr <= 8'd0;
    end else begin
      copy_valid_d1 <= copy_en;
      copy_valid <= copy_valid_d1;
      copy_addr_d1 <= copy_addr;
      copy_wr_addr <= copy_addr_d1;
    end
  end

  // Intra_16x16 and chroma evaluations, Intra_16x16 first because its transform
  // pass comes before the chroma reconstruction
  logic [1:0] setup_step;
  logic [6:0] item;
  logic       item_chroma;
  logic [4:0] item_src;

  assign item_chroma = item[6];
  assign item_src = {item[6], item[5:2]};

  always_comb begin
    fill_want = 1'b0;
    fill_req = '0;
    fill_req.src_sel = item_src;
    case (fstate)
      F_SETUP: begin
        fill_want = !setup_pending;
        fill_req.setup = 1'b1;
        fill_req.kind = (setup_step == 2'd0) ? 2'd2 : 2'd3;
        fill_req.comp = (setup_step == 2'd2);
      end
      F_ISSUE: begin
        fill_want = (loaded_pairs >= pairs_needed(item_chroma, item_src[3:2]));
        fill_req.kind = item_chroma ? 2'd3 : 2'd2;
        fill_req.comp = item[5];
        fill_req.mode = {2'b00, item[1:0]};
        fill_req.sub_idx = item_src[3:0];
        fill_req.dest = DEST_MD;
        fill_req.tag = {1'b1, item[5:0] == 6'd63, item_chroma, 3'd0, item[1:0]};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fstate <= F_IDLE;
      setup_step <= 2'd0;
      item <= 7'd0;
    end else begin
      case (fstate)
        F_IDLE: begin
          if (neighbors_ready) begin
            fstate <= F_SETUP;
            setup_step <= 2'd0;
          end
        end
        F_SETUP: begin
          if (fill_grant) begin
            fstate <= F_SETWAIT;
          end
        end
        F_SETWAIT: begin
          if (setup_done_fill) begin
            if (setup_step == 2'd2) begin
              fstate <= F_ISSUE;
              item <= 7'd0;
            end else begin
              fstate <= F_SETUP;
              setup_step <= setup_step + 2'd1;
            end
          end
        end
        F_ISSUE: begin
          if (fill_grant) begin
            item <= item + 7'd1;
            if (item == 7'd127) begin
              fstate <= F_DONE;
            end
          end
        end
        F_DONE: begin
          if (mb_start) begin
            fstate <= F_IDLE;
          end
        end
        default: begin
          fstate <= F_IDLE;
        end
      endcase
    end
  end

  // The setup refs are registered in the cycle that a setup waits for its grant. When both
  // passes wait, the grant goes to the Intra_8x8 setup, so its refs are taken.
  assign setup8_waiting = (bstate == B_SETUP) || (bstate == B_F8_SETUP && f8_edges_ready);
  assign setup_load = setup8_waiting || (fstate == F_SETUP);
  assign setup_sel = setup8_waiting ? 3'd1 : 3'd2 + 3'(setup_step);

  // Chroma reconstruction, once the chroma mode is known and the DC transform is free
  logic [2:0] chroma_blk;
  logic [3:0] chroma_in_flight;
  logic       chroma_issue;
  logic       chroma_dcx_start;

  always_comb begin
    chroma_want = 1'b0;
    chroma_req = '0;
    chroma_req.kind = 2'd3;
    chroma_req.comp = chroma_comp;
    chroma_req.mode = {2'b00, chroma_mode};
    chroma_req.sub_idx = {1'b0, chroma_blk};
    chroma_req.src_sel = {1'b1, chroma_comp, chroma_blk};
    chroma_req.dest = DEST_R4;
    chroma_req.qp_sel = chroma_comp ? 2'd2 : 2'd1;
    chroma_req.dc_pos = {1'b0, chroma_blk};
    case (cstate)
      C_FWD: begin
        chroma_want = 1'b1;
        chroma_req.fwd_only = 1'b1;
        chroma_req.tag = {TAG_CHROMA, STEP_FWD, chroma_comp, chroma_blk};
      end
      C_AC: begin
        chroma_want = level_room;
        chroma_req.ac_only = 1'b1;
        chroma_req.tag = {TAG_CHROMA, STEP_WRITE, chroma_comp, chroma_blk};
      end
      default: begin
      end
    endcase
  end

  assign chroma_issue = chroma_grant & (cstate == C_AC);
  assign chroma_dcx_start = (cstate == C_DCX) && !dcx_busy && !dcx_done && (dc_loaded == 5'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cstate <= C_IDLE;
      chroma_comp <= 1'b0;
      chroma_blk <= 3'd0;
      chroma_in_flight <= 4'd0;
    end else begin
      chroma_in_flight <= chroma_in_flight + 4'(chroma_issue) - 4'(r4_rec_chroma);
      case (cstate)
        C_IDLE: begin
          if (chroma_decided && pstate == P_DONE) begin
            cstate <= C_FWD;
            chroma_comp <= 1'b0;
            chroma_blk <= 3'd0;
          end
        end
        C_FWD: begin
          if (chroma_grant) begin
            chroma_blk <= chroma_blk + 3'd1;
            if (chroma_blk == 3'd7) begin
              cstate <= C_DCX;
            end
          end
        end
        C_DCX: begin
          if (dcx_done) begin
            cstate <= C_AC;
          end
        end
        C_AC: begin
          if (chroma_grant) begin
            chroma_blk <= chroma_blk + 3'd1;
            if (chroma_blk == 3'd7) begin
              cstate <= C_DRAIN;
            end
          end
        end
        C_DRAIN: begin
          if (chroma_in_flight == 4'd0 && stage_idle && !stage_load) begin
            if (!chroma_comp) begin
              cstate <= C_FWD;
              chroma_comp <= 1'b1;
              chroma_blk <= 3'd0;
            end else begin
              cstate <= C_DONE;
            end
          end
        end
        C_DONE: begin
          if (mb_start) begin
            cstate <= C_IDLE;
          end
        end
        default: begin
          cstate <= C_IDLE;
        end
      endcase
    end
  end

  // Intra_16x16 transform pass in advance: DC levels and the bound of every list,
  // so that a winning Intra_16x16 only has its levels written in the final pass
  logic [3:0] pre16_blk;
  logic       pre16_dcx_start;

  always_comb begin
    pre16_want = 1'b0;
    pre16_req = '0;
    pre16_req.kind = 2'd2;
    pre16_req.mode = {2'b00, i16_mode};
    pre16_req.sub_idx = pre16_blk;
    pre16_req.src_sel = {1'b0, pre16_blk};
    pre16_req.dest = DEST_R4;
    pre16_req.dc_pos = pre16_blk;
    case (pstate)
      P_DC: begin
        pre16_want = 1'b1;
        pre16_req.fwd_only = 1'b1;
        pre16_req.tag = {TAG_I16, STEP_FWD, pre16_blk};
      end
      P_BOUND: begin
        pre16_want = level_room;
        pre16_req.ac_only = 1'b1;
        pre16_req.tag = {TAG_I16, STEP_BOUND, pre16_blk};
      end
      default: begin
      end
    endcase
  end

  assign pre16_dcx_start = (pstate == P_DCX) && !dcx_busy && !dcx_done && (dc_loaded == 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pstate <= P_IDLE;
      pre16_blk <= 4'd0;
    end else begin
      case (pstate)
        P_IDLE: begin
          if (i16_decided) begin
            pstate <= P_DC;
            pre16_blk <= 4'd0;
          end
        end
        P_DC: begin
          if (pre16_grant) begin
            pre16_blk <= pre16_blk + 4'd1;
            if (pre16_blk == 4'd15) begin
              pstate <= P_DCX;
            end
          end
        end
        P_DCX: begin
          if (dcx_done) begin
            pstate <= P_BOUND;
          end
        end
        P_BOUND: begin
          if (pre16_grant) begin
            pre16_blk <= pre16_blk + 4'd1;
            if (pre16_blk == 4'd15) begin
              pstate <= P_DRAIN;
            end
          end
        end
        P_DRAIN: begin
          if (lvl_outstanding == 4'd0 && stage_idle && !stage_load) begin
            pstate <= P_DONE;
          end
        end
        P_DONE: begin
          if (mb_start) begin
            pstate <= P_IDLE;
          end
        end
        default: begin
          pstate <= P_IDLE;
        end
      endcase
    end
  end

  assign dcx_start = pre16_dcx_start | chroma_dcx_start
                   | ((astate == A_F16_DCX) && !dcx_busy && !dcx_done && (dc_loaded == 5'd16));
  assign dcx_chroma = (cstate == C_DCX);
  assign dc_list_load = dcx_done & ((pstate == P_DCX) | (cstate == C_DCX));
  assign dc_list_chroma = (cstate == C_DCX);

  // Macroblock record, column store and write-back
  logic [3:0]      cbp_luma;
  logic [1:0]      cbp_chroma;
  logic [3:0][4:0] bottom_counts;
  logic [1:0][4:0] bottom_cb_counts;
  logic [1:0][4:0] bottom_cr_counts;
  logic [3:0][3:0] bottom_modes;
  logic [31:0]     cs_word0;
  logic [31:0]     cs_word1;

  always_comb begin
    case (kind)
      MB_I4: cbp_luma = cbp4;
      MB_I8: cbp_luma = cbp8;
      MB_I16: cbp_luma = ac16_nonzero ? 4'd15 : 4'd0;
      default: cbp_luma = 4'd0;
    endcase
    if (pcm) begin
      cbp_chroma = 2'd0;
    end else if (chroma_ac_nonzero) begin
      cbp_chroma = 2'd2;
    end else if (chroma_dc_nonzero) begin
      cbp_chroma = 2'd1;
    end else begin
      cbp_chroma = 2'd0;
    end

    for (int n = 0; n < 4; n++) begin
      case (kind)
        MB_I4: begin
          bottom_counts[n] = count4[n];
          bottom_modes[n] = mode4[12 + n];
        end
        MB_I8: begin
          bottom_counts[n] = count8[n];
          bottom_modes[n] = mode8[{1'b1, n[1]}];
        end
        MB_I16: begin
          bottom_counts[n] = count16[n];
          bottom_modes[n] = 4'd2;
        end
        default: begin
          bottom_counts[n] = 5'd16;
          bottom_modes[n] = 4'd2;
        end
      endcase
    end
    for (int n = 0; n < 2; n++) begin
      bottom_cb_counts[n] = pcm ? 5'd16 : count_chroma[n];
      bottom_cr_counts[n] = pcm ? 5'd16 : count_chroma[2 + n];
    end

    cs_word0 = {2'b00, bottom_cr_counts[1], bottom_cr_counts[0], 2'b00, kind, bottom_modes[3], bottom_modes[2],
                bottom_modes[1], bottom_modes[0]};
    cs_word1 = {2'b00, bottom_cb_counts[1], bottom_cb_counts[0], bottom_counts[3], bottom_counts[2],
                bottom_counts[1], bottom_counts[0]};
  end

  logic finish_wait;
  logic finish;

  assign finish_wait = (lstate == L_FINISH);
  assign finish = finish_wait && wb_ready;
  assign wb_req = finish;
  assign wb_col = info.mb_x;
  assign cs_wr_req = finish;
  assign cs_wr_data = {cs_word1, cs_word0};
  assign left_load = finish;

  mb_rec_t         record;
  logic [15:0][3:0] record_codes;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      case (kind)
        MB_I4: record_codes[n] = code4[n];
        MB_I8: record_codes[n] = (n < 4) ? code8[n % 4] : 4'd0;
        default: record_codes[n] = 4'd0;
      endcase
    end
  end

  always_comb begin
    record.kind = kind;
    record.i16_mode = (kind == MB_I16) ? i16_mode : 2'd0;
    record.chroma_mode = chroma_mode;
    record.cbp_luma = cbp_luma;
    record.cbp_chroma = cbp_chroma;
    record.mode_code = record_codes;
    record.above_luma_tc = above_luma_cb_tc[19:0];
    record.above_cb_tc = above_luma_cb_tc[29:20];
    record.above_cr_tc = above_cr_tc;
    record.info = info;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_done <= 1'b0;
      e_rec <= '0;
    end else begin
      e_done <= finish;
      if (finish) begin
        e_rec <= record;
      end
    end
  end

  // Checks
  logic [10:0] mb_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_cycles <= 11'd0;
    end else if (e_start) begin
      mb_cycles <= 11'd0;
    end else if (lstate != L_IDLE && mb_cycles != 11'h7ff) begin
      mb_cycles <= mb_cycles + 11'd1;
    end
  end

  // Loop cycle count from the chosen mode: 1 in the cycle after the last compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_age <= 4'd0;
    end else if (last4_now && astate == A_DRAIN) begin
      loop_age <= 4'd1;
    end else if (loop_age != 4'd0 && loop_age != 4'hf) begin
      loop_age <= loop_age + 4'd1;
    end
  end

  // The Intra_4x4 loop writes its neighbor registers in loop cycle 12, or 13 when
  // a block in front of a slower mode_decide delays the chosen-mode request
  loop_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !r4_rec_i4 || (loop_age != 4'd0 && loop_age <= ((NUM_LANES < 16) ? 4'd13 : 4'd12)));
  mb_cycle_budget : assert property (@(posedge clk) disable iff (!rst_n)
    !e_done || (mb_cycles < 11'(MB_CYCLE_LIMIT)));
  setup_select_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
    blk8_select == (4'b0001 << blk8));
  group_valid_ahead : assert property (@(posedge clk) disable iff (!rst_n)
    r8_group_valid == (r8_lvl_valid & ~r8_lvl_tag[7]));
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !e_start || (lstate == L_IDLE));
  one_level_writer : assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_load && copy_valid));

endmodule
