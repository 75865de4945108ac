// Saturation and rounding of the quantizer lane at a width the loop itself never reaches
module quant_fwd_tb;

  localparam int MAX_CASES = 4096;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [18:0] coef = '0;
  logic [13:0] mf = '0;
  logic [3:0] div6 = '0;
  logic [15:0] level;

  quant_fwd #(
    .COEF_BITS (19),
    .MF_BITS (14),
    .QBITS_BASE (15)
  ) dut (
    .clk (clk),
    .coef (coef),
    .mf (mf),
    .div6 (div6),
    .level (level)
  );

  logic [36:0] stimulus [MAX_CASES];
  logic [15:0] expected [MAX_CASES];
  int case_count;
  int errors = 0;
  int saturated = 0;
  string vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("cases=%d", case_count))
      $fatal(1, "no +cases");
    $readmemh({vectors, "/quant_fwd_stim.hex"}, stimulus, 0, case_count - 1);
    $readmemh({vectors, "/quant_fwd_out.hex"}, expected, 0, case_count - 1);

    for (int n = 0; n < case_count + 3; n++) begin
      @(negedge clk);
      if (n >= 3) begin
        if (level !== expected[n-3]) begin
          errors++;
          if (errors < 10)
            $display("case %0d: got %0d, expected %0d", n - 3, $signed(level), $signed(expected[n-3]));
        end
        if (expected[n-3] == 16'h7fff || expected[n-3] == 16'h8000)
          saturated++;
      end
      if (n < case_count)
        {div6, mf, coef} = stimulus[n];
    end

    $display("quant_fwd: %0d cases, %0d saturated", case_count, saturated);
    if (errors == 0 && saturated > 0)
      $display("UNIT PASS quant_fwd");
    else
      $display("UNIT FAIL quant_fwd (%0d errors)", errors);
    $finish;
  end

endmodule
