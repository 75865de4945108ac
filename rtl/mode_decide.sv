// SATD of one 4x4 residual block
//
// The residual goes through the 4x4 Hadamard (columns first, then rows), and
// the halved sum of absolute coefficients is loaded at the fourth edge after
// the edge that takes the block. At 16 lanes a block is taken every cycle.
// At 8 lanes it is taken in two cycles (columns 0-1, then 2-3), ready marks
// the second, and the row transform then works on two rows a cycle.
module mode_decide #(
  parameter int LANES = venc_pkg::LANES
) (
  input  logic              clk,
  input  logic              rst_n,

  // A block is taken at the edge where valid_in and ready are both high.
  // Its satd and valid_out are loaded at the fourth edge after that one,
  // five cycles counting the issue cycle.
  input  logic              valid_in,
  output logic              ready,
  input  logic [15:0][9:0]  pred,
  input  logic [15:0][9:0]  src,
  input  logic [7:0]        tag_in,
  output logic              valid_out,
  output logic [17:0]       satd,
  output logic [7:0]        tag_out
);

  localparam int STAGES = 5;

  logic [STAGES-1:0]      valid_pipe;
  logic [STAGES-1:0][7:0] tag_pipe;
  logic                   take;

  // valid and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], take};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[STAGES-2:0], tag_in};
  end

  assign valid_out = valid_pipe[STAGES-1];
  assign tag_out = tag_pipe[STAGES-1];

  if (LANES >= 16) begin : g_full

    logic signed [3:0][3:0][12:0] col_half;
    logic signed [3:0][3:0][12:0] col_full;
    logic signed [3:0][3:0][13:0] row_half;
    logic        [3:0][3:0][13:0] coef_abs;
    logic        [3:0][15:0]      quad_sum;

    assign ready = 1'b1;
    assign take = valid_in;

    for (genvar x = 0; x < 4; x++) begin : g_column
      logic [3:0][9:0] src_column;
      logic [3:0][9:0] pred_column;

      assign src_column = {src[12+x], src[8+x], src[4+x], src[x]};
      assign pred_column = {pred[12+x], pred[8+x], pred[4+x], pred[x]};

      // residual and first column butterfly
      always_ff @(posedge clk) begin
        logic signed [3:0][12:0] half;
        half = column_half(src_column, pred_column);
        col_half[0][x] <= half[0];
        col_half[1][x] <= half[1];
        col_half[2][x] <= half[2];
        col_half[3][x] <= half[3];
      end

      assign col_full[0][x] = col_half[0][x] + col_half[1][x];
      assign col_full[1][x] = col_half[2][x] + col_half[3][x];
      assign col_full[2][x] = col_half[2][x] - col_half[3][x];
      assign col_full[3][x] = col_half[0][x] - col_half[1][x];
    end

    for (genvar y = 0; y < 4; y++) begin : g_row
      // second column butterfly and first row butterfly
      always_ff @(posedge clk) begin
        row_half[y] <= row_butterfly(col_full[y]);
      end

      // second row butterfly and magnitude
      always_ff @(posedge clk) begin
        coef_abs[y] <= row_magnitudes(row_half[y]);
      end

      always_ff @(posedge clk) begin
        quad_sum[y] <= 16'(coef_abs[y][0]) + 16'(coef_abs[y][1]) + 16'(coef_abs[y][2]) + 16'(coef_abs[y][3]);
      end
    end

    always_ff @(posedge clk) begin
      satd <= 18'((19'(quad_sum[0]) + 19'(quad_sum[1]) + 19'(quad_sum[2]) + 19'(quad_sum[3])) >> 1);
    end

  end else begin : g_half

    logic                         phase;
    logic                         second_half;
    logic signed [15:0][10:0]     residual;
    logic signed [3:0][1:0][12:0] col_now;
    logic signed [3:0][1:0][12:0] col_first;
    logic signed [3:0][1:0][12:0] col_second;
    logic signed [1:0][3:0][12:0] rows_late;
    logic signed [1:0][3:0][13:0] row_half;
    logic        [1:0][3:0][13:0] coef_abs;
    logic        [15:0]           pair_sum;
    logic        [15:0]           pair_last;
    logic        [16:0]           block_sum;

    assign ready = phase;
    assign take = valid_in & phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (valid_in) begin
        phase <= ~phase;
      end
    end

    // The residual of every sample is formed ahead of the half select, so that
    // phase, which fans out to every select, settles while the differences are
    // formed rather than in front of them. It costs eight subtractors.
    for (genvar s = 0; s < 16; s++) begin : g_residual
      assign residual[s] = signed'({1'b0, src[s]}) - signed'({1'b0, pred[s]});
    end

    // columns 0-1 in the first cycle, 2-3 in the second
    for (genvar x = 0; x < 2; x++) begin : g_column
      logic signed [3:0][10:0] column;
      logic signed [3:0][12:0] half;
      logic signed [3:0][12:0] full;

      assign column = phase ? {residual[14+x], residual[10+x], residual[6+x], residual[2+x]}
                            : {residual[12+x], residual[8+x], residual[4+x], residual[x]};
      assign half = column_butterfly(column);
      assign full[0] = half[0] + half[1];
      assign full[1] = half[2] + half[3];
      assign full[2] = half[2] - half[3];
      assign full[3] = half[0] - half[1];
      assign col_now[0][x] = full[0];
      assign col_now[1][x] = full[1];
      assign col_now[2][x] = full[2];
      assign col_now[3][x] = full[3];
    end

    // residual and column transform, half a block a cycle
    always_ff @(posedge clk) begin
      if (valid_in && !phase) begin
        col_first <= col_now;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        col_second <= col_now;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_half <= 1'b0;
      end else begin
        second_half <= take;
      end
    end

    // Rows 2-3 wait one cycle, because col_first can take the next block's
    // first half in the same edge that the row stage takes rows 0-1.
    always_ff @(posedge clk) begin
      if (second_half) begin
        rows_late[0] <= {col_second[2], col_first[2]};
        rows_late[1] <= {col_second[3], col_first[3]};
      end
    end

    // first row butterfly, then magnitudes, two rows a cycle
    always_ff @(posedge clk) begin
      if (second_half) begin
        row_half[0] <= row_butterfly({col_second[0], col_first[0]});
        row_half[1] <= row_butterfly({col_second[1], col_first[1]});
      end else begin
        row_half[0] <= row_butterfly(rows_late[0]);
        row_half[1] <= row_butterfly(rows_late[1]);
      end
    end

    always_ff @(posedge clk) begin
      coef_abs[0] <= row_magnitudes(row_half[0]);
      coef_abs[1] <= row_magnitudes(row_half[1]);
    end

    // Rows 0-1 are summed one edge ahead, so the last edge adds the eight
    // magnitudes of rows 2-3 to that sum. The last edge repeats the sum of
    // eight with the held one as a ninth term, because the eight-term sum is
    // then no longer followed by a second carry chain. The 16 magnitudes of a
    // block add up to at most 65,472, so 17 bits hold the total.
    assign pair_sum = 16'(coef_abs[0][0]) + 16'(coef_abs[0][1]) + 16'(coef_abs[0][2]) + 16'(coef_abs[0][3])
                    + 16'(coef_abs[1][0]) + 16'(coef_abs[1][1]) + 16'(coef_abs[1][2]) + 16'(coef_abs[1][3]);

    always_ff @(posedge clk) begin
      pair_last <= pair_sum;
    end

    assign block_sum = 17'(pair_last) + 17'(coef_abs[0][0]) + 17'(coef_abs[0][1]) + 17'(coef_abs[0][2])
                     + 17'(coef_abs[0][3]) + 17'(coef_abs[1][0]) + 17'(coef_abs[1][1]) + 17'(coef_abs[1][2])
                     + 17'(coef_abs[1][3]);

    always_ff @(posedge clk) begin
      satd <= 18'(block_sum >> 1);
    end

  end

  // residual of one column and its first butterfly
  function automatic logic signed [3:0][12:0] column_half(input logic [3:0][9:0] s, input logic [3:0][9:0] p);
    logic signed [3:0][10:0] d;
    for (int k = 0; k < 4; k++) begin
      d[k] = signed'({1'b0, s[k]}) - signed'({1'b0, p[k]});
    end
    return column_butterfly(d);
  endfunction

  function automatic logic signed [3:0][12:0] column_butterfly(input logic signed [3:0][10:0] d);
    logic signed [12:0] d0;
    logic signed [12:0] d1;
    logic signed [12:0] d2;
    logic signed [12:0] d3;
    d0 = 13'(signed'(d[0]));
    d1 = 13'(signed'(d[1]));
    d2 = 13'(signed'(d[2]));
    d3 = 13'(signed'(d[3]));
    column_butterfly[0] = d0 + d3;
    column_butterfly[1] = d1 + d2;
    column_butterfly[2] = d0 - d3;
    column_butterfly[3] = d1 - d2;
  endfunction

  function automatic logic signed [3:0][13:0] row_butterfly(input logic signed [3:0][12:0] row);
    logic signed [13:0] v0;
    logic signed [13:0] v1;
    logic signed [13:0] v2;
    logic signed [13:0] v3;
    v0 = signed'(row[0]);
    v1 = signed'(row[1]);
    v2 = signed'(row[2]);
    v3 = signed'(row[3]);
    row_butterfly[0] = v0 + v3;
    row_butterfly[1] = v1 + v2;
    row_butterfly[2] = v0 - v3;
    row_butterfly[3] = v1 - v2;
  endfunction

  function automatic logic [3:0][13:0] row_magnitudes(input logic signed [3:0][13:0] half);
    logic signed [14:0] h0;
    logic signed [14:0] h1;
    logic signed [14:0] h2;
    logic signed [14:0] h3;
    h0 = signed'(half[0]);
    h1 = signed'(half[1]);
    h2 = signed'(half[2]);
    h3 = signed'(half[3]);
    row_magnitudes[0] = magnitude(h0 + h1, -h0 - h1);
    row_magnitudes[1] = magnitude(h2 + h3, -h2 - h3);
    row_magnitudes[2] = magnitude(h2 - h3, h3 - h2);
    row_magnitudes[3] = magnitude(h0 - h1, h1 - h0);
  endfunction

  // The negated value comes from a sum of its own beside the value, so that the
  // sign only selects, where a negation would add a second carry chain.
  function automatic logic [13:0] magnitude(input logic signed [14:0] value, input logic signed [14:0] negated);
    return value[14] ? 14'(negated) : 14'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (LANES == 16 || LANES == 8);
    end
  end

endmodule
