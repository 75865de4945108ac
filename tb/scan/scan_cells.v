// Cells that the Liberty functions leave out, for the scan shift simulation

// Clock gate with test enable. The latch is open while CLK is low.
module sky130_fd_sc_hd__sdlclkp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// SRAM stub. No macro pin is on a chain, so the read data are tied low.
module sky130_sram_1kbyte_1rw1r_32x256_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output [31:0] dout1;

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
