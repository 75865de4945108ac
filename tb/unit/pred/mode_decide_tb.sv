// mode_decide against a direct SATD computation, at the LANES it is built with
`timescale 1ns/1ps

module mode_decide_tb;

  parameter int LANES = 16;
  localparam int LATENCY = 5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              valid_in = 1'b0;
  logic              ready;
  logic [15:0][9:0]  pred = '0;
  logic [15:0][9:0]  src = '0;
  logic [7:0]        tag_in = '0;
  logic              valid_out;
  logic [17:0]       satd;
  logic [7:0]        tag_out;

  mode_decide #(.LANES(LANES)) dut (.*);

  always #6.6665 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int taken = 0;
  int cycle = 0;
  int limit = LATENCY;
  int worst = 0;
  int take_cycle [256];
  logic [17:0] expected [256];

  // SATD4 = (sum of |H r H|) >> 1
  function automatic logic [17:0] direct_satd(input logic [15:0][9:0] p, input logic [15:0][9:0] s);
    int h [4][4] = '{'{1, 1, 1, 1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}, '{1, -1, 1, -1}};
    int r [4][4];
    int t [4][4];
    int total;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        r[i][j] = int'(s[4*i+j]) - int'(p[4*i+j]);
      end
    end
    total = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        int acc;
        acc = 0;
        for (int k = 0; k < 4; k++) begin
          for (int l = 0; l < 4; l++) begin
            acc += h[i][k] * r[k][l] * h[l][j];
          end
        end
        t[i][j] = acc;
        total += (acc < 0) ? -acc : acc;
      end
    end
    return 18'(total >> 1);
  endfunction

  function automatic logic [9:0] sample(input int style);
    case (style)
      0: return 10'($urandom_range(1023));
      1: return ($urandom_range(1) != 0) ? 10'd1023 : 10'd0;
      default: return 10'(500 + $urandom_range(20));
    endcase
  endfunction

  // outputs
  always @(posedge clk) begin
    #1;
    if (rst_n && valid_out) begin
      checked++;
      if (cycle - take_cycle[tag_out] > worst) begin
        worst = cycle - take_cycle[tag_out];
      end
      if (satd !== expected[tag_out] || cycle - take_cycle[tag_out] != limit) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL tag %0d satd %0d expected %0d after %0d cycles", tag_out, satd,
                   expected[tag_out], cycle - take_cycle[tag_out]);
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("latency=%d", limit));
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int block = 0; block < 2000; block++) begin
      int style_p;
      int style_s;
      style_p = $urandom_range(2);
      style_s = $urandom_range(2);
      for (int i = 0; i < 16; i++) begin
        pred[i] = sample(style_p);
        src[i] = sample(style_s);
      end
      if (block == 0) begin
        pred = '0;
        src = {16{10'd1023}};
      end
      tag_in = 8'(block);
      expected[block % 256] = direct_satd(pred, src);
      valid_in = 1'b1;
      do begin
        @(posedge clk);
      end while (!ready);
      take_cycle[block % 256] = cycle;
      taken++;
      #1;
      valid_in = 1'b0;
      if ($urandom_range(3) == 0) begin
        @(posedge clk);
        #1;
      end
    end
    repeat (LATENCY + 2) begin
      @(posedge clk);
    end
    #2;
    // counted in cycles from the issue cycle to the first cycle of valid_out
    $display("FIGURE satd_latency %0d", worst);
    $display("mode_decide LANES %0d: %0d blocks, %0d checked", LANES, taken, checked);
    if (errors == 0 && checked == taken) begin
      $display("PASS mode_decide");
    end else begin
      $fatal(1, "FAIL mode_decide with %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

endmodule
