// Scan shift through every chain of the placed venc netlist
`timescale 1ns/1ps

module venc_scan_tb;
  localparam int Chains = 8;
  localparam int Walk = 16;
  localparam int Extra = 200;
  localparam int Window = 64;
  localparam int MaxCycles = 16384;

  // Both clocks run in phase at the 25 MHz shift rate.
  logic core_clk = 1'b0;
  logic transport_clk = 1'b0;

  always #20 core_clk = ~core_clk;
  always #20 transport_clk = ~transport_clk;

  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire [31:0] bs_data;
  wire bs_valid;
  wire bs_last;
  wire src_ready;

  venc dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .src_valid       (1'b0),
    .src_ready       (src_ready),
    .src_data        (32'd0),
    .transport_clk   (transport_clk),
    .transport_rst_n (1'b1),
    .bs_valid        (bs_valid),
    .bs_ready        (1'b0),
    .bs_data         (bs_data),
    .bs_last         (bs_last),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int lengths [Chains];
  bit sent [Chains][MaxCycles];
  bit seen [Chains][MaxCycles];

  // Measured delay from the tail of the run, or -1 when no delay fits
  function automatic int measured_delay(int chain, int cycles);
    for (int delay = 0; delay <= cycles - Window; delay++) begin
      bit fits;
      fits = 1'b1;
      for (int t = cycles - Window; t < cycles && fits; t++)
        if (seen[chain][t] != sent[chain][t - delay])
          fits = 1'b0;
      if (fits)
        return delay;
    end
    return -1;
  endfunction

  int cycles;
  int errors;
  int unknowns;
  int mismatches;
  int length;
  logic [31:0] lfsr;

  initial begin
    cycles = 0;
    errors = 0;
    unknowns = 0;

    // Expected lengths from the database
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length)) begin
        $display("ERROR no +chain_length%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] + Extra > cycles)
        cycles = lengths[chain] + Extra;
    end
    if (cycles > MaxCycles) begin
      $display("ERROR %0d cycles needed, the testbench holds %0d", cycles, MaxCycles);
      $display("SCAN FAIL");
      $finish;
    end

    // A walking one across the eight inputs, then a pseudo-random stream for each chain
    for (int chain = 0; chain < Chains; chain++) begin
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < Walk) begin
          sent[chain][t] = (t % Chains) == chain;
        end else begin
          sent[chain][t] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
        end
      end
    end

    // Shift
    // The inputs change on the falling edge, and the outputs are read just before it.
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][t] = scan_out[chain];
        if (t >= lengths[chain] && $isunknown(scan_out[chain])) begin
          if (unknowns < 10)
            $display("ERROR chain %0d cycle %0d: scan_out is %b", chain, t, scan_out[chain]);
          unknowns++;
        end
      end
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = sent[chain][t];
    end

    // Every bit after the chain's own delay
    for (int chain = 0; chain < Chains; chain++) begin
      mismatches = 0;
      for (int t = lengths[chain]; t < cycles; t++) begin
        if (seen[chain][t] != sent[chain][t - lengths[chain]]) begin
          if (mismatches < 5)
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, t, seen[chain][t],
                     sent[chain][t - lengths[chain]]);
          mismatches++;
        end
      end
      $display("chain %0d: length %0d, measured %0d, %0d bits checked, %0d mismatches", chain,
               lengths[chain], measured_delay(chain, cycles), cycles - lengths[chain], mismatches);
      errors += mismatches;
    end

    if (errors == 0 && unknowns == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d mismatches, %0d unknown)", errors, unknowns);
    $finish;
  end
endmodule
