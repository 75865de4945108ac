// Unit bench of dc_xform against the Python golden
module dc_xform_tb;
  import venc_pkg::*;

  localparam int MAX_CASES = 2048;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic in_valid = 1'b0;
  logic [3:0] in_pos = '0;
  logic signed [15:0] in_dc = '0;
  logic start = 1'b0;
  logic chroma = 1'b0;
  logic [3:0] qp_div6 = '0;
  logic [2:0] qp_mod6 = '0;
  logic busy;
  logic done;
  logic [15:0][LEVEL_BITS-1:0] levels;
  logic [15:0][18:0] dc_out;

  logic dc_req;
  logic [15:0][19:0] dc_coef;
  logic dc_grant;
  logic dc_scale_req;
  logic [15:0][19:0] dc_scale_in;
  logic dc_scale_grant;
  logic [3:0] dc_div6;
  logic [2:0] dc_mod6;
  logic [15:0][LEVEL_BITS-1:0] quant_levels;
  logic quant_levels_dc;
  logic [15:0][18:0] quant_scaled;
  logic quant_scaled_dc;

  dc_xform dut (.*);

  quant u_quant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .loop_next           (1'b0),
    .loop_div6           ('0),
    .loop_mod6           ('0),
    .loop_coef           ('0),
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
    .dc_req              (dc_req),
    .dc_coef             (dc_coef),
    .dc_grant            (dc_grant),
    .dc_scale_req        (dc_scale_req),
    .dc_scale_in         (dc_scale_in),
    .dc_scale_grant      (dc_scale_grant),
    .dc_div6             (dc_div6),
    .dc_mod6             (dc_mod6),
    .levels              (quant_levels),
    .levels_loop         (),
    .levels_block8       (),
    .levels_dc           (quant_levels_dc),
    .scaled              (quant_scaled),
    .scaled_loop         (),
    .scaled_block8       (),
    .scaled_dc           (quant_scaled_dc)
  );

  logic [263:0] stimulus [MAX_CASES];
  logic [559:0] expected [MAX_CASES];
  logic [15:0][15:0] dc;
  int case_count;
  int errors = 0;
  int start_cycle;
  int cycle = 0;
  string vectors;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("cases=%d", case_count))
      $fatal(1, "no +cases");
    $readmemh({vectors, "/dc_xform_stim.hex"}, stimulus, 0, case_count - 1);
    $readmemh({vectors, "/dc_xform_out.hex"}, expected, 0, case_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < case_count; n++) begin
      {chroma, qp_div6, qp_mod6, dc} = stimulus[n];
      for (int k = 0; k < (chroma ? 8 : 16); k++) begin
        in_valid = 1'b1;
        in_pos = 4'(k);
        in_dc = dc[k];
        @(negedge clk);
      end
      in_valid = 1'b0;
      start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      start = 1'b0;
      while (!done)
        @(negedge clk);
      // With no other quantizer traffic the run takes exactly 12 cycles
      if (cycle - start_cycle != 12) begin
        errors++;
        $display("case %0d: done %0d cycles after start", n, cycle - start_cycle);
      end
      if ({levels, dc_out} !== expected[n]) begin
        errors++;
        if (errors < 10) begin
          $display("case %0d chroma %0d qp %0d:", n, chroma, 6 * qp_div6 + qp_mod6);
          $display("  levels got %h expected %h", levels, expected[n][559:304]);
          $display("  dc got %h expected %h", dc_out, expected[n][303:0]);
        end
      end
    end

    $display("dc_xform: %0d cases", case_count);
    if (errors == 0)
      $display("UNIT PASS dc_xform");
    else
      $display("UNIT FAIL dc_xform (%0d errors)", errors);
    $finish;
  end

endmodule
