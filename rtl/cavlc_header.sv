// Start code, NAL unit header and slice header of a slice, one field a step (ITU-T H.264 clause 7.3.3)
module cavlc_header
  import venc_pkg::*;
  import cavlc_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     start,
  input  logic     picture_start,
  input  logic [14:0] first_mb_addr,
  input  pic_cfg_t cfg,
  output logic     done,

  output logic     item_valid,
  output item_t    item,
  input  logic     item_ready
);

  typedef enum logic [3:0] {
    STEP_START,
    STEP_NAL,
    STEP_FIRST_MB,
    STEP_SLICE,
    STEP_FRAME_NUM,
    STEP_FIELD,
    STEP_IDR_ID,
    STEP_POC,
    STEP_MARKING,
    STEP_QP_DELTA,
    STEP_DEBLOCK,
    STEP_ALPHA,
    STEP_BETA,
    STEP_DONE
  } step_t;

  step_t       step;
  logic        prepared;
  logic        present;
  logic        exp_golomb;
  logic [16:0] code_num;
  logic [16:0] code_num_q;
  logic [17:0] ue_bits;
  logic [5:0]  ue_length;
  logic [4:0]  frame_num_length;
  logic [4:0]  poc_length;
  logic signed [7:0] qp_delta;
  logic [47:0] fixed_bits;
  logic [5:0]  fixed_length;

  // se(v) maps v > 0 to 2v - 1 and v <= 0 to -2v
  function automatic logic [16:0] signed_code(input logic signed [7:0] value);
    if (value > 8'sd0) begin
      signed_code = 17'(2 * value - 1);
    end else begin
      signed_code = 17'(-2 * value);
    end
  endfunction

  assign frame_num_length = 5'(cfg.log2_max_frame_num_minus4) + 5'd4;
  assign poc_length = 5'(cfg.log2_max_poc_lsb_minus4) + 5'd4;
  assign qp_delta = {cfg.qp[6], cfg.qp} - {cfg.pic_init_qp[6], cfg.pic_init_qp};

  always_comb begin
    present = 1'b1;
    exp_golomb = 1'b0;
    code_num = 17'd0;
    fixed_bits = 48'd0;
    fixed_length = 6'd0;
    case (step)
      // Bit 0 marks the first slice of a picture, where the packer may end a drop
      STEP_START: begin
        fixed_bits = {47'd0, picture_start};
      end
      STEP_NAL: begin
        fixed_bits = {40'd0, 1'b0, cfg.nal_ref_idc, cfg.idr ? 5'd5 : 5'd1};
        fixed_length = 6'd8;
      end
      STEP_FIRST_MB: begin
        exp_golomb = 1'b1;
        code_num = {2'd0, first_mb_addr};
      end
      // slice_type ue(7), pic_parameter_set_id ue(0)
      STEP_SLICE: begin
        fixed_bits = {40'd0, 8'b0001000_1};
        fixed_length = 6'd8;
      end
      STEP_FRAME_NUM: begin
        fixed_bits = {32'd0, cfg.frame_num & ((16'd1 << frame_num_length) - 16'd1)};
        fixed_length = 6'(frame_num_length);
      end
      STEP_FIELD: begin
        present = !cfg.frame_mbs_only;
        fixed_bits = cfg.field_pic ? {46'd0, 1'b1, cfg.bottom_field} : 48'd0;
        fixed_length = cfg.field_pic ? 6'd2 : 6'd1;
      end
      STEP_IDR_ID: begin
        present = cfg.idr;
        exp_golomb = 1'b1;
        code_num = {1'b0, cfg.idr_pic_id};
      end
      STEP_POC: begin
        fixed_bits = {32'd0, cfg.poc_lsb & ((16'd1 << poc_length) - 16'd1)};
        fixed_length = 6'(poc_length);
      end
      // no_output_of_prior_pics_flag and long_term_reference_flag, or adaptive_ref_pic_marking_mode_flag
      STEP_MARKING: begin
        present = (cfg.nal_ref_idc != 2'd0);
        fixed_length = cfg.idr ? 6'd2 : 6'd1;
      end
      STEP_QP_DELTA: begin
        exp_golomb = 1'b1;
        code_num = signed_code(qp_delta);
      end
      STEP_DEBLOCK: begin
        present = cfg.deblock_present;
        exp_golomb = 1'b1;
        code_num = {15'd0, cfg.disable_deblock_idc};
      end
      STEP_ALPHA: begin
        present = cfg.deblock_present && (cfg.disable_deblock_idc != 2'd1);
        exp_golomb = 1'b1;
        code_num = signed_code({{4{cfg.alpha_offset_div2[3]}}, cfg.alpha_offset_div2});
      end
      STEP_BETA: begin
        present = cfg.deblock_present && (cfg.disable_deblock_idc != 2'd1);
        exp_golomb = 1'b1;
        code_num = signed_code({{4{cfg.beta_offset_div2[3]}}, cfg.beta_offset_div2});
      end
      default: ;
    endcase
  end

  cavlc_ue ue (
    .code_num(code_num_q),
    .bits(ue_bits),
    .length(ue_length)
  );

  // Every step takes a cycle to prepare its fields, and an Exp-Golomb step one more for its codeword,
  // so the item always comes from registers.
  logic        present_q;
  logic        exp_golomb_q;
  item_t       fixed_item_q;
  logic        coded;
  logic [17:0] ue_bits_q;
  logic [5:0]  ue_length_q;

  always_ff @(posedge clk) begin
    code_num_q <= code_num;
    present_q <= present;
    exp_golomb_q <= exp_golomb;
    if (step == STEP_START) begin
      fixed_item_q.kind <= ITEM_START;
    end else begin
      fixed_item_q.kind <= ITEM_RAW;
    end
    fixed_item_q.bits <= fixed_bits;
    fixed_item_q.length <= fixed_length;
    ue_bits_q <= ue_bits;
    ue_length_q <= ue_length;
  end

  always_comb begin
    item_valid = prepared && (coded || !exp_golomb_q) && present_q && (step != STEP_DONE);
    if (exp_golomb_q) begin
      item = '0;
      item.kind = ITEM_RAW;
      item.bits = {30'd0, ue_bits_q};
      item.length = ue_length_q;
    end else begin
      item = fixed_item_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_DONE;
      prepared <= 1'b0;
      coded <= 1'b0;
    end else if (start) begin
      step <= STEP_START;
      prepared <= 1'b0;
      coded <= 1'b0;
    end else if (step != STEP_DONE) begin
      if (!prepared) begin
        prepared <= 1'b1;
      end else if (exp_golomb_q && !coded) begin
        coded <= 1'b1;
      end else if (!present_q || item_ready) begin
        step <= step_t'(step + 4'd1);
        prepared <= 1'b0;
        coded <= 1'b0;
      end
    end
  end

  assign done = (step == STEP_DONE);

endmodule
