// Intra predictor, 16 samples a cycle
//
// A request returns one 4x4 of prediction from the output register at the
// next edge. Intra_4x4 works straight from the block refs of the request.
// Intra_8x8, Intra_16x16 and the two chroma components each have their own
// setup registers, loaded from the setup refs by a setup cycle of that kind, so
// requests of all kinds can follow each other in any order once their setup is
// done.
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
  logic [24:0][9:0]  line8;
  logic [24:0][9:0]  line;
  logic [23:0][9:0]  two_tap4;
  logic [24:0][9:0]  three_tap4;
  logic [23:0][9:0]  two_tap8;
  logic [24:0][9:0]  three_tap8;
  logic [9:0]        dc4;
  logic [9:0]        dc8;
  logic [11:0]       sum_left4;
  logic [11:0]       sum_top4;
  logic [15:0][9:0]  pred_nxn;
  logic [15:0][9:0]  pred_16x16;
  logic [15:0][9:0]  pred_chroma;
  logic [15:0][9:0]  pred_plane;
  logic              plane_chroma;
  logic signed [17:0] i16_base;
  logic signed [13:0] i16_b;
  logic signed [13:0] i16_c;
  logic signed [14:0] i16_b3;
  logic signed [14:0] i16_c3;
  logic signed [17:0] chroma_base;
  logic signed [13:0] chroma_b;
  logic signed [13:0] chroma_c;
  logic signed [14:0] chroma_b3;
  logic signed [14:0] chroma_c3;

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

  // Intra_4x4 line, repeated outward at both ends
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line4[i] = block_left[3];
      line4[7-i] = block_left[i];
      line4[9+i] = block_top[i];
      line4[13+i] = block_avail_topright ? block_top[4+i] : block_top[3];
    end
    line4[8] = block_topleft;
    for (int i = 17; i < 25; i++) begin
      line4[i] = line4[16];
    end
  end

  // Intra_4x4 DC
  always_comb begin
    sum_left4 = 12'(block_left[0]) + 12'(block_left[1]) + 12'(block_left[2]) + 12'(block_left[3]);
    sum_top4 = 12'(block_top[0]) + 12'(block_top[1]) + 12'(block_top[2]) + 12'(block_top[3]);
    if (block_avail_left && block_avail_top) begin
      dc4 = 10'((13'(sum_left4) + 13'(sum_top4) + 13'd4) >> 3);
    end else if (block_avail_left) begin
      dc4 = 10'((sum_left4 + 12'd2) >> 2);
    end else if (block_avail_top) begin
      dc4 = 10'((sum_top4 + 12'd2) >> 2);
    end else begin
      dc4 = 10'd512;
    end
  end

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
    .line      (line4),
    .two_tap   (two_tap4),
    .three_tap (three_tap4)
  );

  // The Intra_8x8 taps come from setup registers, so the line select sits after every filter.
  assign line = nxn_8x8 ? line8 : line4;

  intra_pred_4x4 u_nxn (
    .line      (line),
    .two_tap   (nxn_8x8 ? two_tap8 : two_tap4),
    .three_tap (nxn_8x8 ? three_tap8 : three_tap4),
    .dc        (nxn_8x8 ? dc8 : dc4),
    .mode      (mode),
    .quarter   (quarter),
    .pred      (pred_nxn)
  );

  intra_pred_16x16 u_16x16 (
    .clk         (clk),
    .setup       (setup && kind == KIND_I16),
    .ref_left    (setup_left),
    .ref_top     (setup_top),
    .ref_topleft (setup_topleft),
    .avail_left  (setup_avail_left),
    .avail_top   (setup_avail_top),
    .mode        (mode[1:0]),
    .block       (sub_idx),
    .pred        (pred_16x16),
    .plane_base  (i16_base),
    .plane_b     (i16_b),
    .plane_c     (i16_c),
    .plane_b3    (i16_b3),
    .plane_c3    (i16_c3)
  );

  intra_pred_chroma u_chroma (
    .clk         (clk),
    .setup       (setup && kind == KIND_CHROMA),
    .setup_comp  (comp),
    .ref_left    (setup_left),
    .ref_top     (setup_top[7:0]),
    .ref_topleft (setup_topleft),
    .avail_left  (setup_avail_left),
    .avail_top   (setup_avail_top),
    .comp        (comp),
    .mode        (mode[1:0]),
    .block        (sub_idx[2:0]),
    .pred         (pred_chroma),
    .plane_base   (chroma_base),
    .plane_b_now  (chroma_b),
    .plane_c_now  (chroma_c),
    .plane_b3_now (chroma_b3),
    .plane_c3_now (chroma_c3)
  );

  assign plane_chroma = kind[0];

  intra_pred_plane u_plane (
    .base     (plane_chroma ? chroma_base : i16_base),
    .plane_b  (plane_chroma ? chroma_b : i16_b),
    .plane_c  (plane_chroma ? chroma_c : i16_c),
    .plane_b3 (plane_chroma ? chroma_b3 : i16_b3),
    .plane_c3 (plane_chroma ? chroma_c3 : i16_c3),
    .pred     (pred_plane)
  );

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
      pred <= ({160{pred_sel[0]}} & pred_nxn) | ({160{pred_sel[1]}} & pred_16x16)
            | ({160{pred_sel[2]}} & pred_chroma) | ({160{pred_sel[3]}} & pred_plane);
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(setup && pred_valid_in));
      assert (!pred_valid_in || pred_sel == select_of(kind, mode[1:0]));
      assert (!pred_valid_in || nxn_8x8 == (kind == KIND_I8));
      assert (!pred_valid_in || quarter == ((kind == KIND_I8) ? sub_idx[1:0] : 2'd0));
    end
  end

endmodule
