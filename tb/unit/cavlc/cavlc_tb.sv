// Unit bench of stage C: level buffer images and macroblock records in, FIFO words compared per picture
module cavlc_tb;
  import venc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT ports
  logic        c_start = 1'b0;
  logic        c_ls_sel = 1'b0;
  mb_rec_t     c_rec = '0;
  logic        c_done;
  pic_cfg_t    cfg;
  logic        ls_rd_en;
  logic        ls_rd_sel;
  logic [7:0]  ls_rd_addr;
  logic [31:0] ls_rd_data = 32'd0;
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic        fifo_full = 1'b0;
  logic        bs_flush = 1'b0;
  logic        c_pic_done;
  logic        c_pic_done_idx;

  pic_cfg_t    record_file [2];

  assign cfg = record_file[c_rec.info.pic_idx];

  cavlc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .c_start(c_start),
    .c_ls_sel(c_ls_sel),
    .c_rec(c_rec),
    .c_done(c_done),
    .cfg(cfg),
    .ls_rd_en(ls_rd_en),
    .ls_rd_sel(ls_rd_sel),
    .ls_rd_addr(ls_rd_addr),
    .ls_rd_data(ls_rd_data),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_last(fifo_wr_last),
    .fifo_full(fifo_full),
    .bs_flush(bs_flush),
    .c_pic_done(c_pic_done),
    .c_pic_done_idx(c_pic_done_idx)
  );

  // case files
  localparam int MAX_MBS = 2048;

  string       case_dir;
  int          stall_percent;
  int          gap_max;
  int          seed;
  int          mb_count;
  int          word_count;
  int          flush_mb;
  string       dump_name;
  logic        reset_instead;
  localparam int MAX_PICTURES = 64;

  int          picture_total;
  pic_cfg_t    pictures [MAX_PICTURES];
  mb_rec_t     records [MAX_MBS];
  logic [31:0] levels [256 * MAX_MBS];
  logic [31:0] expected_data [];
  logic        expected_last [];

  task automatic read_case();
    int fd;
    int n;
    int v [64];
    pic_cfg_t p;
    mb_rec_t r;
    logic [15:0][3:0] modes;
    logic [3:0][4:0] above_luma;
    logic [1:0][4:0] above_cb;
    logic [1:0][4:0] above_cr;

    fd = $fopen({case_dir, "/control.txt"}, "r");
    if (fd == 0) $fatal(1, "no case in %s", case_dir);
    n = $fscanf(fd, "%d %d %d %d", mb_count, word_count, flush_mb, picture_total);
    if (n != 4) $fatal(1, "bad control.txt in %s", case_dir);
    $fclose(fd);

    fd = $fopen({case_dir, "/pictures.txt"}, "r");
    for (int k = 0; k < picture_total; k++) begin
      n = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                  v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11], v[12],
                  v[13], v[14], v[15], v[16], v[17]);
      if (n != 18) $fatal(1, "bad picture line %0d", k);
      begin
        p = '0;
        p.width_mbs = 7'(v[0]);
        p.height_mbs = 8'(v[1]);
        p.qp = 7'(v[2]);
        p.field_pic = v[3][0];
        p.bottom_field = v[4][0];
        p.idr = v[5][0];
        p.nal_ref_idc = 2'(v[6]);
        p.frame_mbs_only = v[7][0];
        p.log2_max_frame_num_minus4 = 4'(v[8]);
        p.log2_max_poc_lsb_minus4 = 4'(v[9]);
        p.pic_init_qp = 7'(v[10]);
        p.deblock_present = v[11][0];
        p.disable_deblock_idc = 2'(v[12]);
        p.alpha_offset_div2 = 4'(v[13]);
        p.beta_offset_div2 = 4'(v[14]);
        p.frame_num = 16'(v[15]);
        p.idr_pic_id = 16'(v[16]);
        p.poc_lsb = 16'(v[17]);
        pictures[k] = p;
      end
    end
    $fclose(fd);

    if (mb_count > MAX_MBS) $fatal(1, "%0d macroblocks, the bench holds %0d", mb_count, MAX_MBS);
    fd = $fopen({case_dir, "/mbs.txt"}, "r");
    for (int m = 0; m < mb_count; m++) begin
      n = 0;
      for (int i = 0; i < 38; i++) begin
        n += $fscanf(fd, "%d", v[i]);
      end
      if (n != 38) $fatal(1, "bad macroblock line %0d", m);
      begin
        for (int i = 0; i < 16; i++) begin
          modes[i] = 4'(v[5 + i]);
        end
        for (int i = 0; i < 4; i++) begin
          above_luma[i] = 5'(v[21 + i]);
        end
        for (int i = 0; i < 2; i++) begin
          above_cb[i] = 5'(v[25 + i]);
          above_cr[i] = 5'(v[27 + i]);
        end
        r = '0;
        r.kind = mb_kind_t'(v[0]);
        r.i16_mode = 2'(v[1]);
        r.chroma_mode = 2'(v[2]);
        r.cbp_luma = 4'(v[3]);
        r.cbp_chroma = 2'(v[4]);
        r.mode_code = modes;
        r.above_luma_tc = above_luma;
        r.above_cb_tc = above_cb;
        r.above_cr_tc = above_cr;
        r.info.mb_x = 7'(v[29]);
        r.info.mb_y = 8'(v[30]);
        r.info.pic_idx = v[31][0];
        r.info.first_mb = v[32][0];
        r.info.last_mb = v[33][0];
        r.info.slice_first = v[34][0];
        r.info.slice_last = v[35][0];
        r.info.avail_left = v[36][0];
        r.info.avail_above = v[37][0];
        records[m] = r;
      end
    end
    $fclose(fd);

    $readmemh({case_dir, "/levels.hex"}, levels);

    expected_data = new[word_count];
    expected_last = new[word_count];
    fd = $fopen({case_dir, "/expected.txt"}, "r");
    for (int i = 0; i < word_count; i++) begin
      n = $fscanf(fd, "%h %d\n", v[0], v[1]);
      expected_data[i] = v[0];
      expected_last[i] = v[1][0];
    end
    $fclose(fd);
  endtask

  // level buffer: two macros, read data two cycles after the request and held until the next read
  logic [31:0] bank [2][256];
  logic        read_pending = 1'b0;
  logic [31:0] read_word;

  always @(posedge clk) begin
    read_pending <= ls_rd_en;
    if (ls_rd_en) begin
      read_word <= bank[ls_rd_sel][ls_rd_addr];
    end
    if (read_pending) begin
      ls_rd_data <= read_word;
    end
  end

  // FIFO side: random back-pressure, words gathered per picture and compared at its last word
  logic [31:0] picture_words [$];
  int          checked = 0;
  int          errors = 0;
  int          pictures_seen = 0;

  always @(posedge clk) begin
    fifo_full <= ($urandom % 100) < stall_percent;
  end

  int dump_fd = 0;

  always @(posedge clk) begin
    if (rst_n && fifo_wr_en) begin
      if (dump_fd != 0) begin
        $fdisplay(dump_fd, "%08h %0d", fifo_wr_data, fifo_wr_last);
      end
      if (fifo_full) begin
        $display("ERROR: write while fifo_full");
        errors++;
      end
      picture_words.push_back(fifo_wr_data);
      if (fifo_wr_last) begin
        for (int i = 0; i < picture_words.size(); i++) begin
          if (checked >= word_count) begin
            $display("ERROR: word %0d beyond the expected stream: %08h", checked, picture_words[i]);
            errors++;
          end else if ((picture_words[i] !== expected_data[checked])
                       || ((i == picture_words.size() - 1) !== expected_last[checked])) begin
            if (errors < 20) begin
              $display("ERROR: picture %0d word %0d: got %08h last %0d, expected %08h last %0d", pictures_seen,
                       checked, picture_words[i], i == picture_words.size() - 1, expected_data[checked],
                       expected_last[checked]);
            end
            errors++;
          end
          checked++;
        end
        picture_words.delete();
        pictures_seen++;
      end
    end
    if (bs_flush) begin
      picture_words.delete();
    end
  end

  // record release
  int pic_done_count = 0;

  always @(posedge clk) begin
    if (c_pic_done) begin
      pic_done_count++;
    end
  end

  // macroblock handover
  int cycle = 0;
  int mb_cycles_max = 0;
  int mb_cycles_steady = 0;
  int mb_start_cycle;
  int picture_index;
  mb_rec_t record;

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/cavlc/cases/smoke";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_max)) gap_max = 3;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reset_instead = $test$plusargs("reset");
    if ($value$plusargs("dump=%s", dump_name)) dump_fd = $fopen(dump_name, "w");
    void'($urandom(seed));
    read_case();
    $display("case %s: %0d macroblocks, %0d pictures, %0d words, stall %0d%%", case_dir, mb_count,
             picture_total, word_count, stall_percent);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    picture_index = -1;
    for (int m = 0; m < mb_count; m++) begin
      if (!((m == flush_mb + 1) && reset_instead)) begin
        repeat ($urandom % (gap_max + 1)) @(posedge clk);
      end
      record = records[m];
      if (record.info.first_mb || (m == 0)) begin
        picture_index++;
        record_file[record.info.pic_idx] = pictures[picture_index];
      end
      for (int w = 0; w < 256; w++) begin
        bank[m % 2][w] = levels[256 * m + w];
      end
      c_rec <= records[m];
      c_ls_sel <= 1'(m % 2);
      c_start <= 1'b1;
      @(posedge clk);
      c_start <= 1'b0;
      mb_start_cycle = cycle;
      // The picture in flight is lost either way. After an own reset the macroblock never finishes, and
      // the next one is handed over in the first cycle after the reset ends.
      if ((m == flush_mb) && reset_instead) begin
        repeat (40) @(posedge clk);
        rst_n <= 1'b0;
        picture_words.delete();
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        continue;
      end
      if (m == flush_mb) begin
        repeat (40) @(posedge clk);
        bs_flush <= 1'b1;
        @(posedge clk);
        bs_flush <= 1'b0;
      end
      while (!c_done) @(posedge clk);
      if (cycle - mb_start_cycle > mb_cycles_max) mb_cycles_max = cycle - mb_start_cycle;
      if (!record.info.first_mb && !record.info.last_mb && (cycle - mb_start_cycle > mb_cycles_steady)) begin
        mb_cycles_steady = cycle - mb_start_cycle;
      end
    end

    repeat (50) @(posedge clk);
    if (checked != word_count) begin
      $display("ERROR: %0d words checked, %0d expected", checked, word_count);
      errors++;
    end
    if (picture_words.size() != 0) begin
      $display("ERROR: %0d words after the last bs_last", picture_words.size());
      errors++;
    end
    if (pic_done_count != picture_total) begin
      $display("ERROR: %0d c_pic_done pulses for %0d pictures", pic_done_count, picture_total);
      errors++;
    end
    $display("FIGURE cavlc_mb_cycles %0d (every macroblock), %0d (neither first nor last)", mb_cycles_max,
             mb_cycles_steady);
    if (errors == 0) begin
      $display("PASS %s", case_dir);
    end else begin
      $display("FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL %s: timeout", case_dir);
    $finish;
  end

endmodule
