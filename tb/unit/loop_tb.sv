// Latency of the 4x4 loop: chosen mode at intra_pred to the reconstructed neighbor register
module loop_tb;
  import venc_pkg::*;

  localparam int LIMIT = 13;
  localparam int BLOCKS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Predictor, Intra_4x4 requests only
  logic [3:0] mode = '0;
  logic [15:0][9:0] ref_left;
  logic [31:0][9:0] ref_top;
  logic [9:0] ref_topleft;
  logic request = 1'b0;
  logic [7:0] request_tag = '0;
  logic setup_done;
  logic [15:0][9:0] pred;
  logic pred_valid;
  logic [7:0] pred_tag;

  intra_pred u_pred (
    .clk (clk),
    .rst_n (rst_n),
    .kind (2'd0),
    .comp (1'b0),
    .mode (mode),
    .sub_idx (4'd0),
    .pred_sel (4'b0001),
    .nxn_8x8 (1'b0),
    .quarter (2'd0),
    .block_left (ref_left[3:0]),
    .block_top (ref_top[7:0]),
    .block_topleft (ref_topleft),
    .block_avail_left (1'b1),
    .block_avail_top (1'b1),
    .block_avail_topright (1'b1),
    .setup_left ('0),
    .setup_top ('0),
    .setup_topleft ('0),
    .setup_avail_left (1'b0),
    .setup_avail_top (1'b0),
    .setup_avail_topright (1'b0),
    .setup_avail_topleft (1'b0),
    .setup (1'b0),
    .setup_done (setup_done),
    .pred_valid_in (request),
    .pred_tag_in (request_tag),
    .pred (pred),
    .pred_valid (pred_valid),
    .pred_tag (pred_tag)
  );

  // Reconstruction
  logic [15:0][9:0] src = '0;
  logic fwd_valid;
  logic signed [15:0] fwd_dc;
  logic [7:0] fwd_tag;
  logic lvl_valid;
  logic [15:0][LEVEL_BITS-1:0] levels;
  logic [7:0] lvl_tag;
  logic rec_valid;
  logic [15:0][9:0] recon;
  logic [7:0] rec_tag;

  recon4x4 u_recon (
    .clk (clk),
    .rst_n (rst_n),
    .valid (pred_valid),
    .fwd_only (1'b0),
    .ac_only (1'b0),
    .pred (pred),
    .src (src),
    .qp_div6 (4'd4),
    .qp_mod6 (3'd2),
    .dc_in (19'sd0),
    .tag (pred_tag),
    .fwd_valid (fwd_valid),
    .fwd_dc (fwd_dc),
    .fwd_tag (fwd_tag),
    .quant_next (quant_next),
    .quant_div6 (quant_div6),
    .quant_mod6 (quant_mod6),
    .quant_coef (quant_coef),
    .quant_levels (quant_levels),
    .quant_scaled (quant_scaled),
    .lvl_valid (lvl_valid),
    .levels (levels),
    .lvl_tag (lvl_tag),
    .rec_valid (rec_valid),
    .recon (recon),
    .rec_tag (rec_tag)
  );

  logic quant_next;
  logic [3:0] quant_div6;
  logic [2:0] quant_mod6;
  logic [15:0][16:0] quant_coef;
  logic [15:0][LEVEL_BITS-1:0] quant_levels;
  logic [15:0][18:0] quant_scaled;

  quant u_quant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .loop_next           (quant_next),
    .loop_div6           (quant_div6),
    .loop_mod6           (quant_mod6),
    .loop_coef           (quant_coef),
    .block8_req          (1'b0),
    .block8_odd          (1'b0),
    .block8_coef         ('0),
    .block8_grant        (),
    .block8_scale_req    (1'b0),
    .block8_scale_odd    (1'b0),
    .block8_scale_levels ('0),
    .block8_scale_grant  (),
    .block8_div6         ('0),
    .block8_mod6         ('0),
    .dc_req              (1'b0),
    .dc_coef             ('0),
    .dc_grant            (),
    .dc_scale_req        (1'b0),
    .dc_scale_in         ('0),
    .dc_scale_grant      (),
    .dc_div6             ('0),
    .dc_mod6             ('0),
    .levels              (quant_levels),
    .levels_loop         (),
    .levels_block8       (),
    .levels_dc           (),
    .scaled              (quant_scaled),
    .scaled_loop         (),
    .scaled_block8       (),
    .scaled_dc           ()
  );

  // Neighbor register: the right column becomes the next block's left refs
  logic [3:0][9:0] left_column;
  logic [7:0] written_tag;
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    written <= rec_valid;
    if (rec_valid) begin
      left_column <= {recon[15], recon[11], recon[7], recon[3]};
      written_tag <= rec_tag;
    end
  end

  assign ref_left = {{12{10'd0}}, left_column};

  // Measurement
  int cycle = 0;
  int request_edge;
  int write_edge;
  int latency;
  int worst = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && request)
      request_edge <= cycle;
    if (rst_n && rec_valid)
      write_edge <= cycle;
  end

  initial begin
    left_column = '0;
    for (int k = 0; k < 32; k++)
      ref_top[k] = 10'($urandom_range(1023));
    ref_topleft = 10'($urandom_range(1023));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Each block waits for the previous one's neighbors, as in the 4x4 decision.
    for (int n = 0; n < BLOCKS; n++) begin
      mode = 4'($urandom_range(8));
      request_tag = 8'(n);
      for (int k = 0; k < 16; k++)
        src[k] = 10'($urandom_range(1023));
      request = 1'b1;
      @(negedge clk);
      request = 1'b0;
      while (!written) begin
        @(negedge clk);
        if (cycle - request_edge > 40) begin
          errors++;
          $display("block %0d: neighbor register never written", n);
          break;
        end
      end
      latency = write_edge - request_edge + 1;
      if (written_tag !== 8'(n)) begin
        errors++;
        $display("block %0d: neighbor register holds block %0d", n, written_tag);
      end
      if (latency > worst)
        worst = latency;
    end

    $display("FIGURE loop_latency %0d", worst);
    if (errors == 0 && worst <= LIMIT)
      $display("UNIT PASS loop_latency");
    else
      $display("UNIT FAIL loop_latency (latency %0d, limit %0d, %0d errors)", worst, LIMIT, errors);
    $finish;
  end

endmodule
