// I_PCM samples of stage C: the 171 source words, read ahead by up to four, become 30-bit items
module cavlc_pcm
  import cavlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,

  output logic        rd_request,
  output logic [7:0]  rd_address,
  input  logic [29:0] rd_data,

  output logic        item_valid,
  output item_t       item,
  input  logic        item_ready
);

  logic        issuing;
  logic [7:0]  word;
  logic [2:0]  outstanding;
  logic [7:0]  sent;
  logic        consume;

  // read tags: one cycle in the read register outside, two in the level buffer
  logic [2:0]  tag_valid;
  logic [29:0] held [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  held_count;

  assign rd_request = issuing && (outstanding != 3'd4);
  assign rd_address = word;
  assign consume = item_valid && item_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      word <= 8'd0;
      outstanding <= 3'd0;
      sent <= 8'd171;
      tag_valid <= 3'b000;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      held_count <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], rd_request};
      if (start) begin
        issuing <= 1'b1;
        word <= 8'd0;
        sent <= 8'd0;
      end else if (rd_request) begin
        word <= word + 8'd1;
        if (word == 8'd170) begin
          issuing <= 1'b0;
        end
      end
      outstanding <= outstanding + (rd_request ? 3'd1 : 3'd0) - (consume ? 3'd1 : 3'd0);
      if (tag_valid[2]) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 2'd1;
        sent <= sent + 8'd1;
      end
      held_count <= held_count + (tag_valid[2] ? 3'd1 : 3'd0) - (consume ? 3'd1 : 3'd0);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_held
    logic held_clk;
    logic [29:0] value;

    clock_gate gate (
      .clk(clk),
      .enable(tag_valid[2] && (write_pointer == 2'(i))),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      value <= rd_data;
    end

    assign held[i] = value;
  end

  // the first sample of a word goes out first, and the last word carries two samples
  always_comb begin
    item = '0;
    item.kind = ITEM_RAW;
    if (sent == 8'd170) begin
      item.bits = {28'd0, held[read_pointer][9:0], held[read_pointer][19:10]};
      item.length = 6'd20;
    end else begin
      item.bits = {18'd0, held[read_pointer][9:0], held[read_pointer][19:10], held[read_pointer][29:20]};
      item.length = 6'd30;
    end
  end

  assign item_valid = (held_count != 3'd0);
  assign done = (sent == 8'd171);

endmodule
