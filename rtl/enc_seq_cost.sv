// Mode costs, compares and the luma type decision of stage E
module enc_seq_cost
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mb_start,
  input  logic [9:0]  lambda,
  input  logic        mb_left_avail,
  input  logic        mb_above_avail,
  input  logic        mb_above_left_avail,

  // SATD results of mode_decide
  input  logic        satd_valid,
  input  logic [17:0] satd,
  input  logic [7:0]  satd_tag,

  // Intra_4x4 and Intra_8x8 candidates of the current blocks
  input  logic        block_start4,
  input  logic [3:0]  pred_mode4,
  output logic [3:0]  best4_mode,
  output logic        best4_ready,
  input  logic        take4,
  input  logic        block_start8,
  input  logic [3:0]  pred_mode8,
  output logic [3:0]  best8_mode,
  output logic        best8_ready,
  input  logic        take8,

  // Intra_16x16 and chroma evaluations
  output logic        i16_decided,
  output logic        chroma_decided,
  output logic [1:0]  i16_mode,
  output logic [1:0]  chroma_mode,

  // luma type, valid once both passes and the evaluations are done
  output mb_kind_t    luma_kind
);

  localparam int COST_BITS = 24;

  // Tag fields
  logic       tag_fill;
  logic       tag_last;
  logic       tag_first;
  logic       tag_final;
  logic [3:0] tag_mode;
  logic       tag_chroma;

  assign tag_fill = satd_tag[7];
  assign tag_last = satd_tag[6];
  assign tag_first = satd_tag[5];
  assign tag_final = satd_tag[4];
  assign tag_mode = satd_tag[3:0];
  assign tag_chroma = satd_tag[5];

  // Candidate compares. An Intra_4x4 result is its own first and final quarter,
  // which no Intra_8x8 quarter is.
  logic                 candidate4;
  logic                 candidate8;
  logic [COST_BITS-1:0] mode_bits4;
  logic [COST_BITS-1:0] mode_bits8;
  logic [COST_BITS-1:0] best4_cost;
  logic [COST_BITS:0]   best4_diff;
  logic [COST_BITS-1:0] quarter_sum;
  logic [COST_BITS-1:0] block_sum8;
  logic [COST_BITS-1:0] best8_cost;
  logic [COST_BITS:0]   best8_diff;

  assign candidate4 = satd_valid & ~tag_fill & tag_first & tag_final;
  assign candidate8 = satd_valid & ~tag_fill & ~(tag_first & tag_final);
  assign mode_bits4 = (tag_mode == pred_mode4) ? COST_BITS'(lambda) : COST_BITS'({lambda, 2'b00});
  assign mode_bits8 = (tag_mode == pred_mode8) ? COST_BITS'(lambda) : COST_BITS'({lambda, 2'b00});
  assign block_sum8 = tag_first ? COST_BITS'(satd) : quarter_sum + COST_BITS'(satd);

  // One carry-save sum decides each compare, so the new cost never goes through a full adder first.
  assign best4_diff = (COST_BITS + 1)'(satd) + {1'b0, mode_bits4} - {1'b0, best4_cost};
  assign best8_diff = (tag_first ? (COST_BITS + 1)'(0) : {1'b0, quarter_sum})
                    + (COST_BITS + 1)'(satd)
                    + {1'b0, mode_bits8}
                    - {1'b0, best8_cost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best4_cost <= '1;
      best4_mode <= 4'd0;
      best4_ready <= 1'b0;
    end else if (block_start4) begin
      best4_cost <= '1;
      best4_ready <= 1'b0;
    end else if (candidate4) begin
      if (tag_last) begin
        best4_ready <= 1'b1;
      end
      if (best4_diff[COST_BITS]) begin
        best4_cost <= COST_BITS'(satd) + mode_bits4;
        best4_mode <= tag_mode;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_sum <= '0;
      best8_cost <= '1;
      best8_mode <= 4'd0;
      best8_ready <= 1'b0;
    end else if (block_start8) begin
      best8_cost <= '1;
      best8_ready <= 1'b0;
    end else if (candidate8) begin
      if (tag_last) begin
        best8_ready <= 1'b1;
      end
      quarter_sum <= block_sum8;
      if (tag_final && best8_diff[COST_BITS]) begin
        best8_cost <= block_sum8 + mode_bits8;
        best8_mode <= tag_mode;
      end
    end
  end

  // Candidate totals
  logic [COST_BITS-1:0] cost4;
  logic [COST_BITS-1:0] cost8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost4 <= '0;
      cost8 <= '0;
    end else if (mb_start) begin
      cost4 <= '0;
      cost8 <= '0;
    end else begin
      if (take4) begin
        cost4 <= cost4 + best4_cost;
      end
      if (take8) begin
        cost8 <= cost8 + best8_cost;
      end
    end
  end

  // Intra_16x16 and chroma sums per mode
  logic [COST_BITS-1:0] sum16 [4];
  logic [COST_BITS-1:0] sumc [4];
  logic                 results16_done;
  logic                 resultsc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        sum16[m] <= '0;
        sumc[m] <= '0;
      end
      results16_done <= 1'b0;
      resultsc_done <= 1'b0;
    end else if (mb_start) begin
      for (int m = 0; m < 4; m++) begin
        sum16[m] <= '0;
        sumc[m] <= '0;
      end
      results16_done <= 1'b0;
      resultsc_done <= 1'b0;
    end else if (satd_valid && tag_fill) begin
      if (tag_chroma) begin
        sumc[tag_mode[1:0]] <= sumc[tag_mode[1:0]] + COST_BITS'(satd);
        resultsc_done <= resultsc_done | tag_last;
      end else begin
        sum16[tag_mode[1:0]] <= sum16[tag_mode[1:0]] + COST_BITS'(satd);
        results16_done <= results16_done | tag_last;
      end
    end
  end

  // Mode compares, one mode a cycle once the last evaluation of a kind is in
  logic [3:0] allowed16;
  logic [3:0] allowedc;
  logic [2:0] scan16;
  logic [2:0] scanc;
  logic [COST_BITS-1:0] cost16;
  logic [COST_BITS-1:0] costc;
  logic [COST_BITS-1:0] best16;
  logic [COST_BITS-1:0] bestc;
  logic [COST_BITS-1:0] chroma_bits;

  assign allowed16 = {mb_left_avail & mb_above_avail & mb_above_left_avail, 1'b1, mb_left_avail, mb_above_avail};
  assign allowedc = {mb_left_avail & mb_above_avail & mb_above_left_avail, mb_above_avail, mb_left_avail, 1'b1};

  always_comb begin
    case (scanc[1:0])
      2'd0: chroma_bits = COST_BITS'(lambda);
      2'd3: chroma_bits = COST_BITS'({lambda, 2'b00}) + COST_BITS'(lambda);
      default: chroma_bits = COST_BITS'({lambda, 1'b0}) + COST_BITS'(lambda);
    endcase
  end

  assign cost16 = sum16[scan16[1:0]] + COST_BITS'(lambda);
  assign costc = sumc[scanc[1:0]] + chroma_bits;
  assign i16_decided = scan16[2];
  assign chroma_decided = scanc[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan16 <= 3'd0;
      best16 <= '1;
      i16_mode <= 2'd0;
    end else if (mb_start) begin
      scan16 <= 3'd0;
      best16 <= '1;
    end else if (results16_done && !scan16[2]) begin
      if (allowed16[scan16[1:0]] && cost16 < best16) begin
        best16 <= cost16;
        i16_mode <= scan16[1:0];
      end
      scan16 <= scan16 + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanc <= 3'd0;
      bestc <= '1;
      chroma_mode <= 2'd0;
    end else if (mb_start) begin
      scanc <= 3'd0;
      bestc <= '1;
    end else if (resultsc_done && !scanc[2]) begin
      if (allowedc[scanc[1:0]] && costc < bestc) begin
        bestc <= costc;
        chroma_mode <= scanc[1:0];
      end
      scanc <= scanc + 3'd1;
    end
  end

  // Luma type, ties to the smaller transform
  always_comb begin
    if (cost4 <= cost8 && cost4 <= best16) begin
      luma_kind = MB_I4;
    end else if (cost8 <= best16) begin
      luma_kind = MB_I8;
    end else begin
      luma_kind = MB_I16;
    end
  end

endmodule
