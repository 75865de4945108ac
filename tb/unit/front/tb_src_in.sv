// Unit bench for stage L with mb_ctrl, src_buf, level_buf and stand-ins for stages E and C
`timescale 1ns / 1ps

module tb_src_in;
  import venc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = ~clk;

  // Source port
  logic        src_valid;
  logic        src_ready;
  logic [31:0] src_data;

  // Design under test
  logic           sb_wr_en;
  logic           sb_wr_sel;
  logic [7:0]     sb_wr_addr;
  logic [31:0]    sb_wr_data;
  logic           l_mb_done;
  mb_info_t       l_mb_info;
  logic           l_wr_sel;
  logic           l_buf_free;
  pic_cfg_t [1:0] rec_file;
  logic           c_pic_done;
  logic           c_pic_done_idx;
  logic           sb_rd_en;
  logic           sb_rd_sel;
  logic [7:0]     sb_rd_addr0;
  logic [7:0]     sb_rd_addr1;
  logic [31:0]    sb_rd_data0;
  logic [31:0]    sb_rd_data1;
  logic           e_start;
  logic           e_sb_sel;
  logic           e_ls_sel;
  mb_info_t       e_info;
  logic           e_done;
  mb_rec_t        e_rec;
  logic           c_start;
  logic           c_ls_sel;
  mb_rec_t        c_rec;
  logic           c_done;
  logic           ls_wr_en;
  logic           ls_wr_sel;
  logic [7:0]     ls_wr_addr;
  logic [31:0]    ls_wr_data;
  logic           ls_rd_en;
  logic           ls_rd_sel;
  logic [7:0]     ls_rd_addr;
  logic [31:0]    ls_rd_data;

  src_in u_src_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .sb_wr_en       (sb_wr_en),
    .sb_wr_sel      (sb_wr_sel),
    .sb_wr_addr     (sb_wr_addr),
    .sb_wr_data     (sb_wr_data),
    .l_wr_sel       (l_wr_sel),
    .l_buf_free     (l_buf_free),
    .l_mb_done      (l_mb_done),
    .l_mb_info      (l_mb_info),
    .rec_file       (rec_file),
    .c_pic_done     (c_pic_done),
    .c_pic_done_idx (c_pic_done_idx)
  );

  src_buf u_src_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .sb_wr_en    (sb_wr_en),
    .sb_wr_sel   (sb_wr_sel),
    .sb_wr_addr  (sb_wr_addr),
    .sb_wr_data  (sb_wr_data),
    .sb_rd_en    (sb_rd_en),
    .sb_rd_sel   (sb_rd_sel),
    .sb_rd_addr0 (sb_rd_addr0),
    .sb_rd_addr1 (sb_rd_addr1),
    .sb_rd_data0 (sb_rd_data0),
    .sb_rd_data1 (sb_rd_data1)
  );

  mb_ctrl u_mb_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .l_mb_done  (l_mb_done),
    .l_mb_info  (l_mb_info),
    .l_wr_sel   (l_wr_sel),
    .l_buf_free (l_buf_free),
    .e_start    (e_start),
    .e_sb_sel   (e_sb_sel),
    .e_ls_sel   (e_ls_sel),
    .e_info     (e_info),
    .e_done     (e_done),
    .e_rec      (e_rec),
    .c_start    (c_start),
    .c_ls_sel   (c_ls_sel),
    .c_rec      (c_rec),
    .c_done     (c_done)
  );

  level_buf u_level_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .ls_wr_en   (ls_wr_en),
    .ls_wr_sel  (ls_wr_sel),
    .ls_wr_addr (ls_wr_addr),
    .ls_wr_data (ls_wr_data),
    .ls_rd_en   (ls_rd_en),
    .ls_rd_sel  (ls_rd_sel),
    .ls_rd_addr (ls_rd_addr),
    .ls_rd_data (ls_rd_data)
  );

  int errors = 0;
  int mbs_checked = 0;
  int mbs_coded = 0;
  int pictures_freed = 0;

  // Expected macroblocks, in order
  mb_info_t    exp_info_q [$];
  pic_cfg_t    exp_cfg_q [$];
  logic [31:0] exp_word_q [$];

  // Stand-in timing knobs
  int e_extra = 0;
  int c_pic_hold = 0;

  // Source driver
  logic [31:0] send_q [$];
  int          valid_percent = 70;
  longint      word_count = 0;
  longint      accept_cycle [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    src_valid = 1'b0;
    src_data = 32'd0;
    forever begin
      @(posedge clk);
      if (src_valid && src_ready) begin
        void'(send_q.pop_front());
        accept_cycle.push_back(cycle);
        word_count++;
      end
      #1;
      if (send_q.size() > 0 && ($urandom_range(99) < valid_percent)) begin
        src_valid = 1'b1;
        src_data = send_q[0];
      end else begin
        src_valid = 1'b0;
        src_data = $urandom();
      end
    end
  end

  // The port never accepts a word in reset
  always @(posedge clk) begin
    if (!rst_n && src_ready) begin
      $display("ERROR src_ready high in reset");
      errors++;
    end
  end

  // Stage E stand-in: reads the macroblock over both ports, checks it and copies it into the level buffer
  logic [31:0] e_words [171];
  logic [31:0] c_words [2][171];
  mb_info_t    e_info_q;
  int          e_state;
  int          e_count;
  int          e_got;
  logic        e_rd_valid_d1;
  logic        e_rd_valid_d2;
  logic [7:0]  e_rd_addr_d1;
  logic [7:0]  e_rd_addr_d2;

  task automatic check_mb(input mb_info_t info, input pic_cfg_t cfg);
    mb_info_t    want_info;
    pic_cfg_t    want_cfg;
    logic [31:0] want;
    if (exp_info_q.size() == 0) begin
      $display("ERROR unexpected macroblock x %0d y %0d", info.mb_x, info.mb_y);
      errors++;
      return;
    end
    want_info = exp_info_q.pop_front();
    want_cfg = exp_cfg_q.pop_front();
    if (info != want_info) begin
      $display("ERROR mb info %h, expected %h", info, want_info);
      errors++;
    end
    if (cfg != want_cfg) begin
      $display("ERROR picture record %h, expected %h", cfg, want_cfg);
      errors++;
    end
    for (int w = 0; w < 171; w++) begin
      want = exp_word_q.pop_front();
      if (e_words[w] !== want) begin
        if (errors < 20) begin
          $display("ERROR mb x %0d y %0d word %0d: %h, expected %h", info.mb_x, info.mb_y, w, e_words[w], want);
        end
        errors++;
      end
    end
    mbs_checked++;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_state <= 0;
      e_done <= 1'b0;
      sb_rd_en <= 1'b0;
      ls_wr_en <= 1'b0;
      e_rd_valid_d1 <= 1'b0;
      e_rd_valid_d2 <= 1'b0;
    end else begin
      e_done <= 1'b0;
      sb_rd_en <= 1'b0;
      ls_wr_en <= 1'b0;
      e_rd_valid_d1 <= sb_rd_en;
      e_rd_valid_d2 <= e_rd_valid_d1;
      e_rd_addr_d1 <= sb_rd_addr0;
      e_rd_addr_d2 <= e_rd_addr_d1;
      if (e_rd_valid_d2) begin
        e_words[e_rd_addr_d2] = sb_rd_data0;
        if (e_rd_addr_d2 < 8'd170) begin
          e_words[e_rd_addr_d2 + 1] = sb_rd_data1;
        end
      end
      case (e_state)
        0: begin
          if (e_start) begin
            e_info_q <= e_info;
            e_count <= 0;
            e_state <= 1;
          end
        end
        1: begin
          sb_rd_en <= 1'b1;
          sb_rd_sel <= e_sb_sel;
          sb_rd_addr0 <= 8'(2 * e_count);
          sb_rd_addr1 <= 8'(2 * e_count + 1);
          e_count <= e_count + 1;
          if (e_count == 85) begin
            e_state <= 2;
            e_got <= 0;
          end
        end
        2: begin
          e_got <= e_got + 1;
          if (e_got == 3) begin
            check_mb(e_info_q, rec_file[e_info_q.pic_idx]);
            c_words[e_ls_sel] = e_words;
            e_count <= 0;
            e_state <= 3;
          end
        end
        3: begin
          ls_wr_en <= 1'b1;
          ls_wr_sel <= e_ls_sel;
          ls_wr_addr <= 8'(e_count);
          ls_wr_data <= e_words[e_count];
          e_count <= e_count + 1;
          if (e_count == 170) begin
            e_state <= 4;
            e_got <= 0;
          end
        end
        4: begin
          e_got <= e_got + 1;
          if (e_got >= e_extra) begin
            e_rec <= '0;
            e_rec.kind <= MB_PCM;
            e_rec.info <= e_info_q;
            e_done <= 1'b1;
            e_state <= 0;
          end
        end
        default: e_state <= 0;
      endcase
    end
  end

  // Stage C stand-in: reads the level buffer back, checks it and frees the picture record
  int          c_state;
  int          c_count;
  int          c_wait;
  mb_rec_t     c_rec_q;
  logic        c_sel_q;
  logic        c_rd_valid_d1;
  logic        c_rd_valid_d2;
  logic [7:0]  c_rd_addr_d1;
  logic [7:0]  c_rd_addr_d2;

  // Picture records are freed c_pic_hold cycles after their last macroblock,
  // without holding up the level buffers.
  longint free_due_q [$];
  logic   free_idx_q [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_pic_done <= 1'b0;
      free_due_q.delete();
      free_idx_q.delete();
    end else begin
      c_pic_done <= 1'b0;
      if (free_due_q.size() > 0 && free_due_q[0] <= cycle) begin
        void'(free_due_q.pop_front());
        c_pic_done <= 1'b1;
        c_pic_done_idx <= free_idx_q.pop_front();
        pictures_freed++;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_state <= 0;
      c_done <= 1'b0;
      ls_rd_en <= 1'b0;
      c_rd_valid_d1 <= 1'b0;
      c_rd_valid_d2 <= 1'b0;
    end else begin
      c_done <= 1'b0;
      ls_rd_en <= 1'b0;
      c_rd_valid_d1 <= ls_rd_en;
      c_rd_valid_d2 <= c_rd_valid_d1;
      c_rd_addr_d1 <= ls_rd_addr;
      c_rd_addr_d2 <= c_rd_addr_d1;
      if (c_rd_valid_d2 && (ls_rd_data !== c_words[c_sel_q][c_rd_addr_d2])) begin
        $display("ERROR level buffer word %0d: %h, expected %h", c_rd_addr_d2, ls_rd_data,
                 c_words[c_sel_q][c_rd_addr_d2]);
        errors++;
      end
      case (c_state)
        0: begin
          if (c_start) begin
            c_rec_q <= c_rec;
            c_sel_q <= c_ls_sel;
            c_count <= 0;
            c_state <= 1;
          end
        end
        1: begin
          ls_rd_en <= 1'b1;
          ls_rd_sel <= c_sel_q;
          ls_rd_addr <= 8'(c_count);
          c_count <= c_count + 1;
          if (c_count == 170) begin
            c_state <= 2;
            c_wait <= 0;
          end
        end
        2: begin
          c_wait <= c_wait + 1;
          if (c_wait == 3) begin
            if (c_rec_q.info.last_mb) begin
              free_due_q.push_back(cycle + c_pic_hold);
              free_idx_q.push_back(c_rec_q.info.pic_idx);
            end
            c_done <= 1'b1;
            mbs_coded++;
            c_state <= 0;
          end
        end
        default: c_state <= 0;
      endcase
    end
  end

  // Stream builders
  logic alloc_model = 1'b0;

  function automatic logic [31:0] word0(int width, int height, int qp, bit field, bit bottom, bit frame_only);
    return {2'b11, 2'b00, frame_only, 2'd1, 1'b1, bottom, field, 7'(qp), 8'(height), 7'(width)};
  endfunction

  function automatic logic [31:0] next_word(logic [29:0] value);
    return {2'b01, value};
  endfunction

  function automatic int clip3(int low, int high, int value);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // ITU-T H.264 table 8-15, QPc for qPI of 30 to 51
  function automatic int chroma_qp(int qpi);
    int table_qpc [22] = '{29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39};
    return (qpi < 30) ? qpi : table_qpc[qpi - 30];
  endfunction

  function automatic pic_cfg_t make_cfg(int width, int height, int qp, bit field, bit bottom, bit frame_only,
                                        int cb_offset, int cr_offset, int serial);
    pic_cfg_t cfg;
    int y_prime;
    int cb_prime;
    int cr_prime;
    cfg = '0;
    cfg.width_mbs = 7'(width);
    cfg.height_mbs = 8'(height);
    cfg.qp = 7'(qp);
    cfg.field_pic = field;
    cfg.bottom_field = bottom;
    cfg.idr = 1'b1;
    cfg.nal_ref_idc = 2'd1;
    cfg.frame_mbs_only = frame_only;
    cfg.lambda = 10'(serial * 7 + 3);
    cfg.log2_max_frame_num_minus4 = 4'(serial % 13);
    cfg.log2_max_poc_lsb_minus4 = 4'((serial + 5) % 13);
    cfg.pic_init_qp = 7'(26 - serial % 20);
    cfg.chroma_qp_offset = 5'(cb_offset);
    cfg.second_chroma_qp_offset = 5'(cr_offset);
    cfg.deblock_present = 1'(serial);
    cfg.disable_deblock_idc = 2'(serial % 3);
    cfg.alpha_offset_div2 = 4'(serial % 13 - 6);
    cfg.beta_offset_div2 = 4'(6 - serial % 13);
    cfg.slice_mbs = (serial % 4 == 2) ? 13'd3 : (serial % 4 == 3) ? 13'd4 : 13'd0;
    cfg.frame_num = 16'(serial * 3);
    cfg.idr_pic_id = 16'(serial * 5 + 1);
    cfg.poc_lsb = 16'(serial * 2);
    y_prime = qp + 12;
    cb_prime = chroma_qp(clip3(-12, 51, qp + cb_offset)) + 12;
    cr_prime = chroma_qp(clip3(-12, 51, qp + cr_offset)) + 12;
    cfg.qp_y_div6 = 4'(y_prime / 6);
    cfg.qp_y_mod6 = 3'(y_prime % 6);
    cfg.qp_cb_div6 = 4'(cb_prime / 6);
    cfg.qp_cb_mod6 = 3'(cb_prime % 6);
    cfg.qp_cr_div6 = 4'(cr_prime / 6);
    cfg.qp_cr_mod6 = 3'(cr_prime % 6);
    cfg.qp_cbdc_div6 = 4'((cb_prime + 3) / 6);
    cfg.qp_cbdc_mod6 = 3'((cb_prime + 3) % 6);
    cfg.qp_crdc_div6 = 4'((cr_prime + 3) / 6);
    cfg.qp_crdc_mod6 = 3'((cr_prime + 3) % 6);
    return cfg;
  endfunction

  task automatic send_packet(pic_cfg_t cfg);
    send_q.push_back({2'b11, 2'b00, cfg.frame_mbs_only, cfg.nal_ref_idc, cfg.idr, cfg.bottom_field,
                      cfg.field_pic, cfg.qp, cfg.height_mbs, cfg.width_mbs});
    send_q.push_back(next_word({cfg.chroma_qp_offset, cfg.pic_init_qp, cfg.log2_max_poc_lsb_minus4,
                                cfg.log2_max_frame_num_minus4, cfg.lambda}));
    send_q.push_back(next_word({1'b0, cfg.slice_mbs, cfg.beta_offset_div2, cfg.alpha_offset_div2,
                                cfg.disable_deblock_idc, cfg.deblock_present, cfg.second_chroma_qp_offset}));
    send_q.push_back(next_word({14'd0, cfg.frame_num}));
    send_q.push_back(next_word({14'd0, cfg.idr_pic_id}));
    send_q.push_back(next_word({14'd0, cfg.poc_lsb}));
  endtask

  // A valid packet and its picture. sent_words sample words are sent (the rest
  // is padding), then excess words, tag-01 noise, and the end word if asked.
  task automatic picture(int width, int height, int qp, int cb_offset, int cr_offset, int serial,
                         int sent_words, int excess, int noise, bit end_word, bit field = 1'b0,
                         bit bottom = 1'b0, bit frame_only = 1'b1);
    pic_cfg_t    cfg;
    mb_info_t    info;
    int          total;
    int          mb;
    int          since;
    logic [31:0] sample;
    cfg = make_cfg(width, height, qp, field, bottom, frame_only, cb_offset, cr_offset, serial);
    send_packet(cfg);
    total = width * height * 171;
    for (int w = 0; w < total; w++) begin
      if (w < sent_words) begin
        sample = {2'b00, 30'($urandom())};
        send_q.push_back(sample);
        if (noise > 0 && $urandom_range(99) < 2) begin
          send_q.push_back(next_word(30'($urandom())));
          noise--;
        end
      end else begin
        sample = {2'b00, 10'd512, 10'd512, 10'd512};
      end
      exp_word_q.push_back(sample);
    end
    for (int w = 0; w < excess; w++) begin
      send_q.push_back({($urandom_range(1) == 0) ? 2'b00 : 2'b01, 30'($urandom())});
    end
    if (end_word) begin
      send_q.push_back({2'b10, 30'($urandom())});
    end
    for (mb = 0; mb < width * height; mb++) begin
      info.mb_x = 7'(mb % width);
      info.mb_y = 8'(mb / width);
      info.pic_idx = alloc_model;
      info.first_mb = (mb == 0);
      info.last_mb = (mb == width * height - 1);
      since = (cfg.slice_mbs == 0) ? mb : mb % cfg.slice_mbs;
      info.slice_first = (since == 0);
      info.slice_last = info.last_mb || (cfg.slice_mbs != 0 && since == cfg.slice_mbs - 1);
      info.avail_left = (info.mb_x != 0) && (since >= 1);
      info.avail_above = (info.mb_y != 0) && (since >= width);
      info.avail_above_right = (info.mb_y != 0) && (info.mb_x != width - 1) && (since >= width - 1);
      info.avail_above_left = (info.mb_x != 0) && (info.mb_y != 0) && (since >= width + 1);
      exp_info_q.push_back(info);
      exp_cfg_q.push_back(cfg);
    end
    alloc_model = ~alloc_model;
  endtask

  task automatic wait_drain(int limit = 200000);
    int n = 0;
    while ((send_q.size() > 0 || exp_info_q.size() > 0 || c_state != 0 || e_state != 0 || free_due_q.size() > 0
            || mbs_coded != mbs_checked)
           && n < limit) begin
      @(posedge clk);
      n++;
    end
    repeat (20) @(posedge clk);
    if (n >= limit) begin
      $display("ERROR drain timeout: %0d words unsent, %0d macroblocks expected", send_q.size(), exp_info_q.size());
      errors++;
    end
  endtask

  task automatic core_reset(int cycles);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    send_q.delete();
    exp_info_q.delete();
    exp_cfg_q.delete();
    exp_word_q.delete();
    alloc_model = 1'b0;
    mbs_coded = mbs_checked;
    rst_n = 1'b1;
  endtask

  int reject_count;
  int third_index;
  int freed_before;
  longint free_cycle;
  longint third_accept;

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    // Whole pictures, back to back
    $display("case: whole pictures");
    picture(3, 1, 26, 0, 0, 1, 3 * 171, 0, 0, 1'b1);
    picture(4, 2, -12, -12, 12, 2, 8 * 171, 0, 0, 1'b1);
    picture(3, 2, 51, 12, -12, 3, 6 * 171, 0, 0, 1'b1, 1'b1, 1'b1, 1'b0);
    wait_drain();

    // Padding: end word inside a macroblock, on a macroblock boundary, and a packet instead of an end word
    $display("case: padding");
    picture(3, 2, 30, 3, -2, 4, 171 + 57, 0, 0, 1'b1);
    picture(3, 1, 20, 0, 0, 5, 342, 0, 0, 1'b1);
    picture(5, 1, 40, 5, 5, 6, 100, 0, 0, 1'b0);
    picture(3, 1, 0, 0, 0, 7, 0, 0, 0, 1'b1);
    wait_drain();

    // Excess words and tag-01 words inside a picture
    $display("case: discard");
    picture(3, 1, 10, 0, 0, 8, 3 * 171, 40, 0, 1'b1);
    picture(3, 1, 11, 0, 0, 9, 3 * 171, 25, 0, 1'b0);
    picture(4, 1, 12, 1, 1, 10, 4 * 171, 0, 6, 1'b1);
    wait_drain();

    // Rejected packets and words before any packet
    $display("case: rejection");
    send_q.push_back({2'b00, 30'h1234});
    send_q.push_back({2'b10, 30'h0});
    send_q.push_back(next_word(30'h55));
    reject_count = 0;
    for (int r = 0; r < 11; r++) begin
      pic_cfg_t bad;
      bad = make_cfg(3, 1, 26, 1'b0, 1'b0, 1'b1, 0, 0, 20 + r);
      case (r)
        0: bad.width_mbs = 7'd2;
        1: bad.width_mbs = 7'd121;
        2: bad.height_mbs = 8'd0;
        3: bad.qp = 7'(52);
        4: bad.qp = 7'(-13);
        5: bad.field_pic = 1'b1;
        6: bad.bottom_field = 1'b1;
        7: bad.chroma_qp_offset = 5'(13);
        8: bad.chroma_qp_offset = 5'(-13);
        9: bad.second_chroma_qp_offset = 5'(13);
        default: bad.second_chroma_qp_offset = 5'(-13);
      endcase
      send_packet(bad);
      for (int w = 0; w < 200; w++) begin
        send_q.push_back({2'b00, 30'($urandom())});
      end
      send_q.push_back({2'b10, 30'h0});
    end
    // a packet cut short by a sample word, then one restarted by a tag-11 word
    send_q.push_back(word0(3, 1, 26, 1'b0, 1'b0, 1'b1));
    send_q.push_back(next_word(30'd0));
    send_q.push_back({2'b00, 30'h3});
    send_q.push_back(word0(3, 1, 26, 1'b0, 1'b0, 1'b1));
    send_q.push_back(next_word(30'd0));
    send_q.push_back(next_word(30'd0));
    picture(3, 1, 33, 2, 2, 11, 3 * 171, 0, 0, 1'b1);
    wait_drain();

    // Full record file: the third packet waits until stage C frees a record
    $display("case: record file full");
    c_pic_hold = 3000;
    picture(3, 1, 26, 0, 0, 12, 3 * 171, 0, 0, 1'b1);
    picture(3, 1, 27, 0, 0, 13, 3 * 171, 0, 0, 1'b1);
    third_index = int'(word_count) + 2 * (6 + 3 * 171 + 1);
    freed_before = pictures_freed;
    picture(3, 1, 28, 0, 0, 14, 3 * 171, 0, 0, 1'b1);
    while (pictures_freed == freed_before) begin
      @(posedge clk);
    end
    free_cycle = cycle;
    wait_drain();
    third_accept = accept_cycle[third_index + 2];
    $display("record file full: third packet word 2 accepted at cycle %0d, record freed at cycle %0d", third_accept, free_cycle);
    if (third_accept <= free_cycle) begin
      $display("ERROR third packet word 2 accepted at cycle %0d, record freed at %0d", third_accept, free_cycle);
      errors++;
    end
    c_pic_hold = 0;

    // Slow stage E: the source port stalls on a full source buffer
    $display("case: source buffers full");
    e_extra = 700;
    valid_percent = 100;
    picture(6, 1, 26, 0, 0, 15, 6 * 171, 0, 0, 1'b1);
    wait_drain();
    e_extra = 0;
    valid_percent = 70;

    // Core reset inside a packet and inside a picture
    $display("case: reset");
    send_q.push_back(word0(3, 1, 26, 1'b0, 1'b0, 1'b1));
    send_q.push_back(next_word(30'd0));
    send_q.push_back(next_word(30'd0));
    repeat (10) @(posedge clk);
    core_reset(12);
    send_q.push_back(next_word(30'd0));
    send_q.push_back(next_word(30'd0));
    send_q.push_back(next_word(30'd0));
    for (int w = 0; w < 300; w++) begin
      send_q.push_back({2'b00, 30'($urandom())});
    end
    send_q.push_back({2'b10, 30'h0});
    picture(3, 1, 22, 0, 0, 16, 3 * 171, 0, 0, 1'b1);
    wait_drain();
    picture(4, 1, 23, 0, 0, 17, 4 * 171, 0, 0, 1'b1);
    repeat (500) @(posedge clk);
    core_reset(12);
    for (int w = 0; w < 300; w++) begin
      send_q.push_back({2'b00, 30'($urandom())});
    end
    picture(3, 1, 24, 0, 0, 18, 3 * 171, 0, 0, 1'b1);
    wait_drain();

    $display("macroblocks checked %0d, pictures freed %0d", mbs_checked, pictures_freed);
    if (errors == 0 && mbs_checked >= 65) begin
      $display("PASS tb_src_in");
    end else begin
      $display("FAIL tb_src_in: %0d errors, %0d macroblocks checked", errors, mbs_checked);
    end
    $finish;
  end

endmodule
