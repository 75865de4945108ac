// Unit bench of bits_bound against the Python golden
module bits_bound_tb;
  import venc_pkg::*;

  localparam int MAX_INPUTS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic valid = 1'b0;
  logic [15:0][LEVEL_BITS-1:0] levels = '0;
  logic [4:0] list_len = '0;
  logic group = 1'b0;
  logic [1:0] group_part = '0;
  logic [7:0] tag = '0;
  logic bound_valid;
  logic [11:0] bound;
  logic [7:0] bound_tag;

  bits_bound dut (.*);

  logic [271:0] stimulus [MAX_INPUTS];
  logic [19:0] expected [MAX_INPUTS];
  int input_count;
  int bound_count;
  int seen = 0;
  int errors = 0;
  int gap_percent;
  string vectors;

  always @(posedge clk) begin
    if (rst_n && bound_valid) begin
      if ({bound_tag, bound} !== expected[seen]) begin
        errors++;
        if (errors < 10)
          $display("bound %0d: got tag %h bound %0d, expected tag %h bound %0d", seen, bound_tag, bound,
                   expected[seen][19:12], expected[seen][11:0]);
      end
      seen++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("inputs=%d", input_count))
      $fatal(1, "no +inputs");
    if (!$value$plusargs("bounds=%d", bound_count))
      $fatal(1, "no +bounds");
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 25;
    $readmemh({vectors, "/bits_bound_stim.hex"}, stimulus, 0, input_count - 1);
    $readmemh({vectors, "/bits_bound_out.hex"}, expected, 0, bound_count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < input_count; n++) begin
      while ($urandom_range(99) < gap_percent) begin
        valid = 1'b0;
        @(negedge clk);
      end
      {tag, group, group_part, list_len, levels} = stimulus[n];
      valid = 1'b1;
      @(negedge clk);
    end
    valid = 1'b0;
    repeat (10) @(negedge clk);

    if (seen != bound_count) begin
      errors++;
      $display("%0d bounds of %0d", seen, bound_count);
    end
    $display("bits_bound: %0d inputs, %0d bounds", input_count, bound_count);
    if (errors == 0)
      $display("UNIT PASS bits_bound");
    else
      $display("UNIT FAIL bits_bound (%0d errors)", errors);
    $finish;
  end

endmodule
