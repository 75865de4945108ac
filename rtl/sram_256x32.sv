// 256x32 SRAM macro with a capture register on each read port
module sram_256x32 #(
  parameter bit USE_PORT1 = 1'b0
) (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] ram_dout0;
  logic [31:0] ram_dout1;
  logic        ram_clk1;
  logic        ram_csb1;
  logic [7:0]  ram_addr1;

  // An unused port keeps its clock, so that its input registers are timed like the others;
  // csb1 held high keeps it idle.
  assign ram_clk1 = clk;
  assign ram_csb1 = USE_PORT1 ? ~p1_en : 1'b1;
  assign ram_addr1 = USE_PORT1 ? p1_addr : 8'd0;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (ram_dout0),
    .clk1   (ram_clk1),
    .csb1   (ram_csb1),
    .addr1  (ram_addr1),
    .dout1  (ram_dout1)
  );

  // Read data is valid from the falling edge after the address edge and
  // unknown soon after the next rising edge, so it is captured right there.
  logic p0_read_pending;

  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en & ~p0_we;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= ram_dout0;
    end
  end

  if (USE_PORT1) begin : g_port1
    logic p1_read_pending;

    always_ff @(posedge clk) begin
      p1_read_pending <= p1_en;
    end

    always_ff @(posedge clk) begin
      if (p1_read_pending) begin
        p1_rdata <= ram_dout1;
      end
    end
  end else begin : g_port1_off
    assign p1_rdata = 32'd0;
  end

endmodule
