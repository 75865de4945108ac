// Codeword formatting of stage C items, four stages that move together when the packer takes a word
module cavlc_format
  import cavlc_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  input  logic  in_valid,
  input  item_t in_item,
  output logic  in_ready,

  output logic  out_valid,
  output item_t out_item,
  input  logic  out_ready,
  output logic  empty
);

  logic  advance;
  logic  a_valid;
  item_t a;
  logic  b_valid;
  item_t b;
  logic  c_valid;
  item_t c;
  logic  d_valid;
  item_t d;

  // A skid register takes the item that arrives while the stages stand still. The senders then see a
  // registered ready, which keeps the packer's fill level off their next-state logic.
  logic  skid_valid;
  item_t skid;

  assign advance = !d_valid || out_ready;
  assign in_ready = !skid_valid;
  assign out_valid = d_valid;
  assign out_item = d;
  assign empty = !(skid_valid || a_valid || b_valid || c_valid || d_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      if (advance) begin
        skid_valid <= 1'b0;
        a_valid <= skid_valid || in_valid;
        b_valid <= a_valid;
        c_valid <= b_valid;
        d_valid <= c_valid;
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Each stage register is clocked only when a valid item moves into it
  logic skid_clk;
  logic a_clk;
  logic b_clk;
  logic c_clk;
  logic d_clk;

  clock_gate skid_gate (
    .clk(clk),
    .enable(!advance && in_valid && !skid_valid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  clock_gate a_gate (
    .clk(clk),
    .enable(advance && (skid_valid || in_valid)),
    .scan_en(scan_en),
    .gated_clk(a_clk)
  );

  clock_gate b_gate (
    .clk(clk),
    .enable(advance && a_valid),
    .scan_en(scan_en),
    .gated_clk(b_clk)
  );

  clock_gate c_gate (
    .clk(clk),
    .enable(advance && b_valid),
    .scan_en(scan_en),
    .gated_clk(c_clk)
  );

  clock_gate d_gate (
    .clk(clk),
    .enable(advance && c_valid),
    .scan_en(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= in_item;
  end

  // A: item as sent
  always_ff @(posedge a_clk) begin
    a <= skid_valid ? skid : in_item;
  end

  // B: table lookups and levelCode
  logic [15:0] token_code;
  logic [4:0]  token_length;
  logic [8:0]  zeros_code;
  logic [3:0]  zeros_length;
  logic [16:0] level_code;
  item_t       b_next;

  cavlc_coeff_token token_table (
    .total_coeff(a.bits[4:0]),
    .trailing_ones(a.bits[6:5]),
    .nc_class(a.bits[9:7]),
    .code(token_code),
    .length(token_length)
  );

  cavlc_total_zeros zeros_table (
    .total_coeff(a.bits[37:34]),
    .total_zeros(a.bits[33:30]),
    .chroma_dc(a.bits[38]),
    .code(zeros_code),
    .length(zeros_length)
  );

  // levelCode is 2 * |level| - 2 for a positive level and 2 * |level| - 1 for a negative one,
  // 2 less again for the first level after fewer than three trailing ones
  assign level_code = {a.bits[15:0], a.bits[16]} - (a.bits[17] ? 17'd4 : 17'd2);

  always_comb begin
    b_next = a;
    case (a.kind)
      ITEM_TOKEN: begin
        b_next.bits = {27'd0, a.bits[12:10], a.bits[6:5], token_code};
        b_next.length = 6'(token_length);
      end
      ITEM_LEVEL: begin
        b_next.bits = {28'd0, a.bits[20:18], level_code};
      end
      ITEM_ZEROS: begin
        b_next.bits = {9'd0, a.bits[29:25], a.bits[24:0], zeros_code};
        b_next.length = 6'(zeros_length);
      end
      default: ;
    endcase
  end

  always_ff @(posedge b_clk) begin
    b <= b_next;
  end

  // C: token and zeros items become bits, the level code takes its first half
  logic        level_enable;
  logic [35:0] level_bits;
  logic [5:0]  level_length;
  item_t       c_next;

  assign level_enable = advance && b_valid && (b.kind == ITEM_LEVEL);

  cavlc_level level_table (
    .clk(clk),
    .scan_en(scan_en),
    .enable(level_enable),
    .level_code(b.bits[16:0]),
    .suffix_length(b.bits[19:17]),
    .code(level_bits),
    .length(level_length)
  );

  always_comb begin
    c_next = b;
    case (b.kind)
      ITEM_TOKEN: begin
        c_next.kind = ITEM_RAW;
        c_next.bits = (48'(b.bits[15:0]) << b.bits[17:16]) | 48'(b.bits[20:18]);
        c_next.length = b.length + 6'(b.bits[17:16]);
      end
      ITEM_ZEROS: begin
        c_next.kind = ITEM_RAW;
        c_next.bits = (48'(b.bits[8:0]) << b.bits[38:34]) | 48'(b.bits[33:9]);
        c_next.length = b.length + 6'(b.bits[38:34]);
      end
      default: ;
    endcase
  end

  always_ff @(posedge c_clk) begin
    c <= c_next;
  end

  // D: level codeword
  always_ff @(posedge d_clk) begin
    d <= c;
    if (c.kind == ITEM_LEVEL) begin
      d.kind <= ITEM_RAW;
      d.bits <= {12'd0, level_bits};
      d.length <= level_length;
    end
  end

endmodule
