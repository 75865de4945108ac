// Stage C with its inputs held to mb_ctrl's handshake, for the proofs of stage C changes
module cavlc_env
  import venc_pkg::*;
  import cavlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        c_start,
  input  logic        c_ls_sel,
  input  mb_rec_t     c_rec,
  output logic        c_done,
  input  pic_cfg_t    cfg,
  output logic        ls_rd_en,
  output logic        ls_rd_sel,
  output logic [7:0]  ls_rd_addr,
  input  logic [31:0] ls_rd_data,
  output logic        fifo_wr_en,
  output logic [31:0] fifo_wr_data,
  output logic        fifo_wr_last,
  input  logic        fifo_full,
  input  logic        bs_flush,
  output logic        c_pic_done,
  output logic        c_pic_done_idx
);

  cavlc dut (.*);

  // mb_ctrl loads c_rec in the cycle before c_start, and starts again only after c_done
  logic    open;
  mb_rec_t rec_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (c_start) begin
      open <= 1'b1;
    end else if (c_done) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rec_held <= c_rec;
  end

  always_comb begin
    if (rst_n) begin
      assume (!(c_start && open));
      assume (c_start || c_rec == rec_held);
    end
  end

endmodule
