// Stage L: parses the source stream into picture records and source buffers.
// Configuration packets are written word by word into the free entry of the
// two-entry picture record file and committed after their sixth word. Sample
// words are then framed into 171-word macroblocks in the source buffer that
// mb_ctrl offers. A picture that ends early is padded with the value 512, and
// words past its last macroblock are dropped.
module src_in
  import venc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           src_valid,
  output logic           src_ready,
  input  logic [31:0]    src_data,

  output logic           sb_wr_en,
  output logic           sb_wr_sel,
  output logic [7:0]     sb_wr_addr,
  output logic [31:0]    sb_wr_data,

  input  logic           l_wr_sel,
  input  logic           l_buf_free,
  output logic           l_mb_done,
  output mb_info_t       l_mb_info,

  output pic_cfg_t [1:0] rec_file,
  input  logic           c_pic_done,
  input  logic           c_pic_done_idx
);

  localparam logic [1:0] TAG_SAMPLE = 2'b00;
  localparam logic [1:0] TAG_NEXT = 2'b01;
  localparam logic [1:0] TAG_END = 2'b10;
  localparam logic [1:0] TAG_FIRST = 2'b11;
  localparam logic [7:0] LAST_WORD = 8'd170;
  localparam logic [31:0] PAD_WORD = {2'b00, 10'd512, 10'd512, 10'd512};

  typedef enum logic [2:0] {
    S_WAIT,
    S_PACKET,
    S_PICTURE,
    S_PAD,
    S_TAIL
  } state_t;

  // Input register and skid buffer
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_take;
  logic [1:0]  head_tag;

  src_in_skid u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take)
  );

  assign head_tag = head_data[31:30];

  // Parser state
  state_t     state;
  state_t     state_next;
  logic [2:0] packet_word;
  logic       alloc_idx;
  logic [1:0] rec_used;
  logic       pic_idx;
  logic [7:0] word_idx;
  logic [6:0] mb_x;
  logic [7:0] mb_y;
  logic [1:0] mb_hold;
  logic [6:0] pic_width;
  logic [7:0] pic_height;
  logic [12:0] slice_mbs;
  logic [12:0] slice_pos;

  assign pic_width = rec_file[pic_idx].width_mbs;
  assign pic_height = rec_file[pic_idx].height_mbs;
  assign slice_mbs = rec_file[pic_idx].slice_mbs;

  // Packet checks
  logic signed [6:0] head_qp;
  logic signed [6:0] head_init_qp;
  logic signed [4:0] head_cb_offset;
  logic signed [4:0] head_cr_offset;
  logic signed [3:0] head_alpha_offset;
  logic signed [3:0] head_beta_offset;
  logic              word0_ok;
  logic              word1_ok;
  logic              word2_ok;

  assign head_qp = head_data[21:15];
  assign head_init_qp = head_data[24:18];
  assign head_cb_offset = head_data[29:25];
  assign head_cr_offset = head_data[4:0];
  assign head_alpha_offset = head_data[11:8];
  assign head_beta_offset = head_data[15:12];

  assign word0_ok = (head_data[6:0] >= 7'd3)
                  & (head_data[6:0] <= 7'd120)
                  & (head_data[14:7] != 8'd0)
                  & (head_qp >= -7'sd12)
                  & (head_qp <= 7'sd51)
                  & ~(head_data[22] & head_data[27])
                  & ~(head_data[23] & ~head_data[22]);
  assign word1_ok = (head_data[13:10] <= 4'd12)
                  & (head_data[17:14] <= 4'd12)
                  & (head_init_qp >= -7'sd12)
                  & (head_init_qp <= 7'sd51)
                  & (head_cb_offset >= -5'sd12)
                  & (head_cb_offset <= 5'sd12);
  assign word2_ok = (head_cr_offset >= -5'sd12)
                  & (head_cr_offset <= 5'sd12)
                  & (head_data[7:6] != 2'd3)
                  & (head_alpha_offset >= -4'sd6)
                  & (head_alpha_offset <= 4'sd6)
                  & (head_beta_offset >= -4'sd6)
                  & (head_beta_offset <= 4'sd6);

  // Word decisions
  logic       last_word;
  logic       last_col;
  logic       last_row;
  logic       slice_end;
  logic       can_write;
  logic       sample_write;
  logic       pad_write;
  logic       mb_write;
  logic       start_packet;
  logic       packet_next;
  logic       packet_ok;
  logic       commit;
  logic [5:0] word_write;

  assign last_word = (word_idx == LAST_WORD);
  assign last_col = (mb_x == pic_width - 7'd1);
  assign last_row = (mb_y == pic_height - 8'd1);
  assign slice_end = (last_col & last_row) | ((slice_mbs != 13'd0) & (slice_pos == slice_mbs - 13'd1));
  assign can_write = l_buf_free & (mb_hold == 2'd0);

  always_comb begin
    state_next = state;
    head_take = 1'b0;
    sample_write = 1'b0;
    pad_write = 1'b0;
    start_packet = 1'b0;
    packet_next = 1'b0;

    case (state)
      S_WAIT: begin
        if (head_valid) begin
          if (head_tag == TAG_FIRST) begin
            if (!rec_used[alloc_idx]) begin
              head_take = 1'b1;
              start_packet = 1'b1;
            end
          end else begin
            head_take = 1'b1;
          end
        end
      end

      S_PACKET: begin
        if (head_valid) begin
          head_take = 1'b1;
          if (head_tag == TAG_FIRST) begin
            start_packet = 1'b1;
          end else if (head_tag == TAG_NEXT) begin
            packet_next = 1'b1;
          end else begin
            state_next = S_WAIT;
          end
        end
      end

      S_PICTURE: begin
        if (head_valid) begin
          if (head_tag == TAG_SAMPLE) begin
            if (can_write) begin
              head_take = 1'b1;
              sample_write = 1'b1;
            end
          end else if (head_tag == TAG_NEXT) begin
            head_take = 1'b1;
          end else begin
            state_next = S_PAD;
          end
        end
      end

      S_PAD: begin
        pad_write = can_write;
      end

      S_TAIL: begin
        if (head_valid) begin
          if (head_tag == TAG_FIRST) begin
            state_next = S_WAIT;
          end else begin
            head_take = 1'b1;
            if (head_tag == TAG_END) begin
              state_next = S_WAIT;
            end
          end
        end
      end

      default: begin
        state_next = S_WAIT;
      end
    endcase

    if (start_packet && word0_ok) begin
      state_next = S_PACKET;
    end else if (start_packet) begin
      state_next = S_WAIT;
    end

    if (packet_next) begin
      if (!packet_ok) begin
        state_next = S_WAIT;
      end else if (packet_word == 3'd5) begin
        state_next = S_PICTURE;
      end
    end

    if (mb_write && last_word && last_col && last_row) begin
      state_next = S_TAIL;
    end
  end

  assign mb_write = sample_write | pad_write;

  assign packet_ok = (packet_word == 3'd1) ? word1_ok :
                     (packet_word == 3'd2) ? word2_ok :
                     1'b1;
  assign commit = packet_next & packet_ok & (packet_word == 3'd5);

  always_comb begin
    word_write = 6'd0;
    word_write[0] = start_packet;
    for (int w = 1; w < 6; w++) begin
      word_write[w] = packet_next & (packet_word == 3'(w));
    end
  end

  // Parser registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_WAIT;
      packet_word <= 3'd0;
      alloc_idx <= 1'b0;
      pic_idx <= 1'b0;
    end else begin
      state <= state_next;
      if (start_packet) begin
        packet_word <= 3'd1;
      end else if (packet_next) begin
        packet_word <= packet_word + 3'd1;
      end
      if (commit) begin
        pic_idx <= alloc_idx;
        alloc_idx <= ~alloc_idx;
      end
    end
  end

  // Record use flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_used <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (commit && (alloc_idx == 1'(r))) begin
          rec_used[r] <= 1'b1;
        end else if (c_pic_done && (c_pic_done_idx == 1'(r))) begin
          rec_used[r] <= 1'b0;
        end
      end
    end
  end

  // Record file
  logic        derive_done;
  logic [34:0] derived;

  src_in_derive u_derive (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (commit),
    .qp        (rec_file[pic_idx].qp),
    .cb_offset (rec_file[pic_idx].chroma_qp_offset),
    .cr_offset (rec_file[pic_idx].second_chroma_qp_offset),
    .done      (derive_done),
    .derived   (derived)
  );

  for (genvar r = 0; r < 2; r++) begin : g_record
    src_in_record u_record (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .word          (head_data[29:0]),
      .word_write    ((alloc_idx == 1'(r)) ? word_write : 6'd0),
      .derived_write (derive_done & (pic_idx == 1'(r))),
      .derived       (derived),
      .cfg           (rec_file[r])
    );
  end

  // Macroblock framing
  // After the last word of a macroblock, writes wait two cycles until
  // mb_ctrl has taken l_mb_done and turned l_wr_sel and l_buf_free over.
  // slice_pos counts the macroblocks before this one in its slice. It stops at its top value
  // for a picture in one slice, where only its comparisons with the width matter.
  logic mb_done_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_idx <= 8'd0;
      mb_x <= 7'd0;
      mb_y <= 8'd0;
      slice_pos <= 13'd0;
      mb_hold <= 2'd0;
      mb_done_pending <= 1'b0;
      l_mb_done <= 1'b0;
    end else begin
      mb_done_pending <= mb_write & last_word;
      l_mb_done <= mb_done_pending;
      if (commit) begin
        word_idx <= 8'd0;
        mb_x <= 7'd0;
        mb_y <= 8'd0;
        slice_pos <= 13'd0;
      end else if (mb_write) begin
        word_idx <= last_word ? 8'd0 : word_idx + 8'd1;
        if (last_word) begin
          mb_x <= last_col ? 7'd0 : mb_x + 7'd1;
          mb_y <= last_col ? mb_y + 8'd1 : mb_y;
          if (slice_end) begin
            slice_pos <= 13'd0;
          end else if (slice_pos != 13'h1fff) begin
            slice_pos <= slice_pos + 13'd1;
          end
        end
      end
      if (mb_write && last_word) begin
        mb_hold <= 2'd2;
      end else if (mb_hold != 2'd0) begin
        mb_hold <= mb_hold - 2'd1;
      end
    end
  end

  // Macroblock info
  logic info_clk;

  clock_gate u_info_gate (
    .clk       (clk),
    .enable    (mb_write & last_word),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      l_mb_info <= '0;
    end else begin
      l_mb_info.mb_x <= mb_x;
      l_mb_info.mb_y <= mb_y;
      l_mb_info.pic_idx <= pic_idx;
      l_mb_info.first_mb <= (mb_x == 7'd0) & (mb_y == 8'd0);
      l_mb_info.last_mb <= last_col & last_row;
      l_mb_info.slice_first <= (slice_pos == 13'd0);
      l_mb_info.slice_last <= slice_end;
      l_mb_info.avail_left <= (mb_x != 7'd0) & (slice_pos != 13'd0);
      l_mb_info.avail_above <= (mb_y != 8'd0) & (slice_pos >= 13'(pic_width));
      l_mb_info.avail_above_right <= (mb_y != 8'd0) & ~last_col & (slice_pos >= 13'(pic_width - 7'd1));
      l_mb_info.avail_above_left <= (mb_x != 7'd0) & (mb_y != 8'd0) & (slice_pos > 13'(pic_width));
    end
  end

  // Source buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_wr_en <= 1'b0;
    end else begin
      sb_wr_en <= mb_write;
    end
  end

  always_ff @(posedge clk) begin
    sb_wr_sel <= l_wr_sel;
    sb_wr_addr <= word_idx;
    sb_wr_data <= pad_write ? PAD_WORD : {2'b00, head_data[29:0]};
  end

  // Checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(mb_write && !l_buf_free));
      assert (!(commit && rec_used[alloc_idx]));
    end
  end

endmodule
