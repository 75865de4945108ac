// Shared sizes and record layouts of the engine
package venc_pkg;

  // Sample lanes of the mode decision (8 to 16)
  parameter int LANES = 8;

  parameter int SAMPLE_BITS = 10;
  parameter int LEVEL_BITS = 16;

  // Picture record: the configuration packet and the values derived from it
  typedef struct packed {
    logic [6:0] width_mbs;
    logic [7:0] height_mbs;
    logic signed [6:0] qp;
    logic field_pic;
    logic bottom_field;
    logic idr;
    logic [1:0] nal_ref_idc;
    logic frame_mbs_only;
    logic [9:0] lambda;
    logic [3:0] log2_max_frame_num_minus4;
    logic [3:0] log2_max_poc_lsb_minus4;
    logic signed [6:0] pic_init_qp;
    logic signed [4:0] chroma_qp_offset;
    logic signed [4:0] second_chroma_qp_offset;
    logic deblock_present;
    logic [1:0] disable_deblock_idc;
    logic signed [3:0] alpha_offset_div2;
    logic signed [3:0] beta_offset_div2;
    logic [12:0] slice_mbs;
    logic [15:0] frame_num;
    logic [15:0] idr_pic_id;
    logic [15:0] poc_lsb;
    // derived quantizer parameters: QP' / 6 and QP' % 6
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
  } pic_cfg_t;

  // Macroblock position and picture of a source buffer, its place in the slice and the
  // neighbor macroblocks that are available to it: left, above, above right, above left
  typedef struct packed {
    logic [6:0] mb_x;
    logic [7:0] mb_y;
    logic pic_idx;
    logic first_mb;
    logic last_mb;
    logic slice_first;
    logic slice_last;
    logic avail_left;
    logic avail_above;
    logic avail_above_right;
    logic avail_above_left;
  } mb_info_t;

  // Macroblock kinds
  typedef enum logic [1:0] {
    MB_I4 = 2'd0,
    MB_I8 = 2'd1,
    MB_I16 = 2'd2,
    MB_PCM = 2'd3
  } mb_kind_t;

  // Record handed from stage E to stage C with each level buffer
  typedef struct packed {
    mb_kind_t kind;
    logic [1:0] i16_mode;
    logic [1:0] chroma_mode;
    logic [3:0] cbp_luma;
    logic [1:0] cbp_chroma;
    logic [15:0][3:0] mode_code;
    logic [3:0][4:0] above_luma_tc;
    logic [1:0][4:0] above_cb_tc;
    logic [1:0][4:0] above_cr_tc;
    mb_info_t info;
  } mb_rec_t;

endpackage
