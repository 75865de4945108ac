// Four-state reset check: no control output of venc stays unknown once both resets have acted
`timescale 1ns/1ps

module venc_x_tb;

  localparam real CORE_HALF_NS = 6.6665;
  localparam real TRANSPORT_HALF_NS = 10.0;
  localparam int RESET_TRANSPORT_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 400;

  logic core_clk;
  logic core_rst_n;
  logic src_valid;
  logic [31:0] src_data;
  logic transport_clk;
  logic transport_rst_n;
  logic bs_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire src_ready;
  wire bs_valid;
  wire [31:0] bs_data;
  wire bs_last;
  wire [7:0] scan_out;

  bit checking;
  int failures;
  int checks;

  venc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .transport_clk(transport_clk),
    .transport_rst_n(transport_rst_n),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_last(bs_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic check_outputs(string where);
    if (checking) begin
      checks++;
      if ((^{src_ready, bs_valid, bs_last, scan_out}) === 1'bx) begin
        failures++;
        if (failures <= 10) begin
          $display("unknown control output at %0t ps (%s): src_ready=%b bs_valid=%b bs_last=%b scan_out=%b",
                   $time, where, src_ready, bs_valid, bs_last, scan_out);
        end
      end
    end
  endtask

  // Clocks start out unknown too
  initial begin
    core_clk = 1'bx;
    #40;
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_NS);
      core_clk = ~core_clk;
    end
  end

  initial begin
    transport_clk = 1'bx;
    #43.7;
    transport_clk = 1'b0;
    forever begin
      #(TRANSPORT_HALF_NS);
      transport_clk = ~transport_clk;
    end
  end

  always @(core_clk) begin
    check_outputs("core_clk edge");
  end

  always @(transport_clk) begin
    check_outputs("transport_clk edge");
  end

  initial begin
    checking = 0;
    failures = 0;
    checks = 0;

    // Unknown on every input, with the clocks running for a while
    core_rst_n = 1'bx;
    transport_rst_n = 1'bx;
    src_valid = 1'bx;
    src_data = 'x;
    bs_ready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #100;

    // Both resets at their minimum length, idle functional inputs. Data inputs stay unknown,
    // because nothing may depend on them while their valid is low.
    core_rst_n = 1'b0;
    transport_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    src_valid = 1'b0;
    bs_ready = 1'b1;
    repeat (2) @(posedge transport_clk);
    #1;
    checking = 1;
    check_outputs("in reset");
    repeat (RESET_TRANSPORT_CYCLES - 2) @(posedge transport_clk);
    #3;
    core_rst_n = 1'b1;
    transport_rst_n = 1'b1;

    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    check_outputs("end");
    if (failures == 0 && checks > 0) begin
      $display("%0d checks, no unknown control output", checks);
      $display("FOUR-STATE PASS");
    end else begin
      $display("%0d of %0d checks found an unknown control output", failures, checks);
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
