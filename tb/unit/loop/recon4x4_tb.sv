// Unit bench of recon4x4 against the Python golden
module recon4x4_tb;
  import venc_pkg::*;

  localparam int MAX_BLOCKS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic valid = 1'b0;
  logic fwd_only = 1'b0;
  logic ac_only = 1'b0;
  logic [15:0][SAMPLE_BITS-1:0] pred = '0;
  logic [15:0][SAMPLE_BITS-1:0] src = '0;
  logic [3:0] qp_div6 = '0;
  logic [2:0] qp_mod6 = '0;
  logic signed [18:0] dc_in = '0;
  logic [7:0] tag = '0;
  logic fwd_valid;
  logic signed [15:0] fwd_dc;
  logic [7:0] fwd_tag;
  logic lvl_valid;
  logic [15:0][LEVEL_BITS-1:0] levels;
  logic [7:0] lvl_tag;
  logic rec_valid;
  logic [15:0][SAMPLE_BITS-1:0] recon;
  logic [7:0] rec_tag;

  logic quant_next;
  logic [3:0] quant_div6;
  logic [2:0] quant_mod6;
  logic [15:0][16:0] quant_coef;
  logic [15:0][LEVEL_BITS-1:0] quant_levels;
  logic [15:0][18:0] quant_scaled;

  recon4x4 dut (.*);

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

  logic [355:0] stimulus [MAX_BLOCKS];
  logic [23:0] expected_fwd [MAX_BLOCKS];
  logic [423:0] expected_loop [MAX_BLOCKS];
  int issue_cycle [MAX_BLOCKS];
  int block_count;
  int loop_count;
  int fwd_seen = 0;
  int lvl_seen = 0;
  int rec_seen = 0;
  int errors = 0;
  int cycle = 0;
  int loop_issued = 0;
  int gap_percent;
  string vectors;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Checks
  always @(posedge clk) begin
    if (rst_n && fwd_valid) begin
      if ({fwd_tag, fwd_dc} !== expected_fwd[fwd_seen]) begin
        errors++;
        if (errors < 10)
          $display("fwd %0d: got %h %h, expected %h", fwd_seen, fwd_tag, fwd_dc, expected_fwd[fwd_seen]);
      end
      fwd_seen++;
    end
    if (rst_n && lvl_valid) begin
      if ({lvl_tag, levels} !== expected_loop[lvl_seen][423:160]) begin
        errors++;
        if (errors < 10)
          $display("levels %0d: got %h %h, expected %h", lvl_seen, lvl_tag, levels, expected_loop[lvl_seen][423:160]);
      end
      lvl_seen++;
    end
    if (rst_n && rec_valid) begin
      if (rec_tag !== expected_loop[rec_seen][423:416] || recon !== expected_loop[rec_seen][159:0]) begin
        errors++;
        if (errors < 10)
          $display("recon %0d: got %h %h, expected %h", rec_seen, rec_tag, recon, expected_loop[rec_seen][159:0]);
      end
      if (cycle - issue_cycle[rec_seen] != 10) begin
        errors++;
        $display("recon %0d: %0d cycles after issue", rec_seen, cycle - issue_cycle[rec_seen]);
      end
      rec_seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("blocks=%d", block_count))
      $fatal(1, "no +blocks");
    if (!$value$plusargs("loop_blocks=%d", loop_count))
      $fatal(1, "no +loop_blocks");
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 30;
    $readmemh({vectors, "/recon4x4_stim.hex"}, stimulus, 0, block_count - 1);
    $readmemh({vectors, "/recon4x4_fwd.hex"}, expected_fwd, 0, block_count - 1);
    $readmemh({vectors, "/recon4x4_loop.hex"}, expected_loop, 0, loop_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < block_count; n++) begin
      while ($urandom_range(99) < gap_percent) begin
        valid = 1'b0;
        @(negedge clk);
      end
      {tag, fwd_only, ac_only, qp_div6, qp_mod6, dc_in, src, pred} = stimulus[n];
      valid = 1'b1;
      if (!fwd_only) begin
        issue_cycle[loop_issued] = cycle;
        loop_issued++;
      end
      @(negedge clk);
    end
    valid = 1'b0;
    repeat (20) @(negedge clk);

    if (fwd_seen != block_count || lvl_seen != loop_count || rec_seen != loop_count) begin
      errors++;
      $display("counts: fwd %0d of %0d, levels %0d and recon %0d of %0d",
               fwd_seen, block_count, lvl_seen, rec_seen, loop_count);
    end
    $display("recon4x4: %0d blocks, %0d reconstructed, gap %0d%%", block_count, loop_count, gap_percent);
    if (errors == 0)
      $display("UNIT PASS recon4x4");
    else
      $display("UNIT FAIL recon4x4 (%0d errors)", errors);
    $finish;
  end

endmodule
