// Quantizer and scaling lanes shared by the 4x4 loop, the 8x8 path and the DC transforms. The loop
// announces each issue a cycle ahead and always gets it, together with the scaling slot three cycles
// later. The 8x8 path and then the DC transforms take the free slots; each keeps its operand until
// its grant, and every issue carries its own QP and kind.
module quant
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // 4x4 loop, coefficients in the cycle after loop_next
  input  logic                        loop_next,
  input  logic [3:0]                  loop_div6,
  input  logic [2:0]                  loop_mod6,
  input  logic [15:0][16:0]           loop_coef,

  // 8x8 path: two columns to quantize, two rows of levels to scale
  input  logic                        block8_req,
  input  logic                        block8_odd,
  input  logic [15:0][16:0]           block8_coef,
  output logic                        block8_grant,
  input  logic                        block8_scale_req,
  input  logic                        block8_scale_odd,
  input  logic [15:0][LEVEL_BITS-1:0] block8_scale_levels,
  output logic                        block8_scale_grant,
  input  logic [3:0]                  block8_div6,
  input  logic [2:0]                  block8_mod6,

  // DC transforms
  input  logic                        dc_req,
  input  logic [15:0][19:0]           dc_coef,
  output logic                        dc_grant,
  input  logic                        dc_scale_req,
  input  logic [15:0][19:0]           dc_scale_in,
  output logic                        dc_scale_grant,
  input  logic [3:0]                  dc_div6,
  input  logic [2:0]                  dc_mod6,

  // levels three cycles after the issue
  output logic [15:0][LEVEL_BITS-1:0] levels,
  output logic                        levels_loop,
  output logic                        levels_block8,
  output logic                        levels_dc,

  // scaled values two cycles after the scaling issue
  output logic [15:0][18:0]           scaled,
  output logic                        scaled_loop,
  output logic                        scaled_block8,
  output logic                        scaled_dc
);

  // Issue decision, a cycle ahead
  logic take_block8;
  logic take_dc;
  logic issue_loop;
  logic [1:0] loop_at;
  logic [1:0] block8_at;
  logic [1:0] dc_at;

  assign take_block8 = !loop_next && block8_req;
  assign take_dc = !loop_next && !block8_req && dc_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_loop <= 1'b0;
      block8_grant <= 1'b0;
      dc_grant <= 1'b0;
      loop_at <= '0;
      block8_at <= '0;
      dc_at <= '0;
      levels_loop <= 1'b0;
      levels_block8 <= 1'b0;
      levels_dc <= 1'b0;
    end else begin
      issue_loop <= loop_next;
      block8_grant <= take_block8;
      dc_grant <= take_dc;
      loop_at <= {loop_at[0], issue_loop};
      block8_at <= {block8_at[0], block8_grant};
      dc_at <= {dc_at[0], dc_grant};
      levels_loop <= loop_at[1];
      levels_block8 <= block8_at[1];
      levels_dc <= dc_at[1];
    end
  end

  // Factors of the granted issue. The 8x8 and DC kinds shift by one more bit, which is the same as
  // one more in QP / 6.
  logic [15:0][14:0] issue_mf;
  logic [3:0] issue_div6;
  logic [3:0] loop_div6_at [3];
  logic [2:0] loop_mod6_at [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (loop_next)
        issue_mf[k] <= 15'(quant_factor4(loop_mod6, class4(k)));
      else if (block8_req)
        issue_mf[k] <= quant_factor8(block8_mod6, class8(k % 8, 2 * int'(block8_odd) + k / 8));
      else
        issue_mf[k] <= 15'(quant_factor4(dc_mod6, 0));
    end
    if (loop_next)
      issue_div6 <= loop_div6;
    else if (block8_req)
      issue_div6 <= block8_div6 + 4'd1;
    else
      issue_div6 <= dc_div6 + 4'd1;
    loop_div6_at[0] <= loop_div6;
    loop_mod6_at[0] <= loop_mod6;
    for (int c = 1; c < 3; c++) begin
      loop_div6_at[c] <= loop_div6_at[c-1];
      loop_mod6_at[c] <= loop_mod6_at[c-1];
    end
  end

  // Operand selects, one-hot and one copy a lane. Synthesis would merge identical copies into one
  // net of 320 loads, so keep holds them apart and each drives only its own lane's 20 bits.
  logic [15:0] lane_loop;
  logic [15:0] lane_block8;
  logic [15:0] lane_dc;

  for (genvar k = 0; k < 16; k++) begin : g_issue_select
    (* keep *)
    always_ff @(posedge clk) begin
      lane_loop[k] <= loop_next;
      lane_block8[k] <= take_block8;
      lane_dc[k] <= !loop_next && !block8_req;
    end
  end

  // Quantizer lanes
  logic [15:0][19:0] lane_coef;

  for (genvar k = 0; k < 16; k++) begin : g_quant
    assign lane_coef[k] = ({20{lane_loop[k]}} & 20'(signed'(loop_coef[k])))
                        | ({20{lane_block8[k]}} & 20'(signed'(block8_coef[k])))
                        | ({20{lane_dc[k]}} & dc_coef[k]);

    quant_fwd #(
      .COEF_BITS (20),
      .MF_BITS (15),
      .QBITS_BASE (15)
    ) u_lane (
      .clk (clk),
      .coef (lane_coef[k]),
      .mf (issue_mf[k]),
      .div6 (issue_div6),
      .level (levels[k])
    );
  end

  // Scaling decision, a cycle ahead. The loop's slot is fixed by its issue.
  logic scale_loop_next;
  logic take_scale_block8;
  logic take_scale_dc;
  logic scale_loop;
  logic [2:0] scale_at;

  assign scale_loop_next = loop_at[1];
  assign take_scale_block8 = !scale_loop_next && block8_scale_req;
  assign take_scale_dc = !scale_loop_next && !block8_scale_req && dc_scale_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_loop <= 1'b0;
      block8_scale_grant <= 1'b0;
      dc_scale_grant <= 1'b0;
      scale_at <= '0;
      scaled_loop <= 1'b0;
      scaled_block8 <= 1'b0;
      scaled_dc <= 1'b0;
    end else begin
      scale_loop <= scale_loop_next;
      block8_scale_grant <= take_scale_block8;
      dc_scale_grant <= take_scale_dc;
      scale_at <= {scale_loop, block8_scale_grant, dc_scale_grant};
      scaled_loop <= scale_at[2];
      scaled_block8 <= scale_at[1];
      scaled_dc <= scale_at[0];
    end
  end

  // The 4x4 factors are taken four times, so that every kind leaves the lanes through the same
  // shift by two.
  logic [15:0][6:0] scale_factor;
  logic [3:0] scale_div6;
  logic scale_round;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (scale_loop_next)
        scale_factor[k] <= {scale_factor4(loop_mod6_at[2], class4(k)), 2'b00};
      else if (block8_scale_req)
        scale_factor[k] <= 7'(scale_factor8(block8_mod6, class8(k % 8, 2 * int'(block8_scale_odd) + k / 8)));
      else
        scale_factor[k] <= 7'(scale_factor4(dc_mod6, 0));
    end
    if (scale_loop_next) begin
      scale_div6 <= loop_div6_at[2];
      scale_round <= 1'b0;
    end else begin
      scale_div6 <= block8_scale_req ? block8_div6 : dc_div6;
      scale_round <= 1'b1;
    end
  end

  // Scaling operand selects, one-hot and one copy a lane as for the quantizer
  logic [15:0] lane_scale_loop;
  logic [15:0] lane_scale_block8;
  logic [15:0] lane_scale_dc;

  for (genvar k = 0; k < 16; k++) begin : g_scale_select
    (* keep *)
    always_ff @(posedge clk) begin
      lane_scale_loop[k] <= scale_loop_next;
      lane_scale_block8[k] <= take_scale_block8;
      lane_scale_dc[k] <= !scale_loop_next && !block8_scale_req;
    end
  end

  // Scaling lanes
  logic [15:0][19:0] scale_in;

  for (genvar k = 0; k < 16; k++) begin : g_scale
    assign scale_in[k] = ({20{lane_scale_loop[k]}} & 20'(signed'(levels[k])))
                       | ({20{lane_scale_block8[k]}} & 20'(signed'(block8_scale_levels[k])))
                       | ({20{lane_scale_dc[k]}} & dc_scale_in[k]);

    quant_inv u_lane (
      .clk (clk),
      .c (scale_in[k]),
      .scale (scale_factor[k]),
      .div6 (scale_div6),
      .round (scale_round),
      .d (scaled[k])
    );
  end

  // The loop never waits
  loop_issue : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !$past(loop_next) || (issue_loop && !block8_grant && !dc_grant));
  loop_scale : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n, 3) || !$past(issue_loop, 3) || (scale_loop && !block8_scale_grant && !dc_scale_grant));
  one_issue : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_grant && dc_grant));
  one_scale : assert property (@(posedge clk) disable iff (!rst_n)
    !(block8_scale_grant && dc_scale_grant));

  // 4x4 classes: 0 (i, j even), 1 (i, j odd), 2 (others)
  function automatic int class4(input int k);
    int i;
    int j;
    i = k / 4;
    j = k % 4;
    if (i % 2 == 0 && j % 2 == 0)
      return 0;
    if (i % 2 == 1 && j % 2 == 1)
      return 1;
    return 2;
  endfunction

  // 8x8 classes of position (i, j), symmetric in i and j
  function automatic int class8(input int i, input int j);
    if (i % 4 == 0 && j % 4 == 0)
      return 0;
    if (i % 2 == 1 && j % 2 == 1)
      return 1;
    if (i % 4 == 2 && j % 4 == 2)
      return 2;
    if ((i % 4 == 0 && j % 2 == 1) || (i % 2 == 1 && j % 4 == 0))
      return 3;
    if ((i % 4 == 0 && j % 4 == 2) || (i % 4 == 2 && j % 4 == 0))
      return 4;
    return 5;
  endfunction

  // MF of ITU-T H.264 quantizer design
  function automatic logic [13:0] quant_factor4(input logic [2:0] mod6, input int position);
    logic [2:0][13:0] row;
    case (mod6)
      3'd0: row = {14'd8066, 14'd5243, 14'd13107};
      3'd1: row = {14'd7490, 14'd4660, 14'd11916};
      3'd2: row = {14'd6554, 14'd4194, 14'd10082};
      3'd3: row = {14'd5825, 14'd3647, 14'd9362};
      3'd4: row = {14'd5243, 14'd3355, 14'd8192};
      default: row = {14'd4559, 14'd2893, 14'd7282};
    endcase
    return row[position];
  endfunction

  function automatic logic [14:0] quant_factor8(input logic [2:0] mod6, input int c);
    logic [5:0][14:0] row;
    case (mod6)
      3'd0: row = {15'd15481, 15'd16777, 15'd12222, 15'd20972, 15'd11428, 15'd13107};
      3'd1: row = {15'd14290, 15'd14980, 15'd11058, 15'd19174, 15'd10826, 15'd11916};
      3'd2: row = {15'd11985, 15'd12710, 15'd9675, 15'd15978, 15'd8943, 15'd10082};
      3'd3: row = {15'd11259, 15'd11984, 15'd8931, 15'd14913, 15'd8228, 15'd9362};
      3'd4: row = {15'd9777, 15'd10486, 15'd7740, 15'd13159, 15'd7346, 15'd8192};
      default: row = {15'd8640, 15'd9118, 15'd6830, 15'd11570, 15'd6428, 15'd7282};
    endcase
    return row[c];
  endfunction

  // normAdjust4x4 and normAdjust8x8 (ITU-T H.264, clause 8.5.9)
  function automatic logic [4:0] scale_factor4(input logic [2:0] mod6, input int position);
    logic [2:0][4:0] row;
    case (mod6)
      3'd0: row = {5'd13, 5'd16, 5'd10};
      3'd1: row = {5'd14, 5'd18, 5'd11};
      3'd2: row = {5'd16, 5'd20, 5'd13};
      3'd3: row = {5'd18, 5'd23, 5'd14};
      3'd4: row = {5'd20, 5'd25, 5'd16};
      default: row = {5'd23, 5'd29, 5'd18};
    endcase
    return row[position];
  endfunction

  function automatic logic [5:0] scale_factor8(input logic [2:0] mod6, input int c);
    logic [5:0][5:0] row;
    case (mod6)
      3'd0: row = {6'd24, 6'd25, 6'd19, 6'd32, 6'd18, 6'd20};
      3'd1: row = {6'd26, 6'd28, 6'd21, 6'd35, 6'd19, 6'd22};
      3'd2: row = {6'd31, 6'd33, 6'd24, 6'd42, 6'd23, 6'd26};
      3'd3: row = {6'd33, 6'd35, 6'd26, 6'd45, 6'd25, 6'd28};
      3'd4: row = {6'd38, 6'd40, 6'd30, 6'd51, 6'd28, 6'd32};
      default: row = {6'd43, 6'd46, 6'd34, 6'd58, 6'd32, 6'd36};
    endcase
    return row[c];
  endfunction

endmodule
