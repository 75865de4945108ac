// Level buffer writes, CAVLC length bounds, coded block pattern and bottom-row counts
module enc_seq_lvl
  import venc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         mb_start,
  input  logic                         field_pic,

  // 16 levels staged, one more may wait. Kind 0 Intra_4x4 and 2 chroma AC are written and bounded,
  // 1 Intra_16x16 AC only bounded, 3 (final passes) only written.
  input  logic                         stage_load,
  input  logic [1:0]                   stage_kind,
  input  logic [3:0]                   stage_block,
  input  logic [7:0]                   stage_addr,
  input  logic                         stage_dc_en,
  input  logic [LEVEL_BITS-1:0]        stage_dc_level,
  input  logic [15:0][LEVEL_BITS-1:0]  stage_levels,
  output logic                         stage_idle,
  output logic [1:0]                   stage_entries,

  // I_PCM copy of the source words
  input  logic                         copy_valid,
  input  logic [7:0]                   copy_addr,
  input  logic [31:0]                  copy_data,

  output logic                         ls_wr_en,
  output logic [7:0]                   ls_wr_addr,
  output logic [31:0]                  ls_wr_data,

  // lists for the bound: Intra_8x8 candidate groups and DC lists
  input  logic                         group_valid,
  input  logic [1:0]                   group_part,
  input  logic [1:0]                   group_block,
  input  logic [15:0][LEVEL_BITS-1:0]  group_levels,
  input  logic                         dc_list_load,
  input  logic                         dc_list_chroma,
  input  logic [15:0][LEVEL_BITS-1:0]  dc_list_levels,

  output logic [17:0]                  bound4,
  output logic [17:0]                  bound8,
  output logic [17:0]                  bound16,
  output logic [17:0]                  bound_chroma,
  output logic                         bound_idle,

  output logic [3:0]                   cbp4,
  output logic [3:0]                   cbp8,
  output logic                         ac16_nonzero,
  output logic                         chroma_ac_nonzero,
  output logic                         chroma_dc_nonzero,
  output logic [3:0][4:0]              count4,
  output logic [3:0][4:0]              count8,
  output logic [3:0][4:0]              count16,
  output logic [3:0][4:0]              count_chroma
);

  localparam logic [1:0] ACC4 = 2'd0;
  localparam logic [1:0] ACC8 = 2'd1;
  localparam logic [1:0] ACC16 = 2'd2;
  localparam logic [1:0] ACCC = 2'd3;

  // Interleaved 8x8 lists 2 and 3: raster positions whose scan index is 4n+2 or 4n+3
  localparam logic [63:0] FRAME_LIST2 = 64'h60121a810420a118;
  localparam logic [63:0] FRAME_LIST3 = 64'h8148601612810460;
  localparam logic [63:0] FIELD_LIST2 = 64'h209e014100c10470;
  localparam logic [63:0] FIELD_LIST3 = 64'h9e014020c03a000a;

  // Staging register with one entry queued ahead of it
  logic [15:0][LEVEL_BITS-1:0] incoming;
  logic [15:0][LEVEL_BITS-1:0] queue_levels;
  logic [1:0]                  queue_kind;
  logic [3:0]                  queue_block;
  logic [7:0]                  queue_addr;
  logic                        queued;
  logic [15:0][LEVEL_BITS-1:0] staged;
  logic [1:0]                  staged_kind;
  logic [3:0]                  staged_block;
  logic [7:0]                  staged_addr;
  logic                        stage_busy;
  logic [2:0]                  write_index;
  logic                        stats_pending;
  logic                        list_pending;
  logic                        stage_free;
  logic                        list_taken;
  logic                        take_queue;
  logic                        take_incoming;
  logic                        fill_queue;
  logic                        stage_clk;
  logic                        queue_clk;

  always_comb begin
    incoming = stage_levels;
    if (stage_dc_en) begin
      incoming[0] = stage_dc_level;
    end
  end

  assign stage_free = (~stage_busy | (write_index == 3'd7)) & (~list_pending | list_taken);
  assign take_queue = queued & stage_free;
  assign take_incoming = stage_load & stage_free & ~queued;
  assign fill_queue = stage_load & ~take_incoming;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (take_queue | take_incoming),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (fill_queue),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (take_queue) begin
      staged <= queue_levels;
      staged_kind <= queue_kind;
      staged_block <= queue_block;
      staged_addr <= queue_addr;
    end else begin
      staged <= incoming;
      staged_kind <= stage_kind;
      staged_block <= stage_block;
      staged_addr <= stage_addr;
    end
  end

  always_ff @(posedge queue_clk) begin
    queue_levels <= incoming;
    queue_kind <= stage_kind;
    queue_block <= stage_block;
    queue_addr <= stage_addr;
  end

  logic [1:0] next_kind;

  assign next_kind = take_queue ? queue_kind : stage_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      stage_busy <= 1'b0;
      write_index <= 3'd0;
      stats_pending <= 1'b0;
      list_pending <= 1'b0;
    end else begin
      queued <= fill_queue | (queued & ~take_queue);
      stats_pending <= take_queue | take_incoming;
      if (take_queue || take_incoming) begin
        stage_busy <= (next_kind != 2'd1);
        write_index <= 3'd0;
        list_pending <= (next_kind != 2'd3);
      end else begin
        if (stage_busy) begin
          write_index <= write_index + 3'd1;
          if (write_index == 3'd7) begin
            stage_busy <= 1'b0;
          end
        end
        if (list_taken) begin
          list_pending <= 1'b0;
        end
      end
    end
  end

  assign stage_idle = ~stage_busy & ~list_pending & ~queued;
  assign stage_entries = 2'(stage_busy | list_pending) + 2'(queued);

  // Level buffer port, registered because the macro inputs get a whole cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_wr_en <= 1'b0;
    end else begin
      ls_wr_en <= copy_valid | stage_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      ls_wr_addr <= copy_addr;
      ls_wr_data <= {2'b00, copy_data[29:0]};
    end else if (stage_busy) begin
      ls_wr_addr <= staged_addr + 8'(write_index);
      ls_wr_data <= {staged[2 * write_index + 1], staged[2 * write_index]};
    end
  end

  // Statistics of a staged block, the DC slot left out where it holds a DC level
  logic [15:0] staged_nonzero;
  logic [4:0]  staged_count;
  logic        staged_any;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      staged_nonzero[n] = (staged[n] != '0);
    end
    if (staged_kind == 2'd1 || staged_kind == 2'd2) begin
      staged_nonzero[0] = 1'b0;
    end
    staged_count = '0;
    for (int n = 0; n < 16; n++) begin
      staged_count = staged_count + 5'(staged_nonzero[n]);
    end
    staged_any = |staged_nonzero;
  end

  // Group statistics of the Intra_8x8 candidate
  logic [15:0] group_nonzero;
  logic [15:0] list2_mask;
  logic [15:0] list3_mask;
  logic [4:0]  list2_count;
  logic [4:0]  list3_count;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      group_nonzero[n] = (group_levels[n] != '0);
    end
    list2_mask = field_pic ? FIELD_LIST2[16 * group_part +: 16] : FRAME_LIST2[16 * group_part +: 16];
    list3_mask = field_pic ? FIELD_LIST3[16 * group_part +: 16] : FRAME_LIST3[16 * group_part +: 16];
    list2_count = '0;
    list3_count = '0;
    for (int n = 0; n < 16; n++) begin
      list2_count = list2_count + 5'(group_nonzero[n] & list2_mask[n]);
      list3_count = list3_count + 5'(group_nonzero[n] & list3_mask[n]);
    end
  end

  logic [15:0][LEVEL_BITS-1:0] dc_list;
  logic                        dc_list_is_chroma;
  logic                        dc_pending;
  logic                        dc_taken;
  logic                        dc_any;

  always_comb begin
    dc_any = 1'b0;
    for (int n = 0; n < 8; n++) begin
      dc_any = dc_any | (dc_list_levels[n] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbp4 <= '0;
      cbp8 <= '0;
      ac16_nonzero <= 1'b0;
      chroma_ac_nonzero <= 1'b0;
      chroma_dc_nonzero <= 1'b0;
      count4 <= '0;
      count8 <= '0;
      count16 <= '0;
      count_chroma <= '0;
    end else if (mb_start) begin
      cbp4 <= '0;
      cbp8 <= '0;
      ac16_nonzero <= 1'b0;
      chroma_ac_nonzero <= 1'b0;
      chroma_dc_nonzero <= 1'b0;
      count4 <= '0;
      count8 <= '0;
      count16 <= '0;
      count_chroma <= '0;
    end else begin
      if (stats_pending) begin
        case (staged_kind)
          2'd0: begin
            if (staged_any) begin
              cbp4[{staged_block[3], staged_block[1]}] <= 1'b1;
            end
            if (staged_block[3:2] == 2'd3) begin
              count4[staged_block[1:0]] <= staged_count;
            end
          end
          2'd1: begin
            if (staged_any) begin
              ac16_nonzero <= 1'b1;
            end
            if (staged_block[3:2] == 2'd3) begin
              count16[staged_block[1:0]] <= staged_count;
            end
          end
          2'd2: begin
            if (staged_any) begin
              chroma_ac_nonzero <= 1'b1;
            end
            if (staged_block[2:1] == 2'd3) begin
              count_chroma[{staged_block[3], staged_block[0]}] <= staged_count;
            end
          end
          default: begin
          end
        endcase
      end
      if (group_valid) begin
        if (|group_nonzero) begin
          cbp8[group_block] <= 1'b1;
        end
        if (group_block[1]) begin
          if (group_part == 2'd0) begin
            count8[{group_block[0], 1'b0}] <= list2_count;
            count8[{group_block[0], 1'b1}] <= list3_count;
          end else begin
            count8[{group_block[0], 1'b0}] <= count8[{group_block[0], 1'b0}] + list2_count;
            count8[{group_block[0], 1'b1}] <= count8[{group_block[0], 1'b1}] + list3_count;
          end
        end
      end
      if (dc_list_load && dc_list_chroma && dc_any) begin
        chroma_dc_nonzero <= 1'b1;
      end
    end
  end

  // DC list waiting for a free bound slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_pending <= 1'b0;
      dc_list_is_chroma <= 1'b0;
    end else if (dc_list_load) begin
      dc_pending <= 1'b1;
      dc_list_is_chroma <= dc_list_chroma;
    end else if (dc_taken) begin
      dc_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dc_list_load) begin
      dc_list <= dc_list_levels;
    end
  end

  // Bound requests: the 8x8 groups and direct lists come from pipelines and
  // cannot wait, so the staged and DC lists take the cycles they leave.
  logic                        bound_req;
  logic [15:0][LEVEL_BITS-1:0] bound_levels;
  logic [4:0]                  bound_len;
  logic                        bound_group;
  logic [1:0]                  bound_acc;

  always_comb begin
    list_taken = 1'b0;
    dc_taken = 1'b0;
    bound_req = 1'b0;
    bound_levels = group_levels;
    bound_len = 5'd16;
    bound_group = 1'b0;
    bound_acc = ACC8;
    if (group_valid) begin
      bound_req = 1'b1;
      bound_group = 1'b1;
    end else if (list_pending) begin
      list_taken = 1'b1;
      bound_req = 1'b1;
      bound_levels = staged;
      case (staged_kind)
        2'd0: begin
          bound_len = 5'd16;
          bound_acc = ACC4;
        end
        2'd1: begin
          bound_len = 5'd15;
          bound_acc = ACC16;
          bound_levels[0] = '0;
        end
        default: begin
          bound_len = 5'd15;
          bound_acc = ACCC;
          bound_levels[0] = '0;
        end
      endcase
    end else if (dc_pending) begin
      dc_taken = 1'b1;
      bound_req = 1'b1;
      bound_levels = dc_list;
      bound_len = dc_list_is_chroma ? 5'd8 : 5'd16;
      bound_acc = dc_list_is_chroma ? ACCC : ACC16;
    end
  end

  logic        bound_valid;
  logic [11:0] bound;
  logic [7:0]  bound_tag;

  bits_bound u_bits_bound (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (bound_req),
    .levels      (bound_levels),
    .list_len    (bound_len),
    .group       (bound_group),
    .group_part  (group_part),
    .tag         ({6'd0, bound_acc}),
    .bound_valid (bound_valid),
    .bound       (bound),
    .bound_tag   (bound_tag)
  );

  // Lists in flight, counted so the decision waits for the last bound
  logic [3:0] in_flight;
  logic       list_issued;

  assign list_issued = bound_req & (~bound_group | (group_part == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(list_issued) - 4'(bound_valid);
    end
  end

  assign bound_idle = (in_flight == 4'd0) & ~list_pending & ~dc_pending & ~queued & ~stage_load & ~dc_list_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound4 <= '0;
      bound8 <= '0;
      bound16 <= '0;
      bound_chroma <= '0;
    end else if (mb_start) begin
      bound4 <= '0;
      bound8 <= '0;
      bound16 <= '0;
      bound_chroma <= '0;
    end else if (bound_valid) begin
      case (bound_tag[1:0])
        ACC4: bound4 <= bound4 + 18'(bound);
        ACC8: bound8 <= bound8 + 18'(bound);
        ACC16: bound16 <= bound16 + 18'(bound);
        default: bound_chroma <= bound_chroma + 18'(bound);
      endcase
    end
  end

  stage_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    !fill_queue || !queued || take_queue);

endmodule
