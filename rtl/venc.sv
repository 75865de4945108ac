// Intra encoder engine: source input, stages L, E and C, bitstream output
module venc
  import venc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [31:0] src_data,

  input  logic        transport_clk,
  input  logic        transport_rst_n,

  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [31:0] bs_data,
  output logic        bs_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n_sync;
  logic transport_rst_n_sync;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_transport_reset_sync (
    .clk       (transport_clk),
    .rst_n_in  (transport_rst_n),
    .test_mode (test_mode),
    .rst_n_out (transport_rst_n_sync)
  );

  // Stage L
  logic           sb_wr_en;
  logic           sb_wr_sel;
  logic [7:0]     sb_wr_addr;
  logic [31:0]    sb_wr_data;
  logic           l_mb_done;
  mb_info_t       l_mb_info;
  logic           l_wr_sel;
  logic           l_buf_free;
  pic_cfg_t [1:0] rec_file;
  logic           c_pic_done;
  logic           c_pic_done_idx;

  src_in u_src_in (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .sb_wr_en       (sb_wr_en),
    .sb_wr_sel      (sb_wr_sel),
    .sb_wr_addr     (sb_wr_addr),
    .sb_wr_data     (sb_wr_data),
    .l_wr_sel       (l_wr_sel),
    .l_buf_free     (l_buf_free),
    .l_mb_done      (l_mb_done),
    .l_mb_info      (l_mb_info),
    .rec_file       (rec_file),
    .c_pic_done     (c_pic_done),
    .c_pic_done_idx (c_pic_done_idx)
  );

  // Source buffers
  logic        sb_rd_en;
  logic        sb_rd_sel;
  logic [7:0]  sb_rd_addr0;
  logic [7:0]  sb_rd_addr1;
  logic [31:0] sb_rd_data0;
  logic [31:0] sb_rd_data1;

  src_buf u_src_buf (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .sb_wr_en    (sb_wr_en),
    .sb_wr_sel   (sb_wr_sel),
    .sb_wr_addr  (sb_wr_addr),
    .sb_wr_data  (sb_wr_data),
    .sb_rd_en    (sb_rd_en),
    .sb_rd_sel   (sb_rd_sel),
    .sb_rd_addr0 (sb_rd_addr0),
    .sb_rd_addr1 (sb_rd_addr1),
    .sb_rd_data0 (sb_rd_data0),
    .sb_rd_data1 (sb_rd_data1)
  );

  // Stage handshakes
  logic     e_start;
  logic     e_sb_sel;
  logic     e_ls_sel;
  mb_info_t e_info;
  logic     e_done;
  mb_rec_t  e_rec;
  logic     c_start;
  logic     c_ls_sel;
  mb_rec_t  c_rec;
  logic     c_done;

  mb_ctrl u_mb_ctrl (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .scan_en    (scan_en),
    .l_mb_done  (l_mb_done),
    .l_mb_info  (l_mb_info),
    .l_wr_sel   (l_wr_sel),
    .l_buf_free (l_buf_free),
    .e_start    (e_start),
    .e_sb_sel   (e_sb_sel),
    .e_ls_sel   (e_ls_sel),
    .e_info     (e_info),
    .e_done     (e_done),
    .e_rec      (e_rec),
    .c_start    (c_start),
    .c_ls_sel   (c_ls_sel),
    .c_rec      (c_rec),
    .c_done     (c_done)
  );

  // Each stage reads the record of its own macroblock's picture
  pic_cfg_t e_cfg;
  pic_cfg_t c_cfg;

  assign e_cfg = rec_file[e_info.pic_idx];
  assign c_cfg = rec_file[c_rec.info.pic_idx];

  // Stage E and the neighbor store
  logic             fetch_req;
  logic [1:0]       fetch_slot;
  logic [6:0]       fetch_col;
  logic             fetch_done;
  logic [31:0][9:0] above_y;
  logic [15:0][9:0] above_c;
  logic             new_mb;
  logic [9:0]       above_left_y;
  logic [9:0]       above_left_cb;
  logic [9:0]       above_left_cr;
  logic             wb_req;
  logic [6:0]       wb_col;
  logic [319:0]     wb_data;
  logic             wb_ready;
  logic             cs_rd_req;
  logic             cs_wr_req;
  logic [6:0]       cs_col;
  logic [63:0]      cs_wr_data;
  logic [63:0]      cs_rd_data;
  logic             cs_rd_done;
  logic             ls_wr_en;
  logic             ls_wr_sel;
  logic [7:0]       ls_wr_addr;
  logic [31:0]      ls_wr_data;

  nbr_store u_nbr_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .fetch_req     (fetch_req),
    .fetch_slot    (fetch_slot),
    .fetch_col     (fetch_col),
    .fetch_done    (fetch_done),
    .above_y       (above_y),
    .above_c       (above_c),
    .new_mb        (new_mb),
    .above_left_y  (above_left_y),
    .above_left_cb (above_left_cb),
    .above_left_cr (above_left_cr),
    .wb_req        (wb_req),
    .wb_col        (wb_col),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .cs_rd_req     (cs_rd_req),
    .cs_wr_req     (cs_wr_req),
    .cs_col        (cs_col),
    .cs_wr_data    (cs_wr_data),
    .cs_rd_data    (cs_rd_data),
    .cs_rd_done    (cs_rd_done)
  );

  enc_seq u_enc_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .e_start       (e_start),
    .e_sb_sel      (e_sb_sel),
    .e_ls_sel      (e_ls_sel),
    .e_info        (e_info),
    .cfg           (e_cfg),
    .e_done        (e_done),
    .e_rec         (e_rec),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_sel     (sb_rd_sel),
    .sb_rd_addr0   (sb_rd_addr0),
    .sb_rd_addr1   (sb_rd_addr1),
    .sb_rd_data0   (sb_rd_data0),
    .sb_rd_data1   (sb_rd_data1),
    .ls_wr_en      (ls_wr_en),
    .ls_wr_sel     (ls_wr_sel),
    .ls_wr_addr    (ls_wr_addr),
    .ls_wr_data    (ls_wr_data),
    .fetch_req     (fetch_req),
    .fetch_slot    (fetch_slot),
    .fetch_col     (fetch_col),
    .fetch_done    (fetch_done),
    .above_y       (above_y),
    .above_c       (above_c),
    .new_mb        (new_mb),
    .above_left_y  (above_left_y),
    .above_left_cb (above_left_cb),
    .above_left_cr (above_left_cr),
    .wb_req        (wb_req),
    .wb_col        (wb_col),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .cs_rd_req     (cs_rd_req),
    .cs_wr_req     (cs_wr_req),
    .cs_col        (cs_col),
    .cs_wr_data    (cs_wr_data),
    .cs_rd_data    (cs_rd_data),
    .cs_rd_done    (cs_rd_done)
  );

  // Level buffers
  logic        ls_rd_en;
  logic        ls_rd_sel;
  logic [7:0]  ls_rd_addr;
  logic [31:0] ls_rd_data;

  level_buf u_level_buf (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .ls_wr_en   (ls_wr_en),
    .ls_wr_sel  (ls_wr_sel),
    .ls_wr_addr (ls_wr_addr),
    .ls_wr_data (ls_wr_data),
    .ls_rd_en   (ls_rd_en),
    .ls_rd_sel  (ls_rd_sel),
    .ls_rd_addr (ls_rd_addr),
    .ls_rd_data (ls_rd_data)
  );

  // Stage C
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic        fifo_full;
  logic        bs_flush;

  cavlc u_cavlc (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .c_start        (c_start),
    .c_ls_sel       (c_ls_sel),
    .c_rec          (c_rec),
    .c_done         (c_done),
    .cfg            (c_cfg),
    .ls_rd_en       (ls_rd_en),
    .ls_rd_sel      (ls_rd_sel),
    .ls_rd_addr     (ls_rd_addr),
    .ls_rd_data     (ls_rd_data),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_last   (fifo_wr_last),
    .fifo_full      (fifo_full),
    .bs_flush       (bs_flush),
    .c_pic_done     (c_pic_done),
    .c_pic_done_idx (c_pic_done_idx)
  );

  // Bitstream output
  bs_out u_bs_out (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .transport_clk   (transport_clk),
    .transport_rst_n (transport_rst_n_sync),
    .scan_en         (scan_en),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_last    (fifo_wr_last),
    .fifo_full       (fifo_full),
    .bs_flush        (bs_flush),
    .bs_valid        (bs_valid),
    .bs_ready        (bs_ready),
    .bs_data         (bs_data),
    .bs_last         (bs_last)
  );

endmodule
