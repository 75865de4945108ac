// Unit bench of enc_seq against the reference model's per-macroblock trace
`timescale 1ns / 1ps

module eseq_tb
  import venc_pkg::*;
#(
  parameter int NUM_LANES = LANES
);

  localparam int MAX_MB = 1024;
  localparam int CYCLE_LIMIT = 1000 + (75 * (16 - NUM_LANES)) / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle;

  always #6.667 clk = ~clk;

  // Case data
  logic [$bits(pic_cfg_t)-1:0] cfg_mem [MAX_MB];
  logic [$bits(mb_info_t)-1:0] info_mem [MAX_MB];
  logic [31:0]                 src_mem [MAX_MB * 171];
  logic [32:0]                 ls_mem [MAX_MB * 256];
  logic [$bits(mb_rec_t)-1:0]  rec_mem [MAX_MB];
  logic [63:0]                 cs_mem [MAX_MB];
  logic [319:0]                wb_mem [MAX_MB];
  logic [1:0]                  kind_mem [MAX_MB];
  logic [31:0]                 count_mem [1];
  string                       case_dir;
  int                          mb_count;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({case_dir, "/info.hex"}, info_mem);
    $readmemh({case_dir, "/src.hex"}, src_mem);
    $readmemh({case_dir, "/ls.hex"}, ls_mem);
    $readmemh({case_dir, "/rec.hex"}, rec_mem);
    $readmemh({case_dir, "/cs.hex"}, cs_mem);
    $readmemh({case_dir, "/wb.hex"}, wb_mem);
    $readmemh({case_dir, "/kind.hex"}, kind_mem);
    $readmemh({case_dir, "/count.hex"}, count_mem);
    mb_count = int'(count_mem[0]);
  end

  // Device under test
  logic              e_start;
  logic              e_sb_sel;
  logic              e_ls_sel;
  mb_info_t          e_info;
  pic_cfg_t          cfg;
  logic              e_done;
  mb_rec_t           e_rec;
  logic              sb_rd_en;
  logic              sb_rd_sel;
  logic [7:0]        sb_rd_addr0;
  logic [7:0]        sb_rd_addr1;
  logic [31:0]       sb_rd_data0;
  logic [31:0]       sb_rd_data1;
  logic              ls_wr_en;
  logic              ls_wr_sel;
  logic [7:0]        ls_wr_addr;
  logic [31:0]       ls_wr_data;
  logic              fetch_req;
  logic [1:0]        fetch_slot;
  logic [6:0]        fetch_col;
  logic              fetch_done;
  logic [31:0][9:0]  above_y;
  logic [15:0][9:0]  above_c;
  logic              new_mb;
  logic [9:0]        above_left_y;
  logic [9:0]        above_left_cb;
  logic [9:0]        above_left_cr;
  logic              wb_req;
  logic [6:0]        wb_col;
  logic [319:0]      wb_data;
  logic              wb_ready;
  logic              cs_rd_req;
  logic              cs_wr_req;
  logic [6:0]        cs_col;
  logic [63:0]       cs_wr_data;
  logic [63:0]       cs_rd_data;
  logic              cs_rd_done;

  enc_seq #(
    .NUM_LANES (NUM_LANES)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .e_start       (e_start),
    .e_sb_sel      (e_sb_sel),
    .e_ls_sel      (e_ls_sel),
    .e_info        (e_info),
    .cfg           (cfg),
    .e_done        (e_done),
    .e_rec         (e_rec),
    .sb_rd_en      (sb_rd_en),
    .sb_rd_sel     (sb_rd_sel),
    .sb_rd_addr0   (sb_rd_addr0),
    .sb_rd_addr1   (sb_rd_addr1),
    .sb_rd_data0   (sb_rd_data0),
    .sb_rd_data1   (sb_rd_data1),
    .ls_wr_en      (ls_wr_en),
    .ls_wr_sel     (ls_wr_sel),
    .ls_wr_addr    (ls_wr_addr),
    .ls_wr_data    (ls_wr_data),
    .fetch_req     (fetch_req),
    .fetch_slot    (fetch_slot),
    .fetch_col     (fetch_col),
    .fetch_done    (fetch_done),
    .above_y       (above_y),
    .above_c       (above_c),
    .new_mb        (new_mb),
    .above_left_y  (above_left_y),
    .above_left_cb (above_left_cb),
    .above_left_cr (above_left_cr),
    .wb_req        (wb_req),
    .wb_col        (wb_col),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .cs_rd_req     (cs_rd_req),
    .cs_wr_req     (cs_wr_req),
    .cs_col        (cs_col),
    .cs_wr_data    (cs_wr_data),
    .cs_rd_data    (cs_rd_data),
    .cs_rd_done    (cs_rd_done)
  );

  // Source buffer: both ports, data from the second edge after the address
  int          mb;
  logic [31:0] rd0_stage;
  logic [31:0] rd1_stage;

  function automatic logic [31:0] source_word(input int index, input logic [7:0] addr);
    if (addr < 8'd171) begin
      return src_mem[index * 171 + int'(addr)];
    end
    return 32'd0;
  endfunction

  always @(posedge clk) begin
    if (sb_rd_en) begin
      rd0_stage <= source_word(mb, sb_rd_addr0);
      rd1_stage <= source_word(mb, sb_rd_addr1);
    end
    sb_rd_data0 <= rd0_stage;
    sb_rd_data1 <= rd1_stage;
  end

  // Level buffer
  logic [31:0] level_words [256];

  always @(posedge clk) begin
    if (ls_wr_en) begin
      level_words[ls_wr_addr] <= ls_wr_data;
    end
  end

  // Neighbor store: row records and column store records per column
  logic [319:0] rows [128];
  logic [63:0]  columns [128];
  logic [2:0]   fetch_pipe_valid;
  logic [1:0]   fetch_pipe_slot [3];
  logic [6:0]   fetch_pipe_col [3];
  logic [1:0]   cs_pipe;
  logic [6:0]   cs_pipe_col [2];
  int           wb_hold;

  always @(posedge clk) begin
    fetch_pipe_valid <= {fetch_pipe_valid[1:0], fetch_req};
    fetch_pipe_slot[0] <= fetch_slot;
    fetch_pipe_col[0] <= fetch_col;
    for (int k = 1; k < 3; k++) begin
      fetch_pipe_slot[k] <= fetch_pipe_slot[k - 1];
      fetch_pipe_col[k] <= fetch_pipe_col[k - 1];
    end
    fetch_done <= fetch_pipe_valid[2];
    if (fetch_pipe_valid[2]) begin
      case (fetch_pipe_slot[2])
        2'd0: above_y[15:0] <= rows[fetch_pipe_col[2]][159:0];
        2'd1: above_y[31:16] <= rows[fetch_pipe_col[2] + 7'd1][159:0];
        default: above_c <= rows[fetch_pipe_col[2]][319:160];
      endcase
    end
    if (new_mb) begin
      above_left_y <= above_y[15];
      above_left_cb <= above_c[7];
      above_left_cr <= above_c[15];
    end
    cs_pipe <= {cs_pipe[0], cs_rd_req};
    cs_pipe_col[0] <= cs_col;
    cs_pipe_col[1] <= cs_pipe_col[0];
    cs_rd_done <= cs_pipe[1];
    if (cs_pipe[1]) begin
      cs_rd_data <= columns[cs_pipe_col[1]];
    end
    if (cs_wr_req) begin
      columns[cs_col] <= cs_wr_data;
    end
    if (wb_req) begin
      rows[wb_col] <= wb_data;
    end
  end

  // The write-back queue is full now and then. +wb_stall=N holds it full for N
  // cycles at the end of macroblock 1, which must break the cycle budget.
  int wb_stall;
  int wb_stalled;

  initial begin
    if (!$value$plusargs("wb_stall=%d", wb_stall)) begin
      wb_stall = 0;
    end
    wb_stalled = 0;
  end

  logic wb_queue_free;
  logic wb_stalling;

  always @(posedge clk) begin
    wb_hold <= (wb_hold + 1) % 7;
    wb_queue_free <= (wb_hold != 3);
    if (wb_stalling) begin
      wb_stalled <= wb_stalled + 1;
    end
  end

  assign wb_stalling = (mb == 1) && u_dut.finish_wait && (wb_stalled < wb_stall);
  assign wb_ready = wb_queue_free && !wb_stalling;

  // Captured outputs of the current macroblock
  logic [63:0]  got_cs;
  logic [319:0] got_wb;
  int           cs_writes;
  int           wb_writes;

  always @(posedge clk) begin
    if (cs_wr_req) begin
      got_cs <= cs_wr_data;
      cs_writes <= cs_writes + 1;
    end
    if (wb_req) begin
      got_wb <= wb_data;
      wb_writes <= wb_writes + 1;
    end
  end

  // Loop latency, from the chosen-mode request to the neighbor register write
  int loop_max;

  always @(posedge clk) begin
    if (rst_n && u_dut.r4_rec_i4 && int'(u_dut.loop_age) > loop_max) begin
      loop_max <= int'(u_dut.loop_age);
    end
  end

  // Trace of the level writes, for debugging
  bit debug;

  initial begin
    debug = $test$plusargs("debug");
  end

  always @(posedge clk) begin
    if (debug && u_dut.stage_load) begin
      $display("%0d stage_load kind %0d block %h addr %h entries %0d l %0d c %0d", cycle, u_dut.stage_kind,
               u_dut.stage_block, u_dut.stage_addr, u_dut.stage_entries, u_dut.lstate, u_dut.cstate);
    end
  end

  // State changes of the engines, for debugging
  int phase_start;
  int last_state [5];
  int state_now [5];

  always @(posedge clk) begin
    if (e_start) begin
      phase_start <= cycle;
    end
    state_now[0] = int'(u_dut.lstate);
    state_now[1] = int'(u_dut.astate);
    state_now[2] = int'(u_dut.bstate);
    state_now[3] = int'(u_dut.cstate);
    state_now[4] = int'(u_dut.pstate);
    for (int k = 0; k < 5; k++) begin
      if (debug && state_now[k] != last_state[k]) begin
        $display("%0d mb %0d +%0d engine %0d state %0d", cycle, mb, cycle - phase_start, k, state_now[k]);
      end
      last_state[k] = state_now[k];
    end
  end

  // Macroblock sequencing and checks
  int  start_cycle;
  int  mb_cycles_max;
  int  kind_cycles_max [4];
  int  kind_seen [4];
  int  failed_mbs;
  int  errors;
  bit  mismatch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_mb(input int index);
    mb_rec_t expected_rec;
    mismatch = 1'b0;
    for (int w = 0; w < 256; w++) begin
      logic [32:0] expected;
      expected = ls_mem[index * 256 + w];
      if (!expected[32] && level_words[w] !== expected[31:0]) begin
        if (errors < 40) begin
          $display("mb %0d ls[%02x] got %08x expected %08x", index, w, level_words[w], expected[31:0]);
        end
        errors++;
        mismatch = 1'b1;
      end
    end
    expected_rec = mb_rec_t'(rec_mem[index]);
    if (e_rec !== expected_rec) begin
      if (errors < 40) begin
        $display("mb %0d record got %h expected %h", index, e_rec, expected_rec);
        $display("  kind %0d/%0d i16 %0d/%0d chroma %0d/%0d cbp %0d,%0d / %0d,%0d", e_rec.kind, expected_rec.kind,
                 e_rec.i16_mode, expected_rec.i16_mode, e_rec.chroma_mode, expected_rec.chroma_mode,
                 e_rec.cbp_luma, e_rec.cbp_chroma, expected_rec.cbp_luma, expected_rec.cbp_chroma);
      end
      errors++;
      mismatch = 1'b1;
    end
    if (cs_writes != 1 || got_cs !== cs_mem[index]) begin
      if (errors < 40) begin
        $display("mb %0d column store got %h expected %h (%0d writes)", index, got_cs, cs_mem[index], cs_writes);
      end
      errors++;
      mismatch = 1'b1;
    end
    if (wb_writes != 1 || got_wb !== wb_mem[index]) begin
      if (errors < 40) begin
        $display("mb %0d write-back got %h expected %h (%0d writes)", index, got_wb, wb_mem[index], wb_writes);
      end
      errors++;
      mismatch = 1'b1;
    end
    if (mismatch) begin
      failed_mbs++;
    end
  endtask

  initial begin
    e_start = 1'b0;
    e_sb_sel = 1'b0;
    e_ls_sel = 1'b0;
    e_info = '0;
    cfg = '0;
    cycle = 0;
    loop_max = 0;
    mb_cycles_max = 0;
    failed_mbs = 0;
    errors = 0;
    wb_hold = 0;
    start_cycle = -1;
    fetch_pipe_valid = '0;
    cs_pipe = '0;
    for (int k = 0; k < 4; k++) begin
      kind_cycles_max[k] = 0;
      kind_seen[k] = 0;
    end
    for (int c = 0; c < 128; c++) begin
      rows[c] = '0;
      columns[c] = '0;
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    for (mb = 0; mb < mb_count; mb++) begin
      for (int w = 0; w < 256; w++) begin
        level_words[w] = 32'hdeadbeef;
      end
      cs_writes = 0;
      wb_writes = 0;
      e_info = mb_info_t'(info_mem[mb]);
      cfg = pic_cfg_t'(cfg_mem[mb]);
      e_sb_sel = mb[0];
      e_ls_sel = mb[0];
      if (start_cycle >= 0 && cycle - start_cycle > mb_cycles_max) begin
        mb_cycles_max = cycle - start_cycle;
      end
      if (start_cycle >= 0 && cycle - start_cycle > kind_cycles_max[kind_mem[mb - 1]]) begin
        kind_cycles_max[kind_mem[mb - 1]] = cycle - start_cycle;
      end
      start_cycle = cycle;
      e_start = 1'b1;
      @(posedge clk);
      #1;
      e_start = 1'b0;
      fork
        begin
          while (!e_done) begin
            @(posedge clk);
            #1;
          end
        end
        begin
          repeat (3 * CYCLE_LIMIT) @(posedge clk);
          $display("mb %0d: no e_done within %0d cycles (luma state %0d)", mb, 3 * CYCLE_LIMIT, u_dut.lstate);
          $display("FAILED: %0d passed, %0d failed", mb, mb_count - mb);
          $finish;
        end
      join_any
      disable fork;
      check_mb(mb);
      kind_seen[kind_mem[mb]]++;
      // mb_ctrl starts the next macroblock in the cycle after e_done
    end
    if (cycle - start_cycle + 1 > mb_cycles_max) begin
      mb_cycles_max = cycle - start_cycle + 1;
    end

    $display("case %s: %0d macroblocks, kinds I4 %0d I8 %0d I16 %0d PCM %0d", case_dir, mb_count,
             kind_seen[0], kind_seen[1], kind_seen[2], kind_seen[3]);
    $display("FIGURE mb_cycles %0d (I4 %0d, I8 %0d, I16 %0d, PCM %0d)", mb_cycles_max, kind_cycles_max[0],
             kind_cycles_max[1], kind_cycles_max[2], kind_cycles_max[3]);
    $display("FIGURE loop_cycles %0d", loop_max);
    $display("FIGURE lanes %0d", NUM_LANES);
    if (mb_cycles_max > CYCLE_LIMIT) begin
      $display("cycle budget exceeded: %0d > %0d", mb_cycles_max, CYCLE_LIMIT);
      failed_mbs++;
    end
    if (loop_max > 13) begin
      $display("loop latency exceeded: %0d > 13", loop_max);
      failed_mbs++;
    end
    $display("%s: %0d passed, %0d failed", (failed_mbs == 0) ? "PASSED" : "FAILED", mb_count - failed_mbs, failed_mbs);
    $finish;
  end

endmodule
