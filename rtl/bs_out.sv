// Bitstream output: an eight-word asynchronous FIFO from core_clk to
// transport_clk and the registered bs_* port. Only the Gray pointers and a
// copy of each domain's reset cross between the clocks. A reset of either
// domain empties both sides together, and after a core reset alone the
// transport side closes an open picture with one all-zero word with bs_last.
module bs_out (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        transport_clk,
  input  logic        transport_rst_n,
  input  logic        scan_en,

  input  logic        fifo_wr_en,
  input  logic [31:0] fifo_wr_data,
  input  logic        fifo_wr_last,
  output logic        fifo_full,
  output logic        bs_flush,

  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [31:0] bs_data,
  output logic        bs_last
);

  // Reset copies
  // Each copy is asserted and released on its own clock edge, so pointers are
  // never cleared in the middle of a cycle. The core copy uses two flops and
  // the write pointer three, so a cleared write pointer is never seen before
  // the reset that cleared it.
  logic transport_up_core;
  logic core_up_transport;
  logic transport_in_reset;
  logic core_in_reset;

  sync_2ff #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_transport_reset_copy (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (transport_rst_n),
    .q     (transport_up_core)
  );

  sync_2ff #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_reset_copy (
    .clk   (transport_clk),
    .rst_n (transport_rst_n),
    .d     (core_rst_n),
    .q     (core_up_transport)
  );

  assign transport_in_reset = ~transport_up_core;
  assign core_in_reset = ~core_up_transport;

  // Write side
  logic [3:0]  write_ptr;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_core;
  logic [3:0]  read_gray;
  logic        fifo_write;
  logic [3:0]  write_ptr_next;
  logic [32:0] entry [8];
  logic [7:0]  entry_clk;

  sync_2ff #(
    .STAGES (2),
    .WIDTH  (4)
  ) u_read_ptr_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  logic [3:0]  write_gray_next;
  logic        full_q;

  // While the transport side is in reset, words are dropped rather than held back, so stage C and the
  // source port keep their pace however long the reset lasts.
  assign fifo_full = full_q;
  assign fifo_write = fifo_wr_en & ~full_q & ~transport_in_reset;
  assign write_ptr_next = write_ptr + 4'd1;

  always_comb begin
    if (transport_in_reset) begin
      write_gray_next = 4'd0;
    end else if (fifo_write) begin
      write_gray_next = write_ptr_next ^ (write_ptr_next >> 1);
    end else begin
      write_gray_next = write_gray;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ptr <= 4'd0;
      write_gray <= 4'd0;
    end else if (transport_in_reset) begin
      write_ptr <= 4'd0;
      write_gray <= 4'd0;
    end else if (fifo_write) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_gray_next;
    end
  end

  // Registered full flag
  // We compare the next write pointer with the read pointer of this cycle. A word read on the transport
  // side frees its place a cycle later, but the flag is never late after a write, so nothing is lost.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full_q <= 1'b0;
    end else begin
      full_q <= (write_gray_next == {~read_gray_core[3:2], read_gray_core[1:0]});
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (fifo_write & (write_ptr[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [32:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {fifo_wr_last, fifo_wr_data};
    end

    assign entry[i] = stored;
  end

  // Flush request to stage C
  // We hold it for the whole transport reset. The packer then drops every item until the first start
  // code after the release, so the picture in stage C at the release is dropped whole.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bs_flush <= 1'b1;
    end else begin
      bs_flush <= transport_in_reset;
    end
  end

  // Read side
  logic [3:0] read_ptr;
  logic [3:0] write_gray_transport;
  logic [3:0] read_ptr_next;
  logic       fifo_empty;
  logic       out_free;
  logic       fifo_read;
  logic       close_word;
  logic       close_pending;
  logic       out_load;
  logic       picture_open;
  logic [32:0] head_entry;

  sync_2ff #(
    .STAGES (3),
    .WIDTH  (4)
  ) u_write_ptr_sync (
    .clk   (transport_clk),
    .rst_n (transport_rst_n),
    .d     (write_gray),
    .q     (write_gray_transport)
  );

  assign fifo_empty = (read_gray == write_gray_transport);
  assign out_free = ~bs_valid | bs_ready;
  assign fifo_read = out_free & ~core_in_reset & ~close_pending & ~fifo_empty;
  assign close_word = out_free & (core_in_reset | close_pending) & picture_open;
  assign out_load = fifo_read | close_word;
  assign read_ptr_next = read_ptr + 4'd1;
  assign head_entry = entry[read_ptr[2:0]];

  always_ff @(posedge transport_clk or negedge transport_rst_n) begin
    if (!transport_rst_n) begin
      read_ptr <= 4'd0;
      read_gray <= 4'd0;
    end else if (core_in_reset) begin
      read_ptr <= 4'd0;
      read_gray <= 4'd0;
    end else if (fifo_read) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Output register
  // A picture counts as open from its first loaded word until its last, and
  // a loaded word always goes out, so the closing word follows whatever word
  // was presented when the core reset arrived. The close stays pending past
  // the end of the reset copy when bs_ready is held low that long.
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (transport_clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge transport_rst_n) begin
    if (!transport_rst_n) begin
      bs_data <= 32'd0;
      bs_last <= 1'b0;
    end else begin
      bs_data <= close_word ? 32'd0 : head_entry[31:0];
      bs_last <= close_word | head_entry[32];
    end
  end

  always_ff @(posedge transport_clk or negedge transport_rst_n) begin
    if (!transport_rst_n) begin
      bs_valid <= 1'b0;
      picture_open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (core_in_reset) begin
        close_pending <= 1'b1;
      end else if (out_free) begin
        close_pending <= 1'b0;
      end
      if (out_load) begin
        bs_valid <= 1'b1;
        picture_open <= ~(close_word | head_entry[32]);
      end else if (bs_ready) begin
        bs_valid <= 1'b0;
      end
    end
  end

endmodule
