// Level buffers LS0 and LS1: stage E writes one, stage C reads the other
module level_buf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ls_wr_en,
  input  logic        ls_wr_sel,
  input  logic [7:0]  ls_wr_addr,
  input  logic [31:0] ls_wr_data,

  input  logic        ls_rd_en,
  input  logic        ls_rd_sel,
  input  logic [7:0]  ls_rd_addr,
  output logic [31:0] ls_rd_data
);

  logic [1:0]  write;
  logic [1:0]  port0_en;
  logic [7:0]  port0_addr [2];
  logic [31:0] port0_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign write[b] = ls_wr_en & (ls_wr_sel == 1'(b));
    assign port0_en[b] = write[b] | (ls_rd_en & (ls_rd_sel == 1'(b)));
    assign port0_addr[b] = write[b] ? ls_wr_addr : ls_rd_addr;
  end

  sram_256x32 u_ls0 (
    .clk      (clk),
    .p0_en    (port0_en[0]),
    .p0_we    (write[0]),
    .p0_wmask (4'hf),
    .p0_addr  (port0_addr[0]),
    .p0_wdata (ls_wr_data),
    .p0_rdata (port0_rdata[0]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  sram_256x32 u_ls1 (
    .clk      (clk),
    .p0_en    (port0_en[1]),
    .p0_we    (write[1]),
    .p0_wmask (4'hf),
    .p0_addr  (port0_addr[1]),
    .p0_wdata (ls_wr_data),
    .p0_rdata (port0_rdata[1]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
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
      read_pending <= ls_rd_en;
      if (ls_rd_en) begin
        read_sel_issued <= ls_rd_sel;
      end
      if (read_pending) begin
        read_sel <= read_sel_issued;
      end
    end
  end

  assign ls_rd_data = port0_rdata[read_sel];

  // Checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(ls_wr_en && ls_rd_en && (ls_wr_sel == ls_rd_sel)));
    end
  end

endmodule
