// Intra predictor, 16 samples a cycle
//
// A request returns one 4x4 of prediction from the output register at the
// next edge. Intra_4x4 works straight from the block refs of the request, while
// Intra_8x8, Intra_16x16 and the two chroma components each have setup
// registers, loaded by a setup cycle of that kind, so that requests of all kinds
// can follow each other in any order once their setup is done. The block,
// component and mode selects of Intra_16x16 and chroma are decoded from the
// arbiter's candidate requests and load one-hot with the request register, so
// that no index decode sits in the request cycle.
module intra_pred (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        kind,
  input  logic              comp,
  input  logic [3:0]        mode,
  input  logic [3:0]        sub_idx,

  // These selects are decoded before the request register. pred_sel is one-hot over the
  // 4x4 engine, Intra_16x16, chroma and plane (bits 0 to 3), nxn_8x8 puts the 4x4 engine
  // on the Intra_8x8 line, and quarter is the Intra_8x8 quarter, 0 for Intra_4x4.
  input  logic [3:0]        pred_sel,
  input  logic              nxn_8x8,
  input  logic [1:0]        quarter,

  // Intra_4x4 refs of the request
  input  logic [3:0][9:0]   block_left,
  input  logic [7:0][9:0]   block_top,
  input  logic [9:0]        block_topleft,
  input  logic              block_avail_left,
  input  logic              block_avail_top,
  input  logic              block_avail_topright,

  // candidate requests of the arbiter and its one-hot grant, which give the
  // next request
  input  logic [4:0]        next_grant,
  input  logic [4:0][1:0]   next_kind,
  input  logic [4:0]        next_comp,
  input  logic [4:0][1:0]   next_mode,
  input  logic [4:0][3:0]   next_sub_idx,

  // refs of a setup
  input  logic [15:0][9:0]  setup_left,
  input  logic [15:0][9:0]  setup_top,
  input  logic [9:0]        setup_topleft,
  input  logic              setup_avail_left,
  input  logic              setup_avail_top,
  input  logic              setup_avail_topright,
  input  logic              setup_avail_topleft,

  // setup latches the refs of one kind; setup_done is high in the cycle
  // after the last setup register loads, and a request may come in it
  input  logic              setup,
  output logic              setup_done,

  // request: pred loads at the edge that samples pred_valid_in
  input  logic              pred_valid_in,
  input  logic [7:0]        pred_tag_in,
  output logic [15:0][9:0]  pred,
  output logic              pred_valid,
  output logic [7:0]        pred_tag
);

  localparam logic [1:0] KIND_I4 = 2'd0;
  localparam logic [1:0] KIND_I8 = 2'd1;
  localparam logic [1:0] KIND_I16 = 2'd2;
  localparam logic [1:0] KIND_CHROMA = 2'd3;

  logic [2:0]        setup_pipe;
  logic [24:0][9:0]  line4;
  logic [24:0][9:0]  line4_full;
  logic [23:0][9:0]  two_tap4_full;
  logic [24:0][9:0]  three_tap4_full;
  logic [9:0]        three_tap4_edge;
  logic [24:0][9:0]  line8;
  logic [24:0][9:0]  line;
  logic [23:0][9:0]  two_tap4;
  logic [24:0][9:0]  three_tap4;
  logic [23:0][9:0]  two_tap8;
  logic [24:0][9:0]  three_tap8;
  logic [9:0]        dc8;
  logic [9:0]        dc4_both;
  logic [9:0]        dc4_left;
  logic [9:0]        dc4_top;
  logic [15:0][9:0]  pred_nxn;
  logic [15:0][9:0]  pred_flat;
  logic [15:0][9:0]  pred_plane;
  logic [15:0][9:0]  pred_next;
  logic              dc_mode;
  logic              take_direction;
  logic [8:0]        direction_select;
  logic              take_dc8;
  logic              take_dc4_both;
  logic              take_dc4_left;
  logic              take_dc4_top;
  logic              take_dc4_none;
  logic              take_flat;
  logic              take_plane;
  logic [15:0]       i16_block_next;
  logic [3:0]        i16_column_next;
  logic [3:0]        i16_row_next;
  logic              i16_dc_next;
  logic [15:0]       chroma_block_next;
  logic [3:0]        chroma_column_next;
  logic [7:0]        chroma_row_next;
  logic              chroma_dc_next;
  logic [2:0]        slope_next;
  logic [15:0]       i16_block_select;
  logic [3:0]        i16_column_select;
  logic [3:0]        i16_row_select;
  logic              i16_dc_select;
  logic [15:0]       chroma_block_select;
  logic [3:0]        chroma_column_select;
  logic [7:0]        chroma_row_select;
  logic              chroma_dc_select;
  logic [2:0]        slope_select;
  logic [3:0][9:0]   i16_column;
  logic [3:0][9:0]   i16_row;
  logic [17:0]       i16_base;
  logic [13:0]       i16_b;
  logic [13:0]       i16_c;
  logic [14:0]       i16_b3;
  logic [14:0]       i16_c3;
  logic [3:0][9:0]   chroma_column;
  logic [3:0][9:0]   chroma_row;
  logic [17:0]       chroma_base;
  logic [13:0]       chroma_b;
  logic [13:0]       chroma_c;
  logic [14:0]       chroma_b3;
  logic [14:0]       chroma_c3;

  // Every kind's setup takes the same four edges, so one delay line gives
  // setup_done for all of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_pipe <= '0;
      setup_done <= 1'b0;
    end else begin
      setup_pipe <= {setup_pipe[1:0], setup && kind != KIND_I4};
      setup_done <= setup_pipe[2];
    end
  end

  // Intra_4x4 line, repeated outward at both ends. The taps are formed on the
  // line with the top-right samples as given, and the substitute for a missing
  // top-right is chosen after them, so that block_avail_topright passes no
  // adder. Without the top-right every value from two_tap[12] and
  // three_tap[13] on is block_top[3], and three_tap[12] has its own sum.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line4_full[i] = block_left[3];
      line4_full[7-i] = block_left[i];
      line4_full[9+i] = block_top[i];
      line4_full[13+i] = block_top[4+i];
    end
    line4_full[8] = block_topleft;
    for (int i = 17; i < 25; i++) begin
      line4_full[i] = block_top[7];
    end
  end

  assign three_tap4_edge = 10'((12'(block_top[2]) + {1'b0, block_top[3], 1'b0} + 12'(block_top[3]) + 12'd2) >> 2);

  always_comb begin
    line4 = line4_full;
    two_tap4 = two_tap4_full;
    three_tap4 = three_tap4_full;
    if (!block_avail_topright) begin
      for (int i = 13; i < 25; i++) begin
        line4[i] = block_top[3];
        three_tap4[i] = block_top[3];
      end
      for (int i = 12; i < 24; i++) begin
        two_tap4[i] = block_top[3];
      end
      three_tap4[12] = three_tap4_edge;
    end
  end

  // Intra_4x4 DC. Each case is a sum of its own, in an order that shares no
  // partial sum with the others, so that synthesis gives each one carry chain,
  // and the output select picks the case.
  assign dc4_both = 10'((13'(block_left[0]) + 13'(block_top[0]) + 13'(block_left[1]) + 13'(block_top[1])
                       + 13'(block_left[2]) + 13'(block_top[2]) + 13'(block_left[3]) + 13'(block_top[3])
                       + 13'd4) >> 3);
  assign dc4_left = 10'((12'(block_left[0]) + 12'(block_left[1]) + 12'(block_left[2]) + 12'(block_left[3]) + 12'd2) >> 2);
  assign dc4_top = 10'((12'(block_top[0]) + 12'(block_top[1]) + 12'(block_top[2]) + 12'(block_top[3]) + 12'd2) >> 2);

  intra_pred_8x8 u_setup_8x8 (
    .clk            (clk),
    .setup          (setup && kind == KIND_I8),
    .ref_left       (setup_left[7:0]),
    .ref_top        (setup_top),
    .ref_topleft    (setup_topleft),
    .avail_left     (setup_avail_left),
    .avail_top      (setup_avail_top),
    .avail_topright (setup_avail_topright),
    .avail_topleft  (setup_avail_topleft),
    .line           (line8),
    .two_tap        (two_tap8),
    .three_tap      (three_tap8),
    .dc             (dc8)
  );

  intra_pred_taps u_taps4 (
    .line      (line4_full),
    .two_tap   (two_tap4_full),
    .three_tap (three_tap4_full)
  );

  // The Intra_8x8 taps come from setup registers, so the line select sits after every filter.
  assign line = nxn_8x8 ? line8 : line4;

  intra_pred_4x4 u_nxn (
    .line        (line),
    .two_tap     (nxn_8x8 ? two_tap8 : two_tap4),
    .three_tap   (nxn_8x8 ? three_tap8 : three_tap4),
    .mode_select (direction_select),
    .quarter     (quarter),
    .pred        (pred_nxn)
  );

  // Selects of the next Intra_16x16 or chroma request. Each candidate is
  // decoded from its own fields, which come from state registers, and the
  // one-hot grant, the late signal of that cycle, then passes one AND-OR, as in
  // the arbiter's request mux. A select is set only for the kind and mode that
  // uses it, so that the 16x16 and chroma values below can simply be ORed.
  // Intra_16x16 modes are V, H, DC, plane and chroma modes DC, H, V, plane.
  always_comb begin
    logic       granted;
    logic       chroma_comp;
    logic [1:0] request_mode;
    logic [3:0] index;
    i16_block_next = '0;
    i16_column_next = '0;
    i16_row_next = '0;
    i16_dc_next = 1'b0;
    chroma_block_next = '0;
    chroma_column_next = '0;
    chroma_row_next = '0;
    chroma_dc_next = 1'b0;
    slope_next = '0;
    for (int r = 0; r < 5; r++) begin
      granted = next_grant[r];
      chroma_comp = next_comp[r];
      request_mode = next_mode[r];
      index = next_sub_idx[r];
      if (next_kind[r] == KIND_I16) begin
        i16_block_next |= {16{granted}} & (16'd1 << index);
        i16_column_next |= {4{granted && request_mode == 2'd0}} & (4'd1 << index[1:0]);
        i16_row_next |= {4{granted && request_mode == 2'd1}} & (4'd1 << index[3:2]);
        i16_dc_next |= granted && request_mode == 2'd2;
        slope_next[0] |= granted;
      end
      if (next_kind[r] == KIND_CHROMA) begin
        chroma_block_next |= {16{granted}} & (16'd1 << {chroma_comp, index[2:0]});
        chroma_column_next |= {4{granted && request_mode == 2'd2}} & (4'd1 << {chroma_comp, index[0]});
        chroma_row_next |= {8{granted && request_mode == 2'd1}} & (8'd1 << {chroma_comp, index[2:1]});
        chroma_dc_next |= granted && request_mode == 2'd0;
        slope_next[1] |= granted && !chroma_comp;
        slope_next[2] |= granted && chroma_comp;
      end
    end
  end

  // No enable, because a request always follows the cycle of its grant
  always_ff @(posedge clk) begin
    i16_block_select <= i16_block_next;
    i16_column_select <= i16_column_next;
    i16_row_select <= i16_row_next;
    i16_dc_select <= i16_dc_next;
    chroma_block_select <= chroma_block_next;
    chroma_column_select <= chroma_column_next;
    chroma_row_select <= chroma_row_next;
    chroma_dc_select <= chroma_dc_next;
    slope_select <= slope_next;
  end

  intra_pred_16x16 u_16x16 (
    .clk           (clk),
    .setup         (setup && kind == KIND_I16),
    .ref_left      (setup_left),
    .ref_top       (setup_top),
    .ref_topleft   (setup_topleft),
    .avail_left    (setup_avail_left),
    .avail_top     (setup_avail_top),
    .block_select  (i16_block_select),
    .column_select (i16_column_select),
    .row_select    (i16_row_select),
    .dc_select     (i16_dc_select),
    .column        (i16_column),
    .row           (i16_row),
    .plane_base    (i16_base),
    .plane_b       (i16_b),
    .plane_c       (i16_c),
    .plane_b3      (i16_b3),
    .plane_c3      (i16_c3)
  );

  intra_pred_chroma u_chroma (
    .clk           (clk),
    .setup         (setup && kind == KIND_CHROMA),
    .setup_comp    (comp),
    .ref_left      (setup_left),
    .ref_top       (setup_top[7:0]),
    .ref_topleft   (setup_topleft),
    .avail_left    (setup_avail_left),
    .avail_top     (setup_avail_top),
    .block_select  (chroma_block_select),
    .column_select (chroma_column_select),
    .row_select    (chroma_row_select),
    .dc_select     (chroma_dc_select),
    .slope_select  (slope_select[2:1]),
    .column        (chroma_column),
    .row           (chroma_row),
    .plane_base    (chroma_base),
    .plane_b_now   (chroma_b),
    .plane_c_now   (chroma_c),
    .plane_b3_now  (chroma_b3),
    .plane_c3_now  (chroma_c3)
  );

  // V, H and DC of Intra_16x16 and chroma. Only the selected values are
  // nonzero, and a column value never meets a row value.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      pred_flat[s] = i16_column[s % 4] | i16_row[s / 4] | chroma_column[s % 4] | chroma_row[s / 4];
    end
  end

  intra_pred_plane u_plane (
    .base     (i16_base | chroma_base),
    .plane_b  (({14{slope_select[0]}} & i16_b) | chroma_b),
    .plane_c  (({14{slope_select[0]}} & i16_c) | chroma_c),
    .plane_b3 (({15{slope_select[0]}} & i16_b3) | chroma_b3),
    .plane_c3 (({15{slope_select[0]}} & i16_c3) | chroma_c3),
    .pred     (pred_plane)
  );

  // Output select. The DC values join here rather than in the 4x4 engine, so
  // that the Intra_4x4 DC passes one AND-OR after its carry chain. The select
  // terms come from registers and the request's mode.
  assign dc_mode = (mode == 4'd2);
  assign take_direction = pred_sel[0] && !dc_mode;
  assign take_dc8 = pred_sel[0] && dc_mode && nxn_8x8;
  assign take_dc4_both = pred_sel[0] && dc_mode && !nxn_8x8 && block_avail_left && block_avail_top;
  assign take_dc4_left = pred_sel[0] && dc_mode && !nxn_8x8 && block_avail_left && !block_avail_top;
  assign take_dc4_top = pred_sel[0] && dc_mode && !nxn_8x8 && !block_avail_left && block_avail_top;
  assign take_dc4_none = pred_sel[0] && dc_mode && !nxn_8x8 && !block_avail_left && !block_avail_top;
  assign take_flat = pred_sel[1] || pred_sel[2];
  assign take_plane = pred_sel[3];

  // Directional modes one-hot. V takes bit 0 together with the unused codes,
  // as the 4x4 engine's default, and DC sets no bit.
  always_comb begin
    direction_select = '0;
    if (take_direction) begin
      case (mode)
        4'd1: direction_select[1] = 1'b1;
        4'd3: direction_select[3] = 1'b1;
        4'd4: direction_select[4] = 1'b1;
        4'd5: direction_select[5] = 1'b1;
        4'd6: direction_select[6] = 1'b1;
        4'd7: direction_select[7] = 1'b1;
        4'd8: direction_select[8] = 1'b1;
        default: direction_select[0] = 1'b1;
      endcase
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      pred_next[s] = pred_nxn[s] | ({10{take_flat}} & pred_flat[s])
                   | ({10{take_plane}} & pred_plane[s]) | ({10{take_dc8}} & dc8)
                   | ({10{take_dc4_both}} & dc4_both) | ({10{take_dc4_left}} & dc4_left)
                   | ({10{take_dc4_top}} & dc4_top) | ({10{take_dc4_none}} & 10'd512);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= pred_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (pred_valid_in) begin
      pred_tag <= pred_tag_in;
      pred <= pred_next;
    end
  end

  // The decoded selects must agree with the kind and mode of the request
  function automatic logic [3:0] select_of(input logic [1:0] request_kind, input logic [1:0] request_mode);
    if (request_kind[1] && request_mode == 2'd3) begin
      return 4'b1000;
    end else if (request_kind == KIND_I16) begin
      return 4'b0010;
    end else if (request_kind == KIND_CHROMA) begin
      return 4'b0100;
    end
    return 4'b0001;
  endfunction

  // The registered selects must belong to the granted candidate
  logic [8:0] next_seen;

  always_ff @(posedge clk) begin
    next_seen <= '0;
    for (int r = 0; r < 5; r++) begin
      if (next_grant[r]) begin
        next_seen <= {next_kind[r], next_comp[r], next_mode[r], next_sub_idx[r]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((next_grant & (next_grant - 5'd1)) == 5'd0);
      assert (!pred_valid_in || !kind[1] || next_seen == {kind, comp, mode[1:0], sub_idx});
      assert (!(setup && pred_valid_in));
      assert (!pred_valid_in || pred_sel == select_of(kind, mode[1:0]));
      assert (!pred_valid_in || nxn_8x8 == (kind == KIND_I8));
      assert (!pred_valid_in || quarter == ((kind == KIND_I8) ? sub_idx[1:0] : 2'd0));
    end
  end

endmodule
