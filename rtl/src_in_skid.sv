// Source port input register, two-entry skid buffer and registered ready
module src_in_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [31:0] src_data,

  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_take
);

  // Input register
  // Nothing sits ahead of these flops, because the port leaves only 4.2 ns.
  // The ready value of each edge is kept beside the word, so a transfer is
  // recognized one cycle later without gating src_valid on the way in.
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= src_valid;
      in_ready <= src_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= src_data;
  end

  assign in_word = in_valid & in_ready;

  // Skid entries, oldest in entry 0
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [31:0] skid_entry0;
  logic [31:0] skid_entry1;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  push_slot;
  logic        entry0_load;
  logic        entry1_load;
  logic        entry0_clk;
  logic        entry1_clk;

  assign head_valid = (skid_count != 2'd0) | in_word;
  assign head_data = (skid_count != 2'd0) ? skid_entry0 : in_data;

  assign skid_pop = head_take & (skid_count != 2'd0);
  assign skid_push = in_word & ((skid_count != 2'd0) | ~head_take);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign push_slot = skid_count - {1'b0, skid_pop};

  assign entry0_load = (skid_push & (push_slot == 2'd0)) | (skid_pop & (skid_count == 2'd2));
  assign entry1_load = skid_push & (push_slot == 2'd1);

  clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (entry0_load),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (entry1_load),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    skid_entry0 <= (skid_count == 2'd2) ? skid_entry1 : in_data;
  end

  always_ff @(posedge entry1_clk) begin
    skid_entry1 <= in_data;
  end

  // Ready is offered only with an empty skid buffer. The word in flight and
  // the one in the input register then always find an entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      src_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      src_ready <= (skid_count_next == 2'd0);
    end
  end

  // Checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(skid_push && (skid_count == 2'd2)));
    end
  end

endmodule
