// Upper bound of the CAVLC length of a coefficient list, or of an 8x8 block taken as one group.
// A level's bound depends on the largest magnitude of its list only when the level is 1, 2 or 3.
// We add up the other part of every bound at once and count the levels of 1, 2 and 3, and the
// largest magnitude adds the extra bits of those counts in the last stages.
module bits_bound
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // one list a cycle (16, 15 or 8 coefficients, unused lanes zero),
  // or one of four parts of an 8x8 group (group set, parts 0..3 in order)
  input  logic valid,
  input  logic [15:0][LEVEL_BITS-1:0] levels,
  input  logic [4:0] list_len,
  input  logic group,
  input  logic [1:0] group_part,
  input  logic [7:0] tag,

  // 5 cycles after a list, or after part 3 of a group
  output logic bound_valid,
  output logic [11:0] bound,
  output logic [7:0] bound_tag
);

  // Stage 1: per level, length bound at the largest suffixLength and magnitude classes
  logic valid_1;
  logic group_1;
  logic [1:0] part_1;
  logic [6:0] len_1;
  logic [7:0] tag_1;
  logic [15:0][5:0] length_1;
  logic [15:0] nonzero_1;
  logic [15:0] one_1;
  logic [15:0] two_1;
  logic [15:0] three_1;
  logic [4:0] above_1;

  // The classes compare the signed level with both signs of each threshold, so no negation sits
  // ahead of them. Only the length of the levels below 8 takes their 3-bit magnitude.
  logic [15:0][5:0] length;
  logic [15:0][4:0] above;

  for (genvar k = 0; k < 16; k++) begin : g_level
    logic signed [LEVEL_BITS-1:0] level;
    logic [2:0] low_magnitude;

    assign level = levels[k];
    assign low_magnitude = level[LEVEL_BITS-1] ? 3'(-level[2:0]) : level[2:0];
    assign length[k] = level_length(level, low_magnitude);
    assign above[k] = {above_limit(level, 48), above_limit(level, 24), above_limit(level, 12), above_limit(level, 6),
                       above_limit(level, 3)};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      length_1[k] <= length[k];
      nonzero_1[k] <= levels[k] != '0;
      one_1[k] <= levels[k] == LEVEL_BITS'(1) || levels[k] == LEVEL_BITS'(-1);
      two_1[k] <= levels[k] == LEVEL_BITS'(2) || levels[k] == LEVEL_BITS'(-2);
      three_1[k] <= levels[k] == LEVEL_BITS'(3) || levels[k] == LEVEL_BITS'(-3);
    end
    above_1 <= above[0] | above[1] | above[2] | above[3] | above[4] | above[5] | above[6] | above[7]
             | above[8] | above[9] | above[10] | above[11] | above[12] | above[13] | above[14] | above[15];
    group_1 <= group;
    part_1 <= group_part;
    len_1 <= group ? 7'd64 : 7'(list_len);
    tag_1 <= tag;
  end

  // Stage 2: sums over the 16 lanes
  logic valid_2;
  logic group_2;
  logic [1:0] part_2;
  logic [6:0] len_2;
  logic [7:0] tag_2;
  logic [9:0] length_sum_2;
  logic [4:0] count_2;
  logic [4:0] ones_2;
  logic [4:0] twos_2;
  logic [4:0] threes_2;
  logic [4:0] above_2;

  always_ff @(posedge clk) begin
    length_sum_2 <= sum_lengths(length_1);
    count_2 <= population(nonzero_1);
    ones_2 <= population(one_1);
    twos_2 <= population(two_1);
    threes_2 <= population(three_1);
    above_2 <= above_1;
    group_2 <= group_1;
    part_2 <= part_1;
    len_2 <= len_1;
    tag_2 <= tag_1;
  end

  // Stage 3: a list goes through, a group adds up its four parts
  logic [11:0] acc_length;
  logic [6:0] acc_count;
  logic [6:0] acc_ones;
  logic [6:0] acc_twos;
  logic [6:0] acc_threes;
  logic [4:0] acc_above;
  logic [11:0] sum_length;
  logic [6:0] sum_count;
  logic [6:0] sum_ones;
  logic [6:0] sum_twos;
  logic [6:0] sum_threes;
  logic [4:0] sum_above;
  logic first_part;

  assign first_part = !group_2 || part_2 == 2'd0;
  assign sum_length = (first_part ? '0 : acc_length) + 12'(length_sum_2);
  assign sum_count = (first_part ? '0 : acc_count) + 7'(count_2);
  assign sum_ones = (first_part ? '0 : acc_ones) + 7'(ones_2);
  assign sum_twos = (first_part ? '0 : acc_twos) + 7'(twos_2);
  assign sum_threes = (first_part ? '0 : acc_threes) + 7'(threes_2);
  assign sum_above = (first_part ? '0 : acc_above) | above_2;

  logic valid_3;
  logic group_3;
  logic [6:0] len_3;
  logic [7:0] tag_3;
  logic [11:0] length_3;
  logic [6:0] count_3;
  logic [6:0] ones_3;
  logic [6:0] twos_3;
  logic [6:0] threes_3;
  logic [2:0] weight_one_3;
  logic [1:0] weight_two_3;
  logic weight_three_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      acc_length <= sum_length;
      acc_count <= sum_count;
      acc_ones <= sum_ones;
      acc_twos <= sum_twos;
      acc_threes <= sum_threes;
      acc_above <= sum_above;
    end
    length_3 <= sum_length;
    count_3 <= sum_count;
    ones_3 <= sum_ones;
    twos_3 <= sum_twos;
    threes_3 <= sum_threes;
    weight_one_3 <= suffix_weight(sum_above, 0);
    weight_two_3 <= 2'(suffix_weight(sum_above, 2));
    weight_three_3 <= suffix_weight(sum_above, 4) != 3'd0;
    group_3 <= group_2;
    len_3 <= len_2;
    tag_3 <= tag_2;
  end

  // Stage 4: suffixLength bound, coeff_token and run terms. With smax = 1 + the number of thresholds
  // passed, levels of 1, 2 and 3 add smax - 1, smax - 3 and smax - 5 bits where these are positive,
  // and stage 3 registers those weights.
  logic [6:0] run_count;
  logic [11:0] token_4;
  logic [11:0] run_4;
  logic [11:0] small_4;
  logic [11:0] length_4;
  logic valid_4;
  logic [7:0] tag_4;

  assign run_count = (count_3 - 7'd1 < len_3 - count_3) ? count_3 - 7'd1 : len_3 - count_3;

  always_ff @(posedge clk) begin
    token_4 <= group_3 ? 12'd64 : 12'd16;
    if (count_3 == 7'd0)
      run_4 <= '0;
    else
      run_4 <= (group_3 ? 12'd36 : 12'd9) + 12'd11 * 12'(run_count);
    small_4 <= 12'(ones_3) * 12'(weight_one_3) + 12'(twos_3) * 12'(weight_two_3)
             + (weight_three_3 ? 12'(threes_3) : 12'd0);
    length_4 <= length_3;
    tag_4 <= tag_3;
  end

  // Stage 5: total
  always_ff @(posedge clk) begin
    bound <= token_4 + run_4 + small_4 + length_4;
    bound_tag <= tag_4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      bound_valid <= 1'b0;
    end else begin
      valid_1 <= valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2 && (!group_2 || part_2 == 2'd3);
      valid_4 <= valid_3;
      bound_valid <= valid_4;
    end
  end

  // Length of level_prefix and level_suffix for levelCode = 2v - 1, the largest over suffixLength
  // 0 to 6 except for v of 1 to 3 (clause 9.2.2.1). Above 15 it is the suffixLength 0 escape,
  // 2 * floor(log2(2v + 4065)) + 4 bits, whose steps fall at v = 2064, 6160, 14352 and 30736.
  function automatic logic [5:0] level_length(input logic signed [LEVEL_BITS-1:0] level, input logic [2:0] low_magnitude);
    if (level == 0)
      return 6'd0;
    if (below_limit(level, 8))
      return {2'b00, low_magnitude, 1'b0};
    if (below_limit(level, 16))
      return 6'd19;
    if (below_limit(level, 2064))
      return 6'd28;
    if (below_limit(level, 6160))
      return 6'd30;
    if (below_limit(level, 14352))
      return 6'd32;
    if (below_limit(level, 30736))
      return 6'd34;
    return 6'd36;
  endfunction

  // |level| < limit
  function automatic logic below_limit(input logic signed [LEVEL_BITS-1:0] level, input int limit);
    return level < LEVEL_BITS'(limit) && level > LEVEL_BITS'(-limit);
  endfunction

  // |level| > limit
  function automatic logic above_limit(input logic signed [LEVEL_BITS-1:0] level, input int limit);
    return level > LEVEL_BITS'(limit) || level < LEVEL_BITS'(-limit);
  endfunction

  // Thresholds passed above_limit the first skip ones, none below zero
  function automatic logic [2:0] suffix_weight(input logic [4:0] thresholds, input int skip);
    logic [2:0] passed;
    passed = 3'(thresholds[0]) + 3'(thresholds[1]) + 3'(thresholds[2]) + 3'(thresholds[3]) + 3'(thresholds[4]);
    return passed > 3'(skip) ? passed - 3'(skip) : 3'd0;
  endfunction

  function automatic logic [9:0] sum_lengths(input logic [15:0][5:0] lengths);
    logic [9:0] total;
    total = '0;
    for (int k = 0; k < 16; k++)
      total = total + 10'(lengths[k]);
    return total;
  endfunction

  function automatic logic [4:0] population(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int k = 0; k < 16; k++)
      total = total + 5'(bits[k]);
    return total;
  endfunction

endmodule
