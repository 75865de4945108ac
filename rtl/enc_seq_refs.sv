// Reconstructed edges of the candidates and the predictor's reference samples
module enc_seq_refs
  import venc_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // macroblock neighbors
  input  logic [31:0][9:0]  above_y,
  input  logic [15:0][9:0]  above_c,
  input  logic [9:0]        above_left_y,
  input  logic [9:0]        above_left_cb,
  input  logic [9:0]        above_left_cr,
  input  logic              mb_left_avail,
  input  logic              mb_above_avail,
  input  logic              mb_above_right_avail,
  input  logic              mb_above_left_avail,

  // Intra_4x4 refs are registered with the request. The refs of a setup of another kind are
  // registered a cycle ahead of it, chosen by setup_sel (1 I8 block, 2 I16, 3 Cb, 4 Cr) and
  // for Intra_8x8 by the one-hot block index ref_blk8.
  input  logic              ref4_load,
  input  logic [3:0]        ref_raster4,
  output logic [3:0][9:0]   block_left,
  output logic [7:0][9:0]   block_top,
  output logic [9:0]        block_topleft,
  output logic              block_avail_left,
  output logic              block_avail_top,
  output logic              block_avail_topright,
  input  logic              setup_load,
  input  logic [2:0]        setup_sel,
  input  logic [3:0]        ref_blk8,
  output logic [15:0][9:0]  setup_left,
  output logic [15:0][9:0]  setup_top,
  output logic [9:0]        setup_topleft,
  output logic              setup_avail_left,
  output logic              setup_avail_top,
  output logic              setup_avail_topright,
  output logic              setup_avail_topleft,

  // reconstruction of 4x4 luma blocks (Intra_4x4 candidate, Intra_16x16 final), raster position
  input  logic              rec4_valid,
  input  logic [3:0]        rec4_raster,
  input  logic [15:0][9:0]  rec4_data,

  // reconstruction of the Intra_8x8 candidate, rows 2g and 2g+1 of 8x8 block b
  input  logic              rec8_valid,
  input  logic [1:0]        rec8_blk,
  input  logic [1:0]        rec8_group,
  input  logic [15:0][9:0]  rec8_data,

  // reconstruction of chroma 4x4 blocks
  input  logic              recc_valid,
  input  logic              recc_comp,
  input  logic [2:0]        recc_blk,
  input  logic [15:0][9:0]  recc_data,

  // final edges of the chosen type
  input  mb_kind_t          final_kind,
  input  logic [15:0][9:0]  src_bottom_y,
  input  logic [15:0][9:0]  src_right_y,
  input  logic [7:0][9:0]   src_bottom_cb,
  input  logic [7:0][9:0]   src_bottom_cr,
  input  logic [15:0][9:0]  src_right_cb,
  input  logic [15:0][9:0]  src_right_cr,
  input  logic              left_load,
  output logic [319:0]      wb_data
);

  // Edge registers
  logic [15:0][9:0] top_line4;
  logic [15:0][9:0] left_col4;
  logic [9:0]       corner4 [3][3];
  logic [15:0][9:0] top_line8;
  logic [15:0][9:0] left_col8;
  logic [9:0]       corner8;
  logic [15:0][9:0] chroma_right [2];
  logic [7:0][9:0]  chroma_bottom [2];
  logic [15:0][9:0] left_y;
  logic [15:0][9:0] left_cb;
  logic [15:0][9:0] left_cr;

  // Intra_4x4 and Intra_16x16 edges, one gated group per block row and column
  logic [1:0] rec4_x;
  logic [1:0] rec4_y;

  assign rec4_x = rec4_raster[1:0];
  assign rec4_y = rec4_raster[3:2];

  for (genvar g = 0; g < 4; g++) begin : g_edge4
    logic            row_clk;
    logic            column_clk;
    logic [3:0][9:0] right_part;
    logic [3:0][9:0] bottom_part;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (rec4_valid & (rec4_y == 2'(g))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (rec4_valid & (rec4_x == 2'(g))),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int i = 0; i < 4; i++) begin
        right_part[i] <= rec4_data[4 * i + 3];
      end
    end

    always_ff @(posedge column_clk) begin
      bottom_part <= rec4_data[15:12];
    end

    assign left_col4[4 * g +: 4] = right_part;
    assign top_line4[4 * g +: 4] = bottom_part;
  end

  always_ff @(posedge clk) begin
    if (rec4_valid && rec4_x != 2'd3 && rec4_y != 2'd3) begin
      corner4[rec4_y][rec4_x] <= rec4_data[15];
    end
  end

  // Intra_8x8 edges. The reconstruction comes as column pairs, so the bottom row builds up over
  // the four pairs and the right column comes whole with the last.
  for (genvar g = 0; g < 8; g++) begin : g_edge8
    logic            columns_clk;
    logic [1:0][9:0] bottom_part;

    clock_gate u_columns_gate (
      .clk       (clk),
      .enable    (rec8_valid & ({rec8_blk[0], rec8_group} == 3'(g))),
      .scan_en   (scan_en),
      .gated_clk (columns_clk)
    );

    always_ff @(posedge columns_clk) begin
      bottom_part <= {rec8_data[15], rec8_data[7]};
    end

    assign top_line8[2 * g +: 2] = bottom_part;
  end

  for (genvar g = 0; g < 2; g++) begin : g_left8
    logic            column_clk;
    logic [7:0][9:0] right_part;

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (rec8_valid & (rec8_group == 2'd3) & (rec8_blk[1] == 1'(g))),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      right_part <= rec8_data[15:8];
    end

    assign left_col8[8 * g +: 8] = right_part;
  end

  always_ff @(posedge clk) begin
    if (rec8_valid && rec8_blk == 2'd0 && rec8_group == 2'd3) begin
      corner8 <= rec8_data[15];
    end
  end

  // Chroma edges
  for (genvar c = 0; c < 2; c++) begin : g_comp
    for (genvar g = 0; g < 4; g++) begin : g_rows
      logic            rows_clk;
      logic [3:0][9:0] right_part;

      clock_gate u_rows_gate (
        .clk       (clk),
        .enable    (recc_valid & (recc_comp == 1'(c)) & (recc_blk == 3'(2 * g + 1))),
        .scan_en   (scan_en),
        .gated_clk (rows_clk)
      );

      always_ff @(posedge rows_clk) begin
        for (int i = 0; i < 4; i++) begin
          right_part[i] <= recc_data[4 * i + 3];
        end
      end

      assign chroma_right[c][4 * g +: 4] = right_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_bottom
      logic            bottom_clk;
      logic [3:0][9:0] bottom_part;

      clock_gate u_bottom_gate (
        .clk       (clk),
        .enable    (recc_valid & (recc_comp == 1'(c)) & (recc_blk == 3'(6 + g))),
        .scan_en   (scan_en),
        .gated_clk (bottom_clk)
      );

      always_ff @(posedge bottom_clk) begin
        bottom_part <= recc_data[15:12];
      end

      assign chroma_bottom[c][4 * g +: 4] = bottom_part;
    end
  end

  // Final edges
  logic [15:0][9:0] final_bottom_y;
  logic [15:0][9:0] final_right_y;
  logic [7:0][9:0]  final_bottom_cb;
  logic [7:0][9:0]  final_bottom_cr;
  logic [15:0][9:0] final_right_cb;
  logic [15:0][9:0] final_right_cr;

  always_comb begin
    case (final_kind)
      MB_PCM: begin
        final_bottom_y = src_bottom_y;
        final_right_y = src_right_y;
      end
      MB_I8: begin
        final_bottom_y = top_line8;
        final_right_y = left_col8;
      end
      default: begin
        final_bottom_y = top_line4;
        final_right_y = left_col4;
      end
    endcase
    if (final_kind == MB_PCM) begin
      final_bottom_cb = src_bottom_cb;
      final_bottom_cr = src_bottom_cr;
      final_right_cb = src_right_cb;
      final_right_cr = src_right_cr;
    end else begin
      final_bottom_cb = chroma_bottom[0];
      final_bottom_cr = chroma_bottom[1];
      final_right_cb = chroma_right[0];
      final_right_cr = chroma_right[1];
    end
  end

  assign wb_data = {final_bottom_cr, final_bottom_cb, final_bottom_y};

  // Left neighbor for the next macroblock
  logic left_clk;

  clock_gate u_left_gate (
    .clk       (clk),
    .enable    (left_load),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_y <= final_right_y;
    left_cb <= final_right_cb;
    left_cr <= final_right_cr;
  end

  // Reference samples of the requested block
  logic [1:0] x4;
  logic [1:0] y4;

  assign x4 = ref_raster4[1:0];
  assign y4 = ref_raster4[3:2];

  // Intra_4x4 block refs, registered with the request
  logic [3:0][9:0] left4;
  logic [7:0][9:0] top4;
  logic [9:0]      topleft4;
  logic [2:0]      avail4;
  logic            ref4_clk;

  always_comb begin
    left4 = '0;
    top4 = '0;
    for (int i = 0; i < 4; i++) begin
      left4[i] = (x4 == 2'd0) ? left_y[4 * y4 + i] : left_col4[4 * y4 + i];
    end
    for (int j = 0; j < 8; j++) begin
      if (y4 == 2'd0) begin
        top4[j] = above_y[4 * x4 + j];
      end else if (4 * x4 + j < 16) begin
        top4[j] = top_line4[4 * x4 + j];
      end
    end
    if (x4 == 2'd0 && y4 == 2'd0) begin
      topleft4 = above_left_y;
    end else if (x4 == 2'd0) begin
      topleft4 = left_y[4 * y4 - 1];
    end else if (y4 == 2'd0) begin
      topleft4 = above_y[4 * x4 - 1];
    end else begin
      topleft4 = corner4[y4 - 2'd1][x4 - 2'd1];
    end
    avail4[0] = (x4 != 2'd0) | mb_left_avail;
    avail4[1] = (y4 != 2'd0) | mb_above_avail;
    if (y4 == 2'd0) begin
      avail4[2] = (x4 == 2'd3) ? mb_above_right_avail : mb_above_avail;
    end else begin
      avail4[2] = (x4 == 2'd0) || (x4 == 2'd2) || (y4 == 2'd2 && x4 == 2'd1);
    end
  end

  clock_gate u_ref4_gate (
    .clk       (clk),
    .enable    (ref4_load),
    .scan_en   (scan_en),
    .gated_clk (ref4_clk)
  );

  always_ff @(posedge ref4_clk) begin
    block_left <= left4;
    block_top <= top4;
    block_topleft <= topleft4;
    block_avail_left <= avail4[0];
    block_avail_top <= avail4[1];
    block_avail_topright <= avail4[2];
  end

  // Setup refs. They are loaded in every cycle that a setup waits, so the register holds the
  // refs of the granted setup in the cycle after its grant, when the setup registers take them.
  logic [15:0][9:0] setup_left_next;
  logic [15:0][9:0] setup_top_next;
  logic [9:0]       setup_topleft_next;
  logic [3:0]       setup_avail_next;
  logic             setup_clk;

  always_comb begin
    setup_left_next = '0;
    setup_top_next = '0;
    setup_topleft_next = '0;
    setup_avail_next = '0;

    case (setup_sel)
      3'd1: begin
        // Intra_8x8 block by its one-hot index
        for (int i = 0; i < 8; i++) begin
          setup_left_next[i] = ({10{ref_blk8[0]}} & left_y[i]) | ({10{ref_blk8[1]}} & left_col8[i])
                             | ({10{ref_blk8[2]}} & left_y[8 + i]) | ({10{ref_blk8[3]}} & left_col8[8 + i]);
        end
        for (int j = 0; j < 16; j++) begin
          setup_top_next[j] = ({10{ref_blk8[0]}} & above_y[j]) | ({10{ref_blk8[1]}} & above_y[8 + j]);
          if (j < 8) begin
            setup_top_next[j] = setup_top_next[j] | ({10{ref_blk8[2]}} & top_line8[j])
                              | ({10{ref_blk8[3]}} & top_line8[8 + j]);
          end else begin
            setup_top_next[j] = setup_top_next[j] | ({10{ref_blk8[2]}} & top_line8[j]);
          end
        end
        setup_topleft_next = ({10{ref_blk8[0]}} & above_left_y) | ({10{ref_blk8[1]}} & above_y[7])
                           | ({10{ref_blk8[2]}} & left_y[7]) | ({10{ref_blk8[3]}} & corner8);
        setup_avail_next[0] = ref_blk8[1] | ref_blk8[3] | mb_left_avail;
        setup_avail_next[1] = ref_blk8[2] | ref_blk8[3] | mb_above_avail;
        setup_avail_next[2] = (ref_blk8[0] & mb_above_avail) | (ref_blk8[1] & mb_above_right_avail) | ref_blk8[2];
        setup_avail_next[3] = (ref_blk8[0] & mb_above_left_avail) | (ref_blk8[1] & mb_above_avail)
                            | (ref_blk8[2] & mb_left_avail) | ref_blk8[3];
      end

      3'd2: begin
        setup_left_next = left_y;
        setup_top_next = above_y[15:0];
        setup_topleft_next = above_left_y;
        setup_avail_next = {mb_above_left_avail, 1'b0, mb_above_avail, mb_left_avail};
      end

      3'd3: begin
        setup_left_next = left_cb;
        setup_top_next[7:0] = above_c[7:0];
        setup_topleft_next = above_left_cb;
        setup_avail_next = {mb_above_left_avail, 1'b0, mb_above_avail, mb_left_avail};
      end

      default: begin
        setup_left_next = left_cr;
        setup_top_next[7:0] = above_c[15:8];
        setup_topleft_next = above_left_cr;
        setup_avail_next = {mb_above_left_avail, 1'b0, mb_above_avail, mb_left_avail};
      end
    endcase
  end

  clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup_load),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_left <= setup_left_next;
    setup_top <= setup_top_next;
    setup_topleft <= setup_topleft_next;
    setup_avail_left <= setup_avail_next[0];
    setup_avail_top <= setup_avail_next[1];
    setup_avail_topright <= setup_avail_next[2];
    setup_avail_topleft <= setup_avail_next[3];
  end

endmodule
