// One picture record: packet fields by word, then the derived quantizer values
module src_in_record
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [29:0] word,
  input  logic [5:0]  word_write,
  input  logic        derived_write,
  input  logic [34:0] derived,

  output pic_cfg_t    cfg
);

  // One gated clock per packet word and one for the derived values
  logic [6:0] group_write;
  logic [6:0] group_clk;

  assign group_write = {derived_write, word_write};

  for (genvar g = 0; g < 7; g++) begin : g_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (group_write[g]),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );
  end

  // Packet words as received
  logic [27:0] word0;
  logic [29:0] word1;
  logic [28:0] word2;
  logic [15:0] word3;
  logic [15:0] word4;
  logic [15:0] word5;
  logic [34:0] derived_q;

  always_ff @(posedge group_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= '0;
    end else begin
      word0 <= word[27:0];
    end
  end

  always_ff @(posedge group_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      word1 <= '0;
    end else begin
      word1 <= word[29:0];
    end
  end

  always_ff @(posedge group_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      word2 <= '0;
    end else begin
      word2 <= word[28:0];
    end
  end

  always_ff @(posedge group_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      word3 <= '0;
    end else begin
      word3 <= word[15:0];
    end
  end

  always_ff @(posedge group_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      word4 <= '0;
    end else begin
      word4 <= word[15:0];
    end
  end

  always_ff @(posedge group_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      word5 <= '0;
    end else begin
      word5 <= word[15:0];
    end
  end

  always_ff @(posedge group_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      derived_q <= '0;
    end else begin
      derived_q <= derived;
    end
  end

  // Field map
  assign cfg.width_mbs = word0[6:0];
  assign cfg.height_mbs = word0[14:7];
  assign cfg.qp = word0[21:15];
  assign cfg.field_pic = word0[22];
  assign cfg.bottom_field = word0[23];
  assign cfg.idr = word0[24];
  assign cfg.nal_ref_idc = word0[26:25];
  assign cfg.frame_mbs_only = word0[27];

  assign cfg.lambda = word1[9:0];
  assign cfg.log2_max_frame_num_minus4 = word1[13:10];
  assign cfg.log2_max_poc_lsb_minus4 = word1[17:14];
  assign cfg.pic_init_qp = word1[24:18];
  assign cfg.chroma_qp_offset = word1[29:25];

  assign cfg.second_chroma_qp_offset = word2[4:0];
  assign cfg.deblock_present = word2[5];
  assign cfg.disable_deblock_idc = word2[7:6];
  assign cfg.alpha_offset_div2 = word2[11:8];
  assign cfg.beta_offset_div2 = word2[15:12];
  assign cfg.slice_mbs = word2[28:16];

  assign cfg.frame_num = word3;
  assign cfg.idr_pic_id = word4;
  assign cfg.poc_lsb = word5;

  assign {cfg.qp_y_div6, cfg.qp_y_mod6, cfg.qp_cb_div6, cfg.qp_cb_mod6, cfg.qp_cr_div6,
          cfg.qp_cr_mod6, cfg.qp_cbdc_div6, cfg.qp_cbdc_mod6, cfg.qp_crdc_div6,
          cfg.qp_crdc_mod6} = derived_q;

endmodule
