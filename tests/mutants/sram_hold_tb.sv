// SRAM wrapper read ports: read data two edges after the address, held until the next read
`timescale 1ns/1ps

module sram_hold_tb;

  logic        clk = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [7:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [7:0]  p1_addr = '0;
  logic [31:0] p1_rdata;

  sram_256x32 #(
    .USE_PORT1 (1'b1)
  ) dut (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_wmask (4'hf),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  always #6.6665 clk = ~clk;

  logic [31:0] memory [256];
  logic [31:0] expected0 [2];
  logic [31:0] expected1 [2];
  logic        known0 [2];
  logic        known1 [2];
  int errors = 0;
  int checks = 0;
  int writes_between = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    int kind;

    // written words first, so that every read returns a known value
    for (int a = 0; a < 16; a++) begin
      memory[a] = $urandom();
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 8'(a);
      p0_wdata = memory[a];
      step();
    end
    p0_en = 1'b0;
    p0_we = 1'b0;
    for (int s = 0; s < 2; s++) begin
      known0[s] = 1'b0;
      known1[s] = 1'b0;
    end
    step();

    // Random reads, writes and idle cycles on port 0 beside reads on port 1. A write never
    // meets a port 1 read of its own address.
    for (int cycle = 0; cycle < 4000; cycle++) begin
      kind = $urandom_range(0, 2);
      p0_en = kind != 0;
      p0_we = kind == 2;
      p0_addr = 8'($urandom_range(0, 15));
      p0_wdata = $urandom();
      p1_en = $urandom_range(0, 1) == 1;
      p1_addr = 8'($urandom_range(0, 15));
      if (p0_we && p1_en && p1_addr == p0_addr) begin
        p1_addr = p1_addr ^ 8'd1;
      end

      // expected read data after the second edge, or the held value
      expected0[0] = (p0_en && !p0_we) ? memory[p0_addr] : expected0[1];
      known0[0] = (p0_en && !p0_we) || known0[1];
      expected1[0] = p1_en ? memory[p1_addr] : expected1[1];
      known1[0] = p1_en || known1[1];
      if (p0_en && p0_we) begin
        memory[p0_addr] = p0_wdata;
        writes_between++;
      end
      step();

      if (known0[1]) begin
        checks++;
        if (p0_rdata !== expected0[1]) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: port 0 read data %h, expected %h", cycle, p0_rdata, expected0[1]);
          end
        end
      end
      if (known1[1] && p1_rdata !== expected1[1]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL cycle %0d: port 1 read data %h, expected %h", cycle, p1_rdata, expected1[1]);
        end
      end
      expected0[1] = expected0[0];
      known0[1] = known0[0];
      expected1[1] = expected1[0];
      known1[1] = known1[0];
    end

    if (errors == 0 && checks > 0 && writes_between > 0) begin
      $display("PASS sram_256x32 read hold, %0d checks", checks);
    end else begin
      $display("FAIL sram_256x32 read hold with %0d errors", errors);
    end
    $finish;
  end

endmodule
