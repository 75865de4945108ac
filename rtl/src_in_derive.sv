// Quantizer parameters of a picture record, three cycles after the packet
module src_in_derive (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic signed [6:0] qp,
  input  logic signed [4:0] cb_offset,
  input  logic signed [4:0] cr_offset,

  output logic              done,
  output logic [34:0]       derived
);

  // Tables are flat vectors with entry 0 in the low bits, so they read from
  // the last entry down.

  // QP'c for qPI of 30 to 51, ITU-T H.264 table 8-15 plus 12
  localparam logic [131:0] CHROMA_QP = {
    6'd51, 6'd51, 6'd51, 6'd51, 6'd50, 6'd50, 6'd50, 6'd49, 6'd49, 6'd49, 6'd48,
    6'd48, 6'd47, 6'd47, 6'd46, 6'd46, 6'd45, 6'd44, 6'd44, 6'd43, 6'd42, 6'd41
  };

  localparam logic [255:0] DIV6 = {
    4'd10, 4'd10, 4'd10, 4'd10, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd8, 4'd8, 4'd8, 4'd8, 4'd8, 4'd8,
    4'd7, 4'd7, 4'd7, 4'd7, 4'd7, 4'd7, 4'd6, 4'd6, 4'd6, 4'd6, 4'd6, 4'd6, 4'd5, 4'd5, 4'd5, 4'd5,
    4'd5, 4'd5, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd4, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd3, 4'd2, 4'd2,
    4'd2, 4'd2, 4'd2, 4'd2, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd1, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0, 4'd0
  };

  localparam logic [191:0] MOD6 = {
    3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0,
    3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2,
    3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4,
    3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0
  };

  // Stage 1: qPI + 12, clipped to 0..63
  logic signed [7:0] cb_sum;
  logic signed [7:0] cr_sum;
  logic [5:0]        y_prime1;
  logic [5:0]        cb_index;
  logic [5:0]        cr_index;

  assign cb_sum = 8'(qp) + 8'(cb_offset) + 8'sd12;
  assign cr_sum = 8'(qp) + 8'(cr_offset) + 8'sd12;

  always_ff @(posedge clk) begin
    y_prime1 <= 6'(qp + 7'sd12);
    cb_index <= (cb_sum < 0) ? 6'd0 : (cb_sum > 8'sd63) ? 6'd63 : cb_sum[5:0];
    cr_index <= (cr_sum < 0) ? 6'd0 : (cr_sum > 8'sd63) ? 6'd63 : cr_sum[5:0];
  end

  // Stage 2: chroma mapping
  logic [4:0] cb_map_index;
  logic [4:0] cr_map_index;
  logic [5:0] y_prime;
  logic [5:0] cb_prime;
  logic [5:0] cr_prime;

  assign cb_map_index = 5'(cb_index - 6'd42);
  assign cr_map_index = 5'(cr_index - 6'd42);

  always_ff @(posedge clk) begin
    y_prime <= y_prime1;
    cb_prime <= (cb_index < 6'd42) ? cb_index : CHROMA_QP[6 * cb_map_index +: 6];
    cr_prime <= (cr_index < 6'd42) ? cr_index : CHROMA_QP[6 * cr_map_index +: 6];
  end

  // Stage 3: division by six, taken into the record
  logic [5:0] cbdc_prime;
  logic [5:0] crdc_prime;

  assign cbdc_prime = cb_prime + 6'd3;
  assign crdc_prime = cr_prime + 6'd3;

  assign derived = {
    DIV6[4 * y_prime +: 4], MOD6[3 * y_prime +: 3],
    DIV6[4 * cb_prime +: 4], MOD6[3 * cb_prime +: 3],
    DIV6[4 * cr_prime +: 4], MOD6[3 * cr_prime +: 3],
    DIV6[4 * cbdc_prime +: 4], MOD6[3 * cbdc_prime +: 3],
    DIV6[4 * crdc_prime +: 4], MOD6[3 * crdc_prime +: 3]
  };

  logic [2:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 3'b000;
    end else begin
      start_delay <= {start_delay[1:0], start};
    end
  end

  assign done = start_delay[2];

endmodule
