// Source block register of stage E: the current macroblock's 512 samples
module enc_seq_src (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load_start,
  input  logic              sb_sel,
  output logic [6:0]        loaded_pairs,

  input  logic              copy_en,
  input  logic [7:0]        copy_addr,

  output logic              sb_rd_en,
  output logic              sb_rd_sel,
  output logic [7:0]        sb_rd_addr0,
  output logic [7:0]        sb_rd_addr1,
  input  logic [31:0]       sb_rd_data0,
  input  logic [31:0]       sb_rd_data1,

  input  logic              blk_read,
  input  logic [4:0]        blk_sel,
  output logic [15:0][9:0]  blk_data,

  output logic [15:0][9:0]  bottom_y,
  output logic [15:0][9:0]  right_y,
  output logic [7:0][9:0]   bottom_cb,
  output logic [7:0][9:0]   bottom_cr,
  output logic [15:0][9:0]  right_cb,
  output logic [15:0][9:0]  right_cr
);

  localparam int PAIRS = 86;

  logic       loading;
  logic [6:0] issue_pair;
  logic       arrive_valid_d1;
  logic       arrive_valid_d2;
  logic [6:0] arrive_pair_d1;
  logic [6:0] arrive_pair_d2;

  // Read sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      issue_pair <= 7'd0;
      sb_rd_sel <= 1'b0;
    end else if (load_start) begin
      loading <= 1'b1;
      issue_pair <= 7'd0;
      sb_rd_sel <= sb_sel;
    end else if (loading) begin
      issue_pair <= issue_pair + 7'd1;
      if (issue_pair == 7'(PAIRS - 1)) begin
        loading <= 1'b0;
      end
    end
  end

  assign sb_rd_en = loading | copy_en;
  assign sb_rd_addr0 = copy_en ? copy_addr : {issue_pair, 1'b0};
  assign sb_rd_addr1 = {issue_pair, 1'b1};

  // Read data comes back two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid_d1 <= 1'b0;
      arrive_valid_d2 <= 1'b0;
      arrive_pair_d1 <= 7'd0;
      arrive_pair_d2 <= 7'd0;
    end else begin
      arrive_valid_d1 <= loading;
      arrive_valid_d2 <= arrive_valid_d1;
      arrive_pair_d1 <= issue_pair;
      arrive_pair_d2 <= arrive_pair_d1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_pairs <= 7'd0;
    end else if (load_start) begin
      loaded_pairs <= 7'd0;
    end else if (arrive_valid_d2) begin
      loaded_pairs <= arrive_pair_d2 + 7'd1;
    end
  end

  // Sample store, one gated group of six samples per word pair
  logic [9:0] sample [512];
  logic [5:0][9:0] pair_samples;

  assign pair_samples = {sb_rd_data1[29:0], sb_rd_data0[29:0]};

  for (genvar g = 0; g < PAIRS; g++) begin : g_group
    localparam int SLOTS = (6 * g + 6 <= 512) ? 6 : 512 - 6 * g;

    logic                  group_clk;
    logic [SLOTS-1:0][9:0] group_samples;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive_valid_d2 & (arrive_pair_d2 == 7'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_samples <= pair_samples[SLOTS-1:0];
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign sample[6 * g + s] = group_samples[s];
    end
  end

  // 4x4 blocks: 0..15 luma in raster order, 16..23 Cb and 24..31 Cr in raster order of the 2x4
  logic [15:0][9:0] block [32];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          block[b][4 * i + j] = sample[((b / 4) * 4 + i) * 16 + (b % 4) * 4 + j];
        end
      end
    end
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          block[16 + b][4 * i + j] = sample[256 + (b / 8) * 128 + (((b % 8) / 2) * 4 + i) * 8 + (b % 2) * 4 + j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_read) begin
      blk_data <= block[blk_sel];
    end
  end

  // Edges of the source, used as the reconstruction of an I_PCM macroblock
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      bottom_y[n] = sample[240 + n];
      right_y[n] = sample[16 * n + 15];
      right_cb[n] = sample[256 + 8 * n + 7];
      right_cr[n] = sample[384 + 8 * n + 7];
    end
    for (int n = 0; n < 8; n++) begin
      bottom_cb[n] = sample[256 + 120 + n];
      bottom_cr[n] = sample[384 + 120 + n];
    end
  end

endmodule
