// Source buffers SB0 and SB1: stage L writes one, stage E reads the other
module src_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sb_wr_en,
  input  logic        sb_wr_sel,
  input  logic [7:0]  sb_wr_addr,
  input  logic [31:0] sb_wr_data,

  input  logic        sb_rd_en,
  input  logic        sb_rd_sel,
  input  logic [7:0]  sb_rd_addr0,
  input  logic [7:0]  sb_rd_addr1,
  output logic [31:0] sb_rd_data0,
  output logic [31:0] sb_rd_data1
);

  logic [1:0]  write;
  logic [1:0]  read;
  logic [1:0]  port0_en;
  logic [7:0]  port0_addr [2];
  logic [31:0] port0_rdata [2];
  logic [31:0] port1_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write[b] = sb_wr_en & (sb_wr_sel == 1'(b));
    assign read[b] = sb_rd_en & (sb_rd_sel == 1'(b));
    assign port0_en[b] = write[b] | read[b];
    assign port0_addr[b] = write[b] ? sb_wr_addr : sb_rd_addr0;
  end

  sram_256x32 #(
    .USE_PORT1 (1'b1)
  ) u_sb0 (
    .clk      (clk),
    .p0_en    (port0_en[0]),
    .p0_we    (write[0]),
    .p0_wmask (4'hf),
    .p0_addr  (port0_addr[0]),
    .p0_wdata (sb_wr_data),
    .p0_rdata (port0_rdata[0]),
    .p1_en    (read[0]),
    .p1_addr  (sb_rd_addr1),
    .p1_rdata (port1_rdata[0])
  );

  sram_256x32 #(
    .USE_PORT1 (1'b1)
  ) u_sb1 (
    .clk      (clk),
    .p0_en    (port0_en[1]),
    .p0_we    (write[1]),
    .p0_wmask (4'hf),
    .p0_addr  (port0_addr[1]),
    .p0_wdata (sb_wr_data),
    .p0_rdata (port0_rdata[1]),
    .p1_en    (read[1]),
    .p1_addr  (sb_rd_addr1),
    .p1_rdata (port1_rdata[1])
  );

  // Read data select, two cycles behind the address
  logic read_pending;
  logic read_sel_issued;
  logic read_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_sel_issued <= 1'b0;
      read_sel <= 1'b0;
    end else begin
      read_pending <= sb_rd_en;
      if (sb_rd_en) begin
        read_sel_issued <= sb_rd_sel;
      end
      if (read_pending) begin
        read_sel <= read_sel_issued;
      end
    end
  end

  assign sb_rd_data0 = port0_rdata[read_sel];
  assign sb_rd_data1 = port1_rdata[read_sel];

  // Checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(sb_wr_en && sb_rd_en && (sb_wr_sel == sb_rd_sel)));
    end
  end

endmodule
