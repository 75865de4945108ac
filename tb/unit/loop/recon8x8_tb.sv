// Unit bench of recon8x8 with the shared quantizer, against the Python golden
module recon8x8_tb;
  import venc_pkg::*;

  localparam int MAX_BLOCKS = 4096;
  localparam int CYCLE_LIMIT = 400000;
  localparam int BLOCK_CYCLES = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // recon8x8
  logic ready;
  logic valid = 1'b0;
  logic [1:0] quarter = '0;
  logic [15:0][SAMPLE_BITS-1:0] pred = '0;
  logic [15:0][SAMPLE_BITS-1:0] src = '0;
  logic [3:0] qp_div6 = '0;
  logic [2:0] qp_mod6 = '0;
  logic [7:0] tag = '0;
  logic lvl_ready = 1'b1;
  logic lvl_valid;
  logic [1:0] lvl_group;
  logic [15:0][LEVEL_BITS-1:0] levels;
  logic [7:0] lvl_tag;
  logic lvl_valid_next;
  logic [7:0] lvl_tag_next;
  logic rec_valid;
  logic [1:0] rec_group;
  logic [15:0][SAMPLE_BITS-1:0] recon;
  logic [7:0] rec_tag;

  // quant
  logic loop_next = 1'b0;
  logic [3:0] loop_div6 = '0;
  logic [2:0] loop_mod6 = '0;
  logic [15:0][16:0] loop_coef = '0;
  logic block8_req;
  logic block8_odd;
  logic [15:0][16:0] block8_coef;
  logic block8_grant;
  logic block8_scale_req;
  logic block8_scale_odd;
  logic [15:0][LEVEL_BITS-1:0] block8_scale_levels;
  logic block8_scale_grant;
  logic [3:0] block8_div6;
  logic [2:0] block8_mod6;
  logic dc_grant;
  logic dc_scale_grant;
  logic [15:0][LEVEL_BITS-1:0] quant_levels;
  logic levels_loop;
  logic levels_block8;
  logic levels_dc;
  logic [15:0][18:0] quant_scaled;
  logic scaled_loop;
  logic scaled_block8;
  logic scaled_dc;

  recon8x8 dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ready               (ready),
    .valid               (valid),
    .quarter             (quarter),
    .pred                (pred),
    .src                 (src),
    .qp_div6             (qp_div6),
    .qp_mod6             (qp_mod6),
    .tag                 (tag),
    .lvl_ready           (lvl_ready),
    .lvl_valid           (lvl_valid),
    .lvl_group           (lvl_group),
    .levels              (levels),
    .lvl_tag             (lvl_tag),
    .lvl_valid_next      (lvl_valid_next),
    .lvl_tag_next        (lvl_tag_next),
    .rec_valid           (rec_valid),
    .rec_group           (rec_group),
    .recon               (recon),
    .rec_tag             (rec_tag),
    .block8_req          (block8_req),
    .block8_odd          (block8_odd),
    .block8_coef         (block8_coef),
    .block8_grant        (block8_grant),
    .block8_scale_req    (block8_scale_req),
    .block8_scale_odd    (block8_scale_odd),
    .block8_scale_levels (block8_scale_levels),
    .block8_scale_grant  (block8_scale_grant),
    .block8_div6         (block8_div6),
    .block8_mod6         (block8_mod6),
    .quant_levels        (quant_levels),
    .quant_levels_block8 (levels_block8),
    .quant_scaled        (quant_scaled),
    .quant_scaled_block8 (scaled_block8)
  );

  quant u_quant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .loop_next           (loop_next),
    .loop_div6           (loop_div6),
    .loop_mod6           (loop_mod6),
    .loop_coef           (loop_coef),
    .block8_req          (block8_req),
    .block8_odd          (block8_odd),
    .block8_coef         (block8_coef),
    .block8_grant        (block8_grant),
    .block8_scale_req    (block8_scale_req),
    .block8_scale_odd    (block8_scale_odd),
    .block8_scale_levels (block8_scale_levels),
    .block8_scale_grant  (block8_scale_grant),
    .block8_div6         (block8_div6),
    .block8_mod6         (block8_mod6),
    .dc_req              (1'b0),
    .dc_coef             ('0),
    .dc_grant            (dc_grant),
    .dc_scale_req        (1'b0),
    .dc_scale_in         ('0),
    .dc_scale_grant      (dc_scale_grant),
    .dc_div6             (4'd0),
    .dc_mod6             (3'd0),
    .levels              (quant_levels),
    .levels_loop         (levels_loop),
    .levels_block8       (levels_block8),
    .levels_dc           (levels_dc),
    .scaled              (quant_scaled),
    .scaled_loop         (scaled_loop),
    .scaled_block8       (scaled_block8),
    .scaled_dc           (scaled_dc)
  );

  logic [334:0] stimulus [4 * MAX_BLOCKS];
  logic [423:0] expected [4 * MAX_BLOCKS];
  int start_cycle [MAX_BLOCKS];
  int block_count;
  int lvl_seen = 0;
  int rec_seen = 0;
  int scale_seen = 0;
  int scale_pair = 0;
  int scale_group = 0;
  int errors = 0;
  int cycle = 0;
  int run = 0;
  int traffic = 0;
  int worst [2] = '{0, 0};
  int spacing_least = CYCLE_LIMIT;
  int last_start = -1;
  int lvl_held = 0;
  int loop_issues = 0;
  int busy_percent = 0;
  int ready_percent = 100;
  logic lvl_valid_ahead = 1'b0;
  logic [7:0] lvl_tag_ahead = '0;
  string vectors;

  task automatic fail(input string message);
    errors++;
    if (errors < 12)
      $display("run %0d cycle %0d: %s", run, cycle, message);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // The look-ahead holds for every cycle in which lvl_ready is high
  always @(posedge clk) begin
    if (rst_n) begin
      if (lvl_valid !== (lvl_valid_ahead && lvl_ready))
        fail($sformatf("lvl_valid %b, look-ahead %b with lvl_ready %b", lvl_valid, lvl_valid_ahead, lvl_ready));
      if (lvl_valid && lvl_tag !== lvl_tag_ahead)
        fail($sformatf("lvl_tag %h, look-ahead %h", lvl_tag, lvl_tag_ahead));
      if (!lvl_ready && lvl_valid_ahead)
        lvl_held++;
    end
    lvl_valid_ahead <= rst_n && lvl_valid_next;
    lvl_tag_ahead <= lvl_tag_next;
  end

  // Level groups in block order, row pairs 0..3
  always @(posedge clk) begin
    if (rst_n && lvl_valid) begin
      if (lvl_seen >= 4 * block_count) begin
        fail("level group after the last block");
      end else if (lvl_group !== 2'(lvl_seen % 4) || lvl_tag !== expected[lvl_seen][423:416]
                   || levels !== expected[lvl_seen][415:160]) begin
        fail($sformatf("levels %0d: group %0d tag %h %h, expected %h", lvl_seen, lvl_group, lvl_tag, levels,
                       expected[lvl_seen][423:160]));
      end
      lvl_seen++;
    end
  end

  // Scaling operands in the grant cycle, row pairs 0, 1, 3, 2 of each block
  always @(posedge clk) begin
    if (rst_n && block8_scale_grant) begin
      scale_pair = (scale_seen % 4) ^ ((scale_seen % 4) >> 1);
      scale_group = 4 * (scale_seen / 4) + scale_pair;
      if (scale_seen >= 4 * block_count)
        fail("scaling grant after the last block");
      else if (block8_scale_levels !== expected[scale_group][415:160])
        fail($sformatf("scaling operand %0d: %h, expected row pair %0d %h", scale_seen, block8_scale_levels,
                       scale_pair, expected[scale_group][415:160]));
      scale_seen++;
    end
  end

  // Reconstruction in block order, column pairs 0..3, and the block time
  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      if (rec_seen >= 4 * block_count) begin
        fail("reconstruction after the last block");
      end else begin
        if (rec_group !== 2'(rec_seen % 4) || rec_tag !== expected[rec_seen][423:416]
            || recon !== expected[rec_seen][159:0])
          fail($sformatf("recon %0d: pair %0d tag %h %h, expected %h", rec_seen, rec_group, rec_tag, recon,
                         expected[rec_seen][159:0]));
        if (rec_seen % 4 == 3 && cycle - start_cycle[rec_seen / 4] > worst[run])
          worst[run] = cycle - start_cycle[rec_seen / 4];
      end
      rec_seen++;
    end
  end

  // The 4x4 loop on quant, and stage E's lvl_ready, each at a load that changes every 64 cycles or so
  always @(negedge clk) begin
    if (traffic != 0) begin
      if ($urandom_range(63) == 0)
        busy_percent = $urandom_range(3) * 30;
      if ($urandom_range(63) == 0)
        ready_percent = 100 - $urandom_range(3) * 30;
      loop_next = $urandom_range(99) < busy_percent;
      lvl_ready = $urandom_range(99) < ready_percent;
      loop_div6 = 4'($urandom_range(10));
      loop_mod6 = 3'($urandom_range(5));
      for (int k = 0; k < 16; k++)
        loop_coef[k] = 17'($urandom);
      if (loop_next)
        loop_issues++;
    end else begin
      loop_next = 1'b0;
      lvl_ready = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("recon8x8: watchdog at cycle %0d, %0d level groups and %0d pairs seen", cycle, lvl_seen,
               rec_seen);
      $display("UNIT FAIL recon8x8 (watchdog)");
      $finish;
    end
  end

  // One pass over every block. Quarter 0 goes out as soon as ready allows, or after a random gap.
  task automatic send_blocks();
    lvl_seen = 0;
    rec_seen = 0;
    scale_seen = 0;
    last_start = -1;
    for (int n = 0; n < block_count; n++) begin
      if ($urandom_range(3) == 0)
        repeat ($urandom_range(30)) @(negedge clk);
      while (!ready)
        @(negedge clk);
      start_cycle[n] = cycle;
      if (last_start >= 0 && cycle - last_start < spacing_least)
        spacing_least = cycle - last_start;
      last_start = cycle;
      for (int q = 0; q < 4; q++) begin
        {tag, qp_div6, qp_mod6, src, pred} = stimulus[4 * n + q];
        quarter = 2'(q);
        valid = 1'b1;
        @(negedge clk);
      end
      valid = 1'b0;
      quarter = 2'($urandom);
    end
    while (rec_seen < 4 * block_count || lvl_seen < 4 * block_count)
      @(negedge clk);
    repeat (40) @(negedge clk);
    if (lvl_seen != 4 * block_count || rec_seen != 4 * block_count)
      fail($sformatf("level groups %0d, pairs %0d, of %0d", lvl_seen, rec_seen, 4 * block_count));
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("blocks=%d", block_count))
      $fatal(1, "no +blocks");
    $readmemh({vectors, "/recon8x8_stim.hex"}, stimulus, 0, 4 * block_count - 1);
    $readmemh({vectors, "/recon8x8_out.hex"}, expected, 0, 4 * block_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Run 0: quant serves recon8x8 alone and stage E always takes the levels
    run = 0;
    traffic = 0;
    send_blocks();
    if (worst[0] > BLOCK_CYCLES)
      fail($sformatf("block time %0d cycles with quant free, limit %0d", worst[0], BLOCK_CYCLES));

    // Run 1: random loop issues and random lvl_ready
    run = 1;
    traffic = 1;
    send_blocks();
    traffic = 0;
    if (lvl_held == 0)
      fail("lvl_ready never held a level group");

    $display("recon8x8: %0d blocks twice, %0d loop issues in run 1", block_count, loop_issues);
    $display("FIGURE recon8x8_block_cycles %0d", worst[0]);
    $display("FIGURE recon8x8_block_cycles_traffic %0d", worst[1]);
    $display("FIGURE recon8x8_block_spacing %0d", spacing_least);
    if (errors == 0)
      $display("UNIT PASS recon8x8");
    else
      $display("UNIT FAIL recon8x8 (%0d errors)", errors);
    $finish;
  end

endmodule
