// DC transforms of Intra_16x16 luma (4x4) and 4:2:2 chroma (4 rows of 2). The loaded DCs go
// through the forward Hadamard, are quantized in one issue to quant, go back through the decoder's
// inverse Hadamard and are scaled in one more issue (ITU-T H.264, clauses 8.5.10 and 8.5.11.2).
// One work array of 16 entries holds every step, with chroma in its columns 0 and 1.
module dc_xform
  import venc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // DC loading, one W[0][0] a cycle: position 4*i+j (luma) or 2*i+j (chroma), block row i, column j
  input  logic in_valid,
  input  logic [3:0] in_pos,
  input  logic signed [15:0] in_dc,

  // run on the loaded DCs, with QP'Y for luma or QP'c + 3 for chroma
  input  logic start,
  input  logic chroma,
  input  logic [3:0] qp_div6,
  input  logic [2:0] qp_mod6,
  output logic busy,

  // quant issues
  output logic dc_req,
  output logic [15:0][19:0] dc_coef,
  input  logic dc_grant,
  output logic dc_scale_req,
  output logic [15:0][19:0] dc_scale_in,
  input  logic dc_scale_grant,
  output logic [3:0] dc_div6,
  output logic [2:0] dc_mod6,
  input  logic [15:0][LEVEL_BITS-1:0] quant_levels,
  input  logic quant_levels_dc,
  input  logic [15:0][18:0] quant_scaled,
  input  logic quant_scaled_dc,

  // done is high for one cycle, at least 12 cycles after start. levels and dc_out hold until the
  // next start. Chroma uses positions 0..7 and gives 0 at 8..15.
  output logic done,
  output logic [15:0][LEVEL_BITS-1:0] levels,
  output logic [15:0][18:0] dc_out
);

  localparam int WORK_BITS = 20;

  typedef enum logic [3:0] {
    S_IDLE, S_ROW, S_COLUMN, S_QUANT, S_LEVELS, S_INV_ROW, S_INV_COLUMN, S_SCALE, S_SCALED
  } state_t;

  state_t state;
  logic chroma_pairs;
  logic is_chroma;
  logic [15:0][WORK_BITS-1:0] work;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: if (start) begin
          state <= S_ROW;
          busy <= 1'b1;
        end
        S_ROW: state <= S_COLUMN;
        S_COLUMN: state <= S_QUANT;
        S_QUANT: if (dc_grant) state <= S_LEVELS;
        S_LEVELS: if (quant_levels_dc) state <= S_INV_ROW;
        S_INV_ROW: state <= S_INV_COLUMN;
        S_INV_COLUMN: state <= S_SCALE;
        S_SCALE: if (dc_scale_grant) state <= S_SCALED;
        S_SCALED: if (quant_scaled_dc) begin
          state <= S_IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    chroma_pairs <= start && chroma && state == S_IDLE;
    if (start && state == S_IDLE) begin
      is_chroma <= chroma;
      dc_div6 <= qp_div6;
      dc_mod6 <= qp_mod6;
    end
  end

  // quant requests: the operand stands in work from the cycle after the request
  assign dc_req = state == S_COLUMN || (state == S_QUANT && !dc_grant);
  assign dc_coef = work;
  assign dc_scale_req = state == S_INV_COLUMN || (state == S_SCALE && !dc_scale_grant);
  assign dc_scale_in = work;

  // Hadamard passes, rows then columns
  logic [3:0][WORK_BITS+1:0] row_out [4];
  logic [3:0][WORK_BITS+1:0] row_pair [4];
  logic [3:0][WORK_BITS-1:0] column_in [4];
  logic [3:0][WORK_BITS+1:0] column_out [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    xform_hadamard4 #(.IN_BITS(WORK_BITS)) u_row (
      .x (work[4*i +: 4]),
      .y (row_out[i]),
      .pair (row_pair[i])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_column
    for (genvar i = 0; i < 4; i++) begin : g_gather
      assign column_in[j][i] = work[4*i + j];
    end

    xform_hadamard4 #(.IN_BITS(WORK_BITS)) u_column (
      .x (column_in[j]),
      .y (column_out[j]),
      .pair ()
    );
  end

  // Pass results in raster order, chroma rows keeping the 2-point pass in columns 0 and 1
  logic [15:0][WORK_BITS-1:0] row_result;
  logic [15:0][WORK_BITS-1:0] column_result;
  logic [15:0][WORK_BITS-1:0] column_halved;

  // Loaded chroma DCs sit at 2*i+j, so the first pass of chroma row i is the pair (2*i, 2*i+1), which
  // the luma pass of row i/2 already forms. Taking it from there keeps chroma_pairs off the adder
  // inputs. After the first pass the chroma rows sit at 4*i+j.
  for (genvar i = 0; i < 4; i++) begin : g_result
    for (genvar j = 0; j < 4; j++) begin : g_position
      if (j < 2) begin : g_pair
        assign row_result[4*i + j] = chroma_pairs ? row_pair[i / 2][2 * (i % 2) + j][WORK_BITS-1:0]
                                   : is_chroma ? row_pair[i][j][WORK_BITS-1:0] : row_out[i][j][WORK_BITS-1:0];
      end else begin : g_wide
        assign row_result[4*i + j] = is_chroma ? '0 : row_out[i][j][WORK_BITS-1:0];
      end
      assign column_result[4*i + j] = column_out[j][i][WORK_BITS-1:0];
      assign column_halved[4*i + j] = column_out[j][i][WORK_BITS:1];
    end
  end

  // Work array
  always_ff @(posedge clk) begin
    if (in_valid && !busy) begin
      work[in_pos] <= WORK_BITS'(in_dc);
    end else if (state == S_ROW || state == S_INV_ROW) begin
      work <= row_result;
    end else if (state == S_COLUMN) begin
      // The luma DC Hadamard halves its output, the chroma one does not.
      work <= is_chroma ? column_result : column_halved;
    end else if (state == S_INV_COLUMN) begin
      work <= column_result;
    end else if (state == S_LEVELS && quant_levels_dc) begin
      for (int k = 0; k < 16; k++)
        work[k] <= WORK_BITS'(signed'(quant_levels[k]));
    end
  end

  // Outputs, in the caller's positions
  always_ff @(posedge clk) begin
    if (start && state == S_IDLE) begin
      levels <= '0;
      dc_out <= '0;
    end else begin
      for (int r = 0; r < 4; r++)
        for (int j = 0; j < 4; j++) begin
          if (state == S_LEVELS && quant_levels_dc) begin
            if (!is_chroma)
              levels[4*r + j] <= quant_levels[4*r + j];
            else if (j < 2)
              levels[2*r + j] <= quant_levels[4*r + j];
          end
          if (state == S_SCALED && quant_scaled_dc) begin
            if (!is_chroma)
              dc_out[4*r + j] <= quant_scaled[4*r + j];
            else if (j < 2)
              dc_out[2*r + j] <= quant_scaled[4*r + j];
          end
        end
    end
  end

  quant_order : assert property (@(posedge clk) disable iff (!rst_n)
    !quant_levels_dc || state == S_LEVELS);
  scale_order : assert property (@(posedge clk) disable iff (!rst_n)
    !quant_scaled_dc || state == S_SCALED);

endmodule
