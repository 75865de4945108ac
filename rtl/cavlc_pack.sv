// Bit packer of stage C.
// Codewords of up to 48 bits are shifted into a 96-bit accumulator, and whole bytes leave it as 32-bit
// chunks, most significant first. A start code bypasses the accumulator and is marked raw so that no
// emulation prevention byte goes into it. After a reset or a flush the packer drops every item until the
// start code of a picture's first slice, which has bit 0 set.
module cavlc_pack
  import cavlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  input  logic        in_valid,
  input  item_t       in_item,
  output logic        in_ready,

  output logic        chunk_valid,
  output logic [31:0] chunk_data,
  output logic [2:0]  chunk_bytes,
  output logic        chunk_raw,
  output logic        chunk_last,
  input  logic        chunk_ready,
  output logic        idle
);

  logic        drop;
  logic [95:0] accumulator;
  logic [6:0]  fill;
  logic        end_pending;
  logic        chunk_free;
  logic        extract;
  logic        accept;
  logic        shift_in;
  logic [5:0]  shift;
  logic [47:0] bits_in;
  logic [6:0]  fill_taken;
  logic [31:0] window;

  assign chunk_free = !chunk_valid || chunk_ready;

  always_comb begin
    if (drop) begin
      in_ready = !in_valid || (in_item.kind != ITEM_START) || chunk_free;
    end else if (end_pending) begin
      in_ready = 1'b0;
    end else if (in_item.kind == ITEM_START) begin
      in_ready = (fill == 7'd0) && chunk_free;
    end else begin
      in_ready = (fill <= 7'd48);
    end
  end

  assign accept = in_valid && in_ready;

  // alignment pads with zeros to the next byte
  assign shift_in = accept && !drop && ((in_item.kind == ITEM_RAW) || (in_item.kind == ITEM_ALIGN));
  assign shift = (in_item.kind == ITEM_ALIGN) ? {3'd0, 3'd0 - fill[2:0]} : in_item.length;
  assign bits_in = (in_item.kind == ITEM_ALIGN) ? 48'd0 : in_item.bits;

  // a whole chunk, or the last bytes once the end of the picture has been seen
  assign extract = !drop && chunk_free && ((fill >= 7'd32) || end_pending);
  assign fill_taken = (fill >= 7'd32) ? 7'd32 : fill;
  assign window = 32'({accumulator, 32'd0} >> fill);

  // chunk register, loaded with the start code or a window of the accumulator
  logic start_code;
  logic chunk_clk;

  assign start_code = accept && (in_item.kind == ITEM_START) && (!drop || in_item.bits[0]);

  clock_gate chunk_gate (
    .clk(clk),
    .enable((start_code || extract) && !flush),
    .scan_en(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    if (start_code) begin
      chunk_data <= 32'h0000_0001;
      chunk_bytes <= 3'd4;
      chunk_raw <= 1'b1;
      chunk_last <= 1'b0;
    end else begin
      chunk_data <= window;
      chunk_bytes <= 3'(fill_taken >> 3);
      chunk_raw <= 1'b0;
      chunk_last <= end_pending && (fill <= 7'd32);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b1;
      fill <= 7'd0;
      end_pending <= 1'b0;
      chunk_valid <= 1'b0;
    end else if (flush) begin
      drop <= 1'b1;
      fill <= 7'd0;
      end_pending <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      if (chunk_ready) begin
        chunk_valid <= 1'b0;
      end

      if (start_code) begin
        drop <= 1'b0;
        chunk_valid <= 1'b1;
      end else if (extract) begin
        chunk_valid <= 1'b1;
        if (fill <= 7'd32) begin
          end_pending <= 1'b0;
        end
      end

      if (accept && !drop && (in_item.kind == ITEM_END)) begin
        end_pending <= 1'b1;
      end

      fill <= fill - (extract ? fill_taken : 7'd0) + (shift_in ? 7'(shift) : 7'd0);
    end
  end

  // The accumulator is clocked only when a codeword goes in, which also keeps the accept decision off its data path
  logic accumulator_clk;

  clock_gate accumulator_gate (
    .clk(clk),
    .enable(shift_in),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= (accumulator << shift) | {48'd0, bits_in};
  end

  assign idle = (fill == 7'd0) && !end_pending && !chunk_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (fill <= 7'd96);
    end
  end

endmodule
