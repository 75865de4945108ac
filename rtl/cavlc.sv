// Stage C: CAVLC coding of one macroblock a level buffer, with the slice header.
// A macroblock starts the list gather (or the I_PCM reader) at once, while the sequencer here sends the
// slice header at the first macroblock of a slice and then the macroblock header. The list coder then
// sends the residual, and every item runs through the formatting stages into the packer and the FIFO.
// At the last macroblock of a slice we close the NAL unit and wait for its last word, and after the
// last slice of a picture the picture record is released.
module cavlc
  import venc_pkg::*;
  import cavlc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // macroblock handshake with mb_ctrl
  input  logic        c_start,
  input  logic        c_ls_sel,
  input  mb_rec_t     c_rec,
  output logic        c_done,
  input  pic_cfg_t    cfg,

  // level buffer read, 2-cycle latency
  output logic        ls_rd_en,
  output logic        ls_rd_sel,
  output logic [7:0]  ls_rd_addr,
  input  logic [31:0] ls_rd_data,

  // bitstream FIFO write side
  output logic        fifo_wr_en,
  output logic [31:0] fifo_wr_data,
  output logic        fifo_wr_last,
  input  logic        fifo_full,
  input  logic        bs_flush,

  // picture record release
  output logic        c_pic_done,
  output logic        c_pic_done_idx
);

  typedef enum logic [3:0] {
    IDLE,
    SLICE_HEADER,
    MB_TYPE,
    PRED_MODES,
    CHROMA_MODE,
    CBP,
    RESIDUAL,
    PCM_ALIGN,
    PCM_SAMPLES,
    STOP_BIT,
    TRAIL_ALIGN,
    TRAIL_END,
    DRAIN,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  mode_group;
  logic        is_pcm;
  logic        is_nxn;
  logic        qp_delta_coded;

  assign is_pcm = (c_rec.kind == MB_PCM);
  assign is_nxn = (c_rec.kind == MB_I4) || (c_rec.kind == MB_I8);
  assign qp_delta_coded = (c_rec.kind == MB_I16) || (c_rec.cbp_luma != 4'd0) || (c_rec.cbp_chroma != 2'd0);

  // units
  logic        header_done;
  logic        header_valid;
  item_t       header_item;
  logic        all_issued;
  logic        gather_request;
  logic [7:0]  gather_address;
  logic [1:0]  free;
  logic [1:0]  busy;
  logic [1:0]  full;
  logic [1:0]  string_done;
  list_t       list [2];
  logic [4:0]  total_coeff [2];
  logic [1:0]  trailing_ones [2];
  logic [2:0]  trailing_signs [2];
  logic [3:0]  last_index [2];
  logic [24:0] run_string [2];
  logic [4:0]  run_length [2];
  logic [16:0] entry [2][16];
  logic        block_idle;
  logic        block_valid;
  item_t       block_item;
  logic        pcm_done;
  logic        pcm_request;
  logic [7:0]  pcm_address;
  logic        pcm_valid;
  item_t       pcm_item;
  logic        item_valid;
  item_t       item;
  logic        item_ready;
  logic        packer_valid;
  item_t       packer_item;
  logic        packer_ready;
  logic        format_empty;
  logic        chunk_valid;
  logic [31:0] chunk_data;
  logic [2:0]  chunk_bytes;
  logic        chunk_raw;
  logic        chunk_last;
  logic        chunk_ready;
  logic        packer_idle;
  logic        emulation_idle;
  logic        slice_last_word;
  logic        start;
  logic [14:0] mb_addr;

  assign start = (state == IDLE) && c_start;

  // Macroblock address for first_mb_in_slice, counted here since stage C codes every macroblock in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_addr <= 15'd0;
    end else if (start) begin
      mb_addr <= c_rec.info.first_mb ? 15'd0 : mb_addr + 15'd1;
    end
  end

  cavlc_header header (
    .clk(clk),
    .rst_n(rst_n),
    .start(start && c_rec.info.slice_first),
    .picture_start(c_rec.info.first_mb),
    .first_mb_addr(mb_addr),
    .cfg(cfg),
    .done(header_done),
    .item_valid(header_valid),
    .item(header_item),
    .item_ready((state == SLICE_HEADER) && item_ready)
  );

  cavlc_gather gather (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start && !is_pcm),
    .kind(c_rec.kind),
    .cbp_luma(c_rec.cbp_luma),
    .cbp_chroma(c_rec.cbp_chroma),
    .field(cfg.field_pic),
    .all_issued(all_issued),
    .rd_request(gather_request),
    .rd_address(gather_address),
    .rd_data(ls_rd_data),
    .free(free),
    .busy(busy),
    .full(full),
    .string_done(string_done),
    .list(list),
    .total_coeff(total_coeff),
    .trailing_ones(trailing_ones),
    .trailing_signs(trailing_signs),
    .last_index(last_index),
    .run_string(run_string),
    .run_length(run_length),
    .entry(entry)
  );

  cavlc_block block (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .pcm(is_pcm),
    .left_available(c_rec.info.avail_left),
    .above_available(c_rec.info.avail_above),
    .above_luma_tc(c_rec.above_luma_tc),
    .above_cb_tc(c_rec.above_cb_tc),
    .above_cr_tc(c_rec.above_cr_tc),
    .enable(state == RESIDUAL),
    .idle(block_idle),
    .full(full),
    .string_done(string_done),
    .list(list),
    .total_coeff(total_coeff),
    .trailing_ones(trailing_ones),
    .trailing_signs(trailing_signs),
    .last_index(last_index),
    .run_string(run_string),
    .run_length(run_length),
    .entry(entry),
    .free(free),
    .item_valid(block_valid),
    .item(block_item),
    .item_ready((state == RESIDUAL) && item_ready)
  );

  cavlc_pcm pcm (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start && is_pcm),
    .done(pcm_done),
    .rd_request(pcm_request),
    .rd_address(pcm_address),
    .rd_data(ls_rd_data[29:0]),
    .item_valid(pcm_valid),
    .item(pcm_item),
    .item_ready((state == PCM_SAMPLES) && item_ready)
  );

  // level buffer read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_rd_en <= 1'b0;
      ls_rd_sel <= 1'b0;
      ls_rd_addr <= 8'd0;
    end else begin
      ls_rd_en <= gather_request || pcm_request;
      ls_rd_addr <= gather_request ? gather_address : pcm_address;
      if (start) begin
        ls_rd_sel <= c_ls_sel;
      end
    end
  end

  // macroblock header items
  logic [4:0]  type_code;
  logic [17:0] type_ue_bits;
  logic [5:0]  type_ue_length;
  logic [5:0]  cbp_code;
  logic [17:0] cbp_ue_bits;
  logic [5:0]  cbp_ue_length;
  logic [17:0] chroma_ue_bits;
  logic [5:0]  chroma_ue_length;
  logic [4:0]  type_bits;
  logic [3:0]  type_length;
  logic        cbp_present;
  logic [6:0]  cbp_bits;
  logic [3:0]  cbp_length;

  // mb_type of I_16x16 is 1 + prediction mode + 4 * chroma cbp + 12 when the luma AC is coded
  always_comb begin
    case (c_rec.kind)
      MB_PCM: type_code = 5'd25;
      MB_I16: type_code = 5'd1 + 5'(c_rec.i16_mode) + 5'({c_rec.cbp_chroma, 2'b00}) + ((c_rec.cbp_luma != 4'd0) ? 5'd12 : 5'd0);
      default: type_code = 5'd0;
    endcase
  end

  cavlc_ue type_ue (
    .code_num(17'(type_code)),
    .bits(type_ue_bits),
    .length(type_ue_length)
  );

  cavlc_cbp_me cbp_me (
    .coded_block_pattern({c_rec.cbp_chroma, c_rec.cbp_luma}),
    .code_num(cbp_code)
  );

  cavlc_ue cbp_ue (
    .code_num(17'(cbp_code)),
    .bits(cbp_ue_bits),
    .length(cbp_ue_length)
  );

  cavlc_ue chroma_ue (
    .code_num(17'(c_rec.chroma_mode)),
    .bits(chroma_ue_bits),
    .length(chroma_ue_length)
  );

  // The type and CBP items are coded in the start cycle, so the item mux sees registers only. I_NxN sends
  // ue(0) and transform_size_8x8_flag, and its CBP item is coded_block_pattern and then mb_qp_delta = 0.
  always_ff @(posedge clk) begin
    if (start) begin
      if (is_nxn) begin
        type_bits <= {3'd0, 1'b1, c_rec.kind == MB_I8};
        type_length <= 4'd2;
      end else begin
        type_bits <= type_ue_bits[4:0];
        type_length <= type_ue_length[3:0];
      end
      cbp_present <= qp_delta_coded || is_nxn;
      if (!is_nxn) begin
        cbp_bits <= 7'd1;
        cbp_length <= 4'd1;
      end else if (qp_delta_coded) begin
        cbp_bits <= {cbp_ue_bits[5:0], 1'b1};
        cbp_length <= cbp_ue_length[3:0] + 4'd1;
      end else begin
        cbp_bits <= {1'b0, cbp_ue_bits[5:0]};
        cbp_length <= cbp_ue_length[3:0];
      end
    end
  end

  // prev_intra_pred_mode_flag alone, or the flag 0 and rem_intra_pred_mode
  logic [1:0]  next_group;
  logic [15:0] group_codes;
  logic [15:0] mode_bits;
  logic [4:0]  mode_length;
  logic [15:0] mode_bits_q;
  logic [4:0]  mode_length_q;

  always_comb begin
    next_group = mode_group;
    if (state == MB_TYPE) begin
      next_group = 2'd0;
    end else if ((state == PRED_MODES) && item_ready) begin
      next_group = mode_group + 2'd1;
    end
  end

  always_comb begin
    case (next_group)
      2'd0: group_codes = c_rec.mode_code[3:0];
      2'd1: group_codes = c_rec.mode_code[7:4];
      2'd2: group_codes = c_rec.mode_code[11:8];
      default: group_codes = c_rec.mode_code[15:12];
    endcase
  end

  always_comb begin
    mode_bits = 16'd0;
    mode_length = 5'd0;
    for (int i = 0; i < 4; i++) begin
      if (group_codes[4 * i + 3]) begin
        mode_bits = {mode_bits[14:0], 1'b1};
        mode_length = mode_length + 5'd1;
      end else begin
        mode_bits = {mode_bits[11:0], 1'b0, group_codes[4 * i +: 3]};
        mode_length = mode_length + 5'd4;
      end
    end
  end

  // packed a cycle ahead for the group that goes next
  always_ff @(posedge clk) begin
    mode_bits_q <= mode_bits;
    mode_length_q <= mode_length;
  end

  logic  own_valid;
  item_t own_item;

  always_comb begin
    own_valid = 1'b0;
    own_item = '0;
    own_item.kind = ITEM_RAW;
    case (state)
      MB_TYPE: begin
        own_valid = 1'b1;
        own_item.bits = 48'(type_bits);
        own_item.length = 6'(type_length);
      end
      PRED_MODES: begin
        own_valid = 1'b1;
        own_item.bits = 48'(mode_bits_q);
        own_item.length = 6'(mode_length_q);
      end
      CHROMA_MODE: begin
        own_valid = 1'b1;
        own_item.bits = 48'(chroma_ue_bits);
        own_item.length = chroma_ue_length;
      end
      CBP: begin
        own_valid = cbp_present;
        own_item.bits = 48'(cbp_bits);
        own_item.length = 6'(cbp_length);
      end
      PCM_ALIGN, TRAIL_ALIGN: begin
        own_valid = 1'b1;
        own_item.kind = ITEM_ALIGN;
      end
      STOP_BIT: begin
        own_valid = 1'b1;
        own_item.bits = 48'd1;
        own_item.length = 6'd1;
      end
      TRAIL_END: begin
        own_valid = 1'b1;
        own_item.kind = ITEM_END;
      end
      default: ;
    endcase
  end

  // item source
  always_comb begin
    case (state)
      SLICE_HEADER: begin
        item_valid = header_valid;
        item = header_item;
      end
      RESIDUAL: begin
        item_valid = block_valid;
        item = block_item;
      end
      PCM_SAMPLES: begin
        item_valid = pcm_valid;
        item = pcm_item;
      end
      default: begin
        item_valid = own_valid;
        item = own_item;
      end
    endcase
  end

  cavlc_format format (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(item_valid),
    .in_item(item),
    .in_ready(item_ready),
    .out_valid(packer_valid),
    .out_item(packer_item),
    .out_ready(packer_ready),
    .empty(format_empty)
  );

  cavlc_pack pack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(bs_flush),
    .in_valid(packer_valid),
    .in_item(packer_item),
    .in_ready(packer_ready),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_raw(chunk_raw),
    .chunk_last(chunk_last),
    .chunk_ready(chunk_ready),
    .idle(packer_idle)
  );

  cavlc_emulation emulation (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(bs_flush),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_bytes(chunk_bytes),
    .chunk_raw(chunk_raw),
    .chunk_last(chunk_last),
    .chunk_ready(chunk_ready),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_last(slice_last_word),
    .fifo_full(fifo_full),
    .idle(emulation_idle)
  );

  // c_rec holds until the drain of the slice is over, so it marks the picture's last word
  assign fifo_wr_last = slice_last_word & c_rec.info.last_mb;

  // macroblock sequence
  logic item_taken;
  logic residual_done;
  logic drained;

  assign item_taken = item_valid && item_ready;
  assign residual_done = all_issued && (busy == 2'b00) && block_idle;
  assign drained = format_empty && packer_idle && emulation_idle;

  // mb_ctrl starts a macroblock only after the c_done of the one before
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(c_start && (state != IDLE)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      mode_group <= 2'd0;
      c_done <= 1'b0;
      c_pic_done <= 1'b0;
      c_pic_done_idx <= 1'b0;
    end else begin
      c_done <= 1'b0;
      c_pic_done <= 1'b0;
      case (state)
        IDLE: begin
          if (c_start) begin
            if (c_rec.info.slice_first) begin
              state <= SLICE_HEADER;
            end else begin
              state <= MB_TYPE;
            end
          end
        end
        SLICE_HEADER: begin
          if (header_done) begin
            state <= MB_TYPE;
          end
        end
        MB_TYPE: begin
          mode_group <= 2'd0;
          if (item_taken) begin
            if (is_pcm) begin
              state <= PCM_ALIGN;
            end else if (is_nxn) begin
              state <= PRED_MODES;
            end else begin
              state <= CHROMA_MODE;
            end
          end
        end
        PRED_MODES: begin
          if (item_taken) begin
            mode_group <= mode_group + 2'd1;
            if ((c_rec.kind == MB_I8) || (mode_group == 2'd3)) begin
              state <= CHROMA_MODE;
            end
          end
        end
        CHROMA_MODE: begin
          if (item_taken) begin
            state <= CBP;
          end
        end
        CBP: begin
          if (item_taken || !own_valid) begin
            state <= RESIDUAL;
          end
        end
        RESIDUAL: begin
          if (residual_done) begin
            if (c_rec.info.slice_last) begin
              state <= STOP_BIT;
            end else begin
              state <= DONE;
            end
          end
        end
        PCM_ALIGN: begin
          if (item_taken) begin
            state <= PCM_SAMPLES;
          end
        end
        PCM_SAMPLES: begin
          if (pcm_done) begin
            if (c_rec.info.slice_last) begin
              state <= STOP_BIT;
            end else begin
              state <= DONE;
            end
          end
        end
        STOP_BIT: begin
          if (item_taken) begin
            state <= TRAIL_ALIGN;
          end
        end
        TRAIL_ALIGN: begin
          if (item_taken) begin
            state <= TRAIL_END;
          end
        end
        TRAIL_END: begin
          if (item_taken) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            c_pic_done <= c_rec.info.last_mb;
            c_pic_done_idx <= c_rec.info.pic_idx;
            state <= DONE;
          end
        end
        default: begin
          c_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
