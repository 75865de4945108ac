// Top-level testbench of the venc engine, checked against the reference model's case files
`timescale 1ns/1ps

module venc_tb;

  import venc_pkg::*;

  localparam int SRC_DEPTH = 1 << 18;
  localparam int BS_DEPTH = 1 << 18;
  localparam int MAX_PICTURES = 256;
  localparam int MAX_SCHEDULE = 256;
  localparam int MAX_RANGES = 512;
  localparam int MAX_PARTS = 8;
  localparam int CANDIDATES = 8;
  localparam int MB_WORDS = 171;
  localparam int PACKET_WORDS = 6;
  localparam real TRANSPORT_PERIOD_NS = 20.0;
  localparam int RESET_TRANSPORT_CYCLES = 8;
  localparam int INITIAL_RESET_CYCLES = 10;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int LIMIT_CYCLES = 4000000;
  localparam int QUIET_CYCLES = 300;
  localparam int FIRST_MB_SLACK = 8;
  localparam int MB_BUDGET = 1000 + 75 * (16 - LANES) / 2;
  localparam int C_BUDGET = 750;
  localparam int IN_FLIGHT_MBS = 4;
  localparam int RECORDS = 2;
  localparam int ROUND_PICTURES = 5;
  localparam int IDLE_PICTURES = 2;
  localparam int STALL_LIMIT = 2 * MB_BUDGET;
  localparam int FULL_WAIT = 3 * MB_BUDGET;
  localparam int START_CYCLES = 2 * (MB_BUDGET + C_BUDGET);

  localparam int PENDING = 0;
  localparam int COMPLETE = 1;
  localparam int CUT = 2;
  localparam int DROPPED = 3;

  typedef enum int {
    RESET_NONE,
    RESET_CORE,
    RESET_TRANSPORT,
    RESET_BOTH,
    RESET_CONFIG,
    RESET_LONG
  } reset_plan_t;

  typedef enum int {
    LONG_MID,
    LONG_IDLE,
    LONG_FULL,
    LONG_CORE
  } long_start_t;

  // Design ports
  logic core_clk;
  logic core_rst_n;
  logic src_valid;
  logic src_ready;
  logic [31:0] src_data;
  logic transport_clk;
  logic transport_rst_n;
  logic bs_valid;
  logic bs_ready;
  logic [31:0] bs_data;
  logic bs_last;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  venc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .transport_clk(transport_clk),
    .transport_rst_n(transport_rst_n),
    .bs_valid(bs_valid),
    .bs_ready(bs_ready),
    .bs_data(bs_data),
    .bs_last(bs_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings. A run plays one or more parts, each one case with its own reset plan and seed.
  string test_name;
  string part_names [MAX_PARTS];
  int part_count;
  string part_name;
  string case_name;
  int seed;
  int src_gap_pct;
  int bs_gap_pct;
  reset_plan_t reset_plan;
  long_start_t long_start;
  bit measure_throughput;
  real core_period_ns;

  // Case data
  logic [32:0] src_mem [SRC_DEPTH];
  logic [35:0] bs_mem [BS_DEPTH];
  int src_length;
  int bs_length;
  int picture_count;
  int picture_src_offset [MAX_PICTURES];
  int picture_src_words [MAX_PICTURES];
  int picture_bs_words [MAX_PICTURES];
  int picture_bs_offset [MAX_PICTURES];

  // Feed schedule: pictures in the order they are fed, and the word ranges that feed them
  int schedule_count;
  int schedule_picture [MAX_SCHEDULE];
  bit schedule_started [MAX_SCHEDULE];
  int schedule_state [MAX_SCHEDULE];
  int schedule_taken [MAX_SCHEDULE];
  int schedule_first_mb [MAX_SCHEDULE];
  int range_count;
  int range_first [MAX_RANGES];
  int range_words [MAX_RANGES];
  int range_schedule [MAX_RANGES];
  bit range_reset_after [MAX_RANGES];
  bit range_wait [MAX_RANGES];
  bit range_gate [MAX_RANGES];

  // Random streams, one per process
  logic [31:0] clock_random;
  logic [31:0] feed_random;
  logic [31:0] sink_random;
  logic [31:0] reset_random;

  // Bench state shared between processes
  bit bench_running;
  bit bench_finished;
  bit part_open;
  int core_cycle;
  int cycles_total;
  int run_start_cycle;
  int run_end_cycle;
  int core_reset_serial;
  int core_restart_schedule;
  int transport_reset_serial;
  int transport_restart_schedule;
  int resets_planned;
  int passes;
  int resets_applied;

  // Source feeder
  int feed_range;
  int feed_position;
  int feed_left;
  bit feed_done;
  bit feed_hold;
  bit feed_force;
  int feed_reset_seen;
  int feed_accepted;
  int reset_request_count;
  int seen_accepted;
  int seen_received;
  int quiet;
  int picture_samples;
  int mb_start_cycle;
  int mb_starts;
  int mb_cycles_max;

  // Bitstream sink
  bit sink_open;
  int sink_base;
  logic [CANDIDATES-1:0] sink_mask;
  int sink_position;
  int sink_next;
  int sink_must;
  int sink_cut_limit;
  int sink_received;
  int sink_core_seen;
  int sink_transport_seen;
  int sink_ready_force;
  bit held;
  logic [31:0] held_data;
  logic held_last;
  bit sink_hold;
  int sink_release_seen;

  // Long transport reset
  bit feed_gate_open;
  int transport_release_serial;
  int release_floor;
  int release_must;
  int stall_run;
  int stall_max;
  bit stall_watch;
  bit round_checked;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int lowest(logic [CANDIDATES-1:0] mask);
    for (int index = 0; index < CANDIDATES; index++) begin
      if (mask[index]) begin
        return index;
      end
    end
    return CANDIDATES;
  endfunction

  function automatic int first_unstarted();
    for (int index = 0; index < schedule_count; index++) begin
      if (!schedule_started[index]) begin
        return index;
      end
    end
    return schedule_count;
  endfunction

  function automatic logic [35:0] expected_word(int schedule, int position);
    int picture;
    picture = schedule_picture[schedule];
    if (position >= picture_bs_words[picture]) begin
      return 36'hf_0000_0000;
    end
    return bs_mem[picture_bs_offset[picture] + position];
  endfunction

  task automatic fail(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    $display("BENCH FAIL test=%s part=%s case=%s seed=%0d", test_name, part_name, case_name, seed);
    bench_finished = 1;
    $finish;
  endtask

  // Run selection
  task automatic add_part(string name);
    part_names[part_count] = name;
    part_count++;
  endtask

  // Runs that differ only by their case, and the long transport resets, share a run
  task automatic choose_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 13.333;
    end
    part_count = 0;
    case (test_name)
      "qp": begin
        add_part("qp_low");
        add_part("qp_high");
      end
      "structure": begin
        add_part("field");
        add_part("back_to_back");
      end
      "packets": begin
        add_part("width");
        add_part("framing");
      end
      "reset_long": begin
        add_part("reset_long_mid");
        add_part("reset_long_idle");
        add_part("reset_long_full");
        add_part("reset_long_core");
      end
      default: add_part(test_name);
    endcase
  endtask

  task automatic choose_part(string name);
    part_name = name;
    case_name = name;
    src_gap_pct = 0;
    bs_gap_pct = 0;
    reset_plan = RESET_NONE;
    measure_throughput = 0;
    resets_planned = 0;
    long_start = LONG_MID;
    seed = 1;
    case (name)
      "workload", "slices": measure_throughput = 1;
      "stalls": begin
        src_gap_pct = 35;
        bs_gap_pct = 45;
      end
      "reset_core": begin
        reset_plan = RESET_CORE;
        src_gap_pct = 10;
        bs_gap_pct = 25;
        seed = 11;
      end
      "reset_transport": begin
        reset_plan = RESET_TRANSPORT;
        src_gap_pct = 10;
        bs_gap_pct = 25;
        seed = 12;
      end
      "reset_both": begin
        reset_plan = RESET_BOTH;
        src_gap_pct = 10;
        bs_gap_pct = 25;
        seed = 13;
      end
      "config_reset": begin
        reset_plan = RESET_CONFIG;
        seed = 14;
      end
      "reset_long_mid": begin
        reset_plan = RESET_LONG;
        long_start = LONG_MID;
        seed = 15;
      end
      "reset_long_idle": begin
        reset_plan = RESET_LONG;
        long_start = LONG_IDLE;
        seed = 16;
      end
      "reset_long_full": begin
        reset_plan = RESET_LONG;
        long_start = LONG_FULL;
        seed = 17;
      end
      "reset_long_core": begin
        reset_plan = RESET_LONG;
        long_start = LONG_CORE;
        seed = 18;
      end
      "field", "qp_low", "qp_high", "back_to_back", "width", "framing": ;
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (reset_plan == RESET_LONG) begin
      case_name = "reset_long";
      resets_planned = (long_start == LONG_CORE) ? 2 : 1;
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("src_gap=%d", src_gap_pct));
    void'($value$plusargs("bs_gap=%d", bs_gap_pct));
    if (reset_plan == RESET_CORE || reset_plan == RESET_TRANSPORT || reset_plan == RESET_BOTH) begin
      resets_planned = 6;
      void'($value$plusargs("resets=%d", resets_planned));
    end
    passes = (reset_plan == RESET_LONG) ? 1 : resets_planned + 1;
  endtask

  // Case files
  task automatic load_case();
    string folder;
    string line;
    int file;
    int fields;
    int index;
    int src_offset;
    int src_words;
    int bs_words;
    int bs_offset;

    folder = {"tests/cases/", case_name, "/"};
    for (int word = 0; word < SRC_DEPTH; word++) begin
      src_mem[word] = {1'b1, 32'h0};
    end
    for (int word = 0; word < BS_DEPTH; word++) begin
      bs_mem[word] = 36'hf_0000_0000;
    end
    $readmemh({folder, "src.hex"}, src_mem);
    $readmemh({folder, "bs.hex"}, bs_mem);
    src_length = 0;
    while (src_length < SRC_DEPTH && !src_mem[src_length][32]) begin
      src_length++;
    end
    bs_length = 0;
    while (bs_length < BS_DEPTH && bs_mem[bs_length][35:33] == 3'b000) begin
      bs_length++;
    end

    picture_count = 0;
    file = $fopen({folder, "pics.txt"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "pics.txt"});
    end
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %d %d %d %d", index, src_offset, src_words, bs_words, bs_offset);
      if (fields == 5) begin
        if (index != picture_count || picture_count == MAX_PICTURES) begin
          fail($sformatf("pics.txt: picture %0d out of order", index));
        end
        if (src_offset + src_words > src_length || bs_offset + bs_words > bs_length || bs_words == 0) begin
          fail($sformatf("pics.txt: picture %0d lies outside src.hex or bs.hex", index));
        end
        if (bs_mem[bs_offset + bs_words - 1][32] !== 1'b1) begin
          fail($sformatf("bs.hex: picture %0d does not end with bs_last", index));
        end
        picture_src_offset[picture_count] = src_offset;
        picture_src_words[picture_count] = src_words;
        picture_bs_words[picture_count] = bs_words;
        picture_bs_offset[picture_count] = bs_offset;
        picture_count++;
      end
    end
    $fclose(file);
    if (picture_count == 0) begin
      fail({"no pictures in ", folder, "pics.txt"});
    end
  endtask

  // Feed schedule
  task automatic add_range(int first, int words, int schedule, bit reset_after, bit wait_for_sink, bit gate = 0);
    if (words <= 0) begin
      return;
    end
    if (range_count == MAX_RANGES || schedule_count == MAX_SCHEDULE) begin
      fail("the feed schedule is too long for the bench's tables");
    end
    range_first[range_count] = first;
    range_words[range_count] = words;
    range_schedule[range_count] = schedule;
    range_reset_after[range_count] = reset_after;
    range_wait[range_count] = wait_for_sink;
    range_gate[range_count] = gate;
    range_count++;
  endtask

  function automatic int add_schedule(int picture);
    schedule_picture[schedule_count] = picture;
    schedule_started[schedule_count] = 0;
    schedule_state[schedule_count] = PENDING;
    schedule_taken[schedule_count] = -1;
    schedule_first_mb[schedule_count] = -1;
    schedule_count++;
    return schedule_count - 1;
  endfunction

  task automatic plan_feed();
    int position;
    int schedule;
    int gate_picture;
    schedule_count = 0;
    range_count = 0;

    // Rounds of three pictures with the second cut inside its packet.
    // The first is fed once the previous round has come out, so each round starts clean.
    if (reset_plan == RESET_CONFIG) begin
      if (picture_count < 3) begin
        fail("config_reset needs three pictures");
      end
      for (int cut = 0; cut < PACKET_WORDS; cut++) begin
        schedule = add_schedule(0);
        add_range(picture_src_offset[0], picture_src_words[0], schedule, 0, 1);
        schedule = add_schedule(1);
        add_range(picture_src_offset[1], cut + 1, schedule, 1, 0);
        schedule = add_schedule(2);
        add_range(picture_src_offset[2], picture_src_words[2], schedule, 0, 0);
      end
      return;
    end

    // Whole file in order, with the words between pictures fed as they stand. Reset runs feed it
    // once per reset and once more, so that a picture always follows the last reset. Long reset runs
    // feed it once, and with the idle start the feed waits at picture 2 until the reset has begun.
    gate_picture = (reset_plan == RESET_LONG && long_start == LONG_IDLE) ? IDLE_PICTURES : -1;
    for (int pass = 0; pass < passes; pass++) begin
      position = 0;
      for (int picture = 0; picture < picture_count; picture++) begin
        if (picture_src_offset[picture] < position) begin
          fail($sformatf("pics.txt: picture %0d overlaps the one before", picture));
        end
        add_range(position, picture_src_offset[picture] - position, -1, 0, 0);
        schedule = add_schedule(picture);
        add_range(picture_src_offset[picture], picture_src_words[picture], schedule, 0, 0, picture == gate_picture);
        position = picture_src_offset[picture] + picture_src_words[picture];
      end
      add_range(position, src_length - position, -1, 0, 0);
    end
  endtask

  task automatic open_range(int index);
    if (index >= range_count) begin
      feed_done = 1;
      return;
    end
    feed_range = index;
    feed_position = range_first[index];
    feed_left = range_words[index];
  endtask

  task automatic restart_feed(int schedule);
    feed_hold = 0;
    feed_force = 1;
    for (int index = 0; index < range_count; index++) begin
      if (range_schedule[index] == schedule) begin
        open_range(index);
        return;
      end
    end
    feed_done = 1;
  endtask

  // Throughput at the source port. The source buffers are double-buffered, so in steady state
  // the interval between first words of consecutive macroblocks is the period of the slowest stage.
  task automatic count_macroblock(logic [31:0] word);
    if (word[31:30] == 2'b11) begin
      picture_samples = 0;
    end else if (word[31:30] == 2'b00) begin
      if (picture_samples % MB_WORDS == 0) begin
        if (mb_starts > 0 && core_cycle - mb_start_cycle > mb_cycles_max) begin
          mb_cycles_max = core_cycle - mb_start_cycle;
        end

        // Both source buffers are free after reset, so the first macroblock must go in at one word a cycle
        if (measure_throughput && mb_starts == 1 && core_cycle - mb_start_cycle > MB_WORDS + FIRST_MB_SLACK) begin
          fail($sformatf("the first macroblock took %0d cycles at the source port", core_cycle - mb_start_cycle));
        end
        mb_start_cycle = core_cycle;
        mb_starts++;
      end
      picture_samples++;
    end
  endtask

  task automatic accept_word();
    logic [31:0] word;
    word = src_mem[feed_position][31:0];
    if (range_schedule[feed_range] >= 0 && feed_position == range_first[feed_range]) begin
      schedule_started[range_schedule[feed_range]] = 1;
    end
    if (range_schedule[feed_range] >= 0 && feed_position == range_first[feed_range] + PACKET_WORDS + MB_WORDS - 1) begin
      schedule_first_mb[range_schedule[feed_range]] = core_cycle;
    end
    count_macroblock(word);
    feed_accepted++;
    feed_force = 0;
    feed_position++;
    feed_left--;
    if (feed_left == 0) begin
      if (range_schedule[feed_range] >= 0) begin
        schedule_taken[range_schedule[feed_range]] = core_cycle;
      end
      if (range_reset_after[feed_range]) begin
        feed_hold = 1;
        reset_request_count++;
      end
      open_range(feed_range + 1);
    end
  endtask

  function automatic bit range_blocked();
    if (feed_done || feed_hold) begin
      return 1;
    end
    if (range_gate[feed_range] && !feed_gate_open && feed_position == range_first[feed_range]) begin
      return 1;
    end
    if (range_wait[feed_range] && feed_position == range_first[feed_range]) begin
      return sink_open || sink_next < range_schedule[feed_range];
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    if (bench_running && !bench_finished) begin
      core_cycle++;
      accepted = 0;

      if (!core_rst_n && src_ready !== 1'b0) begin
        fail("src_ready is not 0 while core_rst_n is asserted");
      end
      if (src_valid && src_ready === 1'b1) begin
        accept_word();
        accepted = 1;
      end

      if (feed_reset_seen != core_reset_serial) begin
        feed_reset_seen = core_reset_serial;
        restart_feed(core_restart_schedule);
      end

      // Present the next word. A presented word stays until it is taken,
      // and the first word after a reset is presented at once.
      feed_random = xorshift(feed_random);
      if (src_valid && !accepted && !feed_force) begin
        src_valid <= 1'b1;
      end else if (range_blocked()) begin
        src_valid <= 1'b0;
      end else if (!feed_force && feed_random % 100 < src_gap_pct) begin
        src_valid <= 1'b0;
      end else begin
        src_valid <= 1'b1;
        src_data <= src_mem[feed_position][31:0];
      end
    end
  end

  // Bitstream sink
  task automatic raise_must(int schedule);
    if (sink_must < schedule) begin
      sink_must = schedule;
    end
  endtask

  task automatic finish_picture(int schedule, int state);
    string outcome;
    outcome = state == COMPLETE ? "complete" : "cut";
    for (int skipped = sink_next; skipped < schedule; skipped++) begin
      if (schedule_state[skipped] == PENDING) begin
        schedule_state[skipped] = DROPPED;
      end
    end
    schedule_state[schedule] = state;
    $display("picture %0d (case picture %0d) %s after %0d words at %0t ps", schedule, schedule_picture[schedule], outcome,
             sink_position + 1, $time);
    sink_next = schedule + 1;
    raise_must(sink_next);
    sink_open = 0;
  endtask

  task automatic abandon_picture();
    sink_position--;
    finish_picture(sink_base + lowest(sink_mask), CUT);
  endtask

  task automatic take_word(logic [31:0] data, logic last);
    logic [CANDIDATES-1:0] matching;
    logic [CANDIDATES-1:0] complete;
    logic [35:0] expected;
    int schedule;
    sink_received++;

    // A new picture may be any one from the next to the first that must not be lost
    if (!sink_open) begin
      sink_base = sink_next;
      sink_mask = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        schedule = sink_base + index;
        if (schedule < schedule_count && schedule <= sink_must) begin
          sink_mask[index] = 1'b1;
        end
      end
      if (sink_mask == '0) begin
        fail($sformatf("unexpected word last=%b %h after the last picture", last, data));
      end
      sink_open = 1;
      sink_position = 0;
    end

    matching = '0;
    complete = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (sink_mask[index]) begin
        expected = expected_word(sink_base + index, sink_position);
        if (expected == {3'b000, last, data}) begin
          matching[index] = 1'b1;
          if (sink_position == picture_bs_words[schedule_picture[sink_base + index]] - 1) begin
            complete[index] = 1'b1;
          end
        end
      end
    end

    // The closing word of a picture cut by a core reset is all zero with bs_last
    if (last && complete != '0) begin
      finish_picture(sink_base + lowest(complete), COMPLETE);
    end else if (last && data == 32'h0 && sink_position > 0 && sink_base + lowest(sink_mask) < sink_cut_limit) begin
      finish_picture(sink_base + lowest(sink_mask), CUT);
    end else if (matching == '0 || last) begin
      expected = expected_word(sink_base + lowest(sink_mask), sink_position);
      fail($sformatf("mismatch in picture %0d (case picture %0d) word %0d: got last=%b %h, expected last=%b %h",
                     sink_base + lowest(sink_mask), schedule_picture[sink_base + lowest(sink_mask)], sink_position,
                     last, data, expected[32], expected[31:0]));
    end else begin
      sink_mask = matching;
      sink_position++;
    end
  endtask

  // In a long reset run the release decides which pictures may and must come out, so the notices at
  // the assertions only close the open picture.
  task automatic take_reset_notices();
    if (sink_transport_seen != transport_reset_serial) begin
      sink_transport_seen = transport_reset_serial;
      if (sink_open) begin
        abandon_picture();
      end
      if (reset_plan != RESET_LONG) begin
        raise_must(transport_restart_schedule);
      end
      sink_ready_force = 4;
    end
    if (sink_core_seen != core_reset_serial) begin
      sink_core_seen = core_reset_serial;
      if (reset_plan != RESET_LONG) begin
        raise_must(core_restart_schedule);
        sink_cut_limit = core_restart_schedule;
      end
    end
    if (sink_release_seen != transport_release_serial) begin
      sink_release_seen = transport_release_serial;
      for (int skipped = sink_next; skipped < release_floor; skipped++) begin
        if (schedule_state[skipped] == PENDING) begin
          schedule_state[skipped] = DROPPED;
        end
      end
      if (sink_next < release_floor) begin
        sink_next = release_floor;
      end
      sink_must = release_must;
    end
  endtask

  always @(posedge transport_clk) begin
    if (bench_running && !bench_finished) begin
      take_reset_notices();
      if (!transport_rst_n) begin
        if (bs_valid !== 1'b0) begin
          fail("bs_valid is not 0 while transport_rst_n is asserted");
        end
        held = 0;
        sink_ready_force = 4;
      end else begin
        if (bs_valid !== 1'b0 && bs_valid !== 1'b1) begin
          fail("bs_valid is unknown");
        end
        if (held && !(bs_valid && bs_data == held_data && bs_last == held_last)) begin
          fail($sformatf("presented word last=%b %h was withdrawn or changed before bs_ready", held_last, held_data));
        end
        if (bs_valid && bs_ready) begin
          take_word(bs_data, bs_last);
          run_end_cycle = core_cycle;
        end
        held = bs_valid && !bs_ready;
        held_data = bs_data;
        held_last = bs_last;
      end

      sink_random = xorshift(sink_random);
      if (sink_ready_force > 0) begin
        sink_ready_force--;
        bs_ready <= 1'b1;
      end else if (sink_hold) begin
        bs_ready <= 1'b0;
      end else begin
        bs_ready <= (sink_random % 100) >= bs_gap_pct;
      end
    end
  end

  // Ports in reset must drop at once
  always @(negedge core_rst_n) begin
    if (bench_running) begin
      #1;
      if (src_ready !== 1'b0) begin
        fail("src_ready did not drop when core_rst_n was asserted");
      end
    end
  end

  always @(negedge transport_rst_n) begin
    if (bench_running) begin
      #1;
      if (bs_valid !== 1'b0) begin
        fail("bs_valid did not drop when transport_rst_n was asserted");
      end
    end
  end

  // Source port stalls, which find the full start state and bound the rate in a long reset
  always @(posedge core_clk) begin
    if (bench_running && !bench_finished && reset_plan == RESET_LONG) begin
      if (core_rst_n && src_valid && src_ready !== 1'b1) begin
        stall_run++;
      end else begin
        stall_run = 0;
      end
      if (stall_watch && stall_run > stall_max) begin
        stall_max = stall_run;
      end
      if (stall_watch && stall_run > STALL_LIMIT) begin
        fail($sformatf("src_ready held at 0 for %0d core cycles in the transport reset", stall_run));
      end
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (bench_running && !bench_finished) begin
      if (feed_accepted != seen_accepted || sink_received != seen_received) begin
        seen_accepted = feed_accepted;
        seen_received = sink_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > WATCHDOG_CYCLES || core_cycle > LIMIT_CYCLES) begin
        fail($sformatf("watchdog: %0d core cycles without a transfer; source at word %0d of %0d, sink at picture %0d word %0d",
                       quiet, feed_position, src_length, sink_open ? sink_base + lowest(sink_mask) : sink_next,
                       sink_open ? sink_position : 0));
      end
    end
  end

  // Both clocks start a picosecond in, once the run settings are read
  initial begin
    core_clk = 1'b0;
    #1ps;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The transport clock starts at a random phase and carries a few picoseconds of jitter,
  // so its edges walk across every phase of the core clock.
  initial begin
    transport_clk = 1'b0;
    #1ps;
    #((clock_random % 20000) * 1ps);
    forever begin
      clock_random = xorshift(clock_random);
      #((TRANSPORT_PERIOD_NS / 2.0) * 1ns + ((clock_random % 41) * 1ps) - 20ps);
      transport_clk = ~transport_clk;
    end
  end

  // Resets
  task automatic pulse_reset(bit core, bit transport);
    int restart;
    string which;
    restart = first_unstarted();
    which = core ? (transport ? "core and transport" : "core") : "transport";
    if (core) begin
      core_rst_n = 1'b0;
      core_restart_schedule = restart;
      core_reset_serial++;
    end
    if (transport) begin
      transport_rst_n = 1'b0;
      transport_restart_schedule = restart;
      transport_reset_serial++;
    end
    $display("%s reset at %0t ps, feed restarts at picture %0d", which, $time, restart);
    fork
      repeat (RESET_TRANSPORT_CYCLES) @(posedge transport_clk);
      #(RESET_TRANSPORT_CYCLES * TRANSPORT_PERIOD_NS * 1ns);
    join
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (transport) begin
      transport_rst_n = 1'b1;
    end
    resets_applied++;
  endtask

  // Reset number index lands index mod 6 transport cycles after a word is taken on the bitstream port,
  // at a random point in that cycle, so that successive resets step through the cycles of a FIFO crossing.
  task automatic transfer_phase(int index);
    forever begin
      @(posedge transport_clk);
      if (bs_valid && bs_ready) begin
        break;
      end
    end
    repeat (index % 6) @(posedge transport_clk);
    reset_random = xorshift(reset_random);
    #((1 + reset_random % 19998) * 1ps);
  endtask

  // Resets in mid-traffic: one in each pass, while its middle picture is partly out on the bitstream port
  task automatic reset_in_traffic();
    int target;
    int words;
    for (int index = 0; index < resets_planned; index++) begin
      target = index * picture_count + picture_count / 2;
      reset_random = xorshift(reset_random);
      words = 1 + reset_random % (picture_bs_words[schedule_picture[target]] > 2 ? picture_bs_words[schedule_picture[target]] - 2 : 1);
      forever begin
        @(posedge transport_clk);
        if (sink_next > target) begin
          break;
        end
        if (sink_open && sink_base + lowest(sink_mask) >= target && sink_position >= words) begin
          break;
        end
      end
      transfer_phase(index);
      pulse_reset(reset_plan != RESET_TRANSPORT, reset_plan != RESET_CORE);
    end
  endtask

  task automatic reset_on_request();
    int handled;
    handled = 0;
    while (part_open) begin
      @(posedge core_clk);
      if (reset_request_count > handled) begin
        handled++;
        reset_random = xorshift(reset_random);
        #((1 + reset_random % 13332) * 1ps);
        pulse_reset(1, 0);
      end
    end
  endtask

  function automatic int picture_mbs(int picture);
    return (picture_src_words[picture] - PACKET_WORDS - 1 + MB_WORDS - 1) / MB_WORDS;
  endfunction

  // Core cycles in which the source port must take a round of pictures. Each macroblock may wait one
  // stage E budget for a source buffer, and each picture may wait once for stage C to free a record.
  // A loaded engine first works off what its source buffers, level buffers and records hold.
  function automatic int round_bound(int first, bit loaded);
    int bound;
    bound = loaded ? IN_FLIGHT_MBS * MB_BUDGET + RECORDS * C_BUDGET : 0;
    for (int schedule = first; schedule < first + ROUND_PICTURES; schedule++) begin
      bound += picture_mbs(schedule_picture[schedule]) * MB_BUDGET + C_BUDGET;
    end
    return bound;
  endfunction

  // First picture that may not have started coding at the release. A picture whose first macroblock
  // went in START_CYCLES earlier is in stage C by then, because stage E and stage C each finish at most
  // one macroblock ahead of it and neither waits on the FIFO during the reset.
  function automatic int first_uncoded(int from);
    int schedule;
    schedule = from;
    while (schedule < schedule_count && schedule_first_mb[schedule] >= 0 && core_cycle - schedule_first_mb[schedule] >= START_CYCLES) begin
      schedule++;
    end
    return schedule;
  endfunction

  // One transport reset of several hundred microseconds from the run's start state. While it lasts the
  // source port must take a round of pictures within round_bound and never stall past STALL_LIMIT.
  task automatic reset_long();
    int words;
    int reset_cycle;
    int round_cycle;
    int round_first;
    int round_last;
    int bound;
    int taken;
    int core_floor;
    bit loaded;

    // Start state
    case (long_start)
      LONG_IDLE: begin
        forever begin
          @(posedge transport_clk);
          if (sink_next >= IDLE_PICTURES && !sink_open && !bs_valid && range_gate[feed_range] && feed_position == range_first[feed_range]) begin
            break;
          end
        end
        repeat (QUIET_CYCLES) @(posedge transport_clk);
      end
      LONG_FULL: begin
        forever begin
          @(posedge core_clk);
          if (stall_run >= FULL_WAIT && bs_valid) begin
            break;
          end
        end
      end
      default: begin
        reset_random = xorshift(reset_random);
        words = 1 + reset_random % (picture_bs_words[schedule_picture[0]] - 2);
        forever begin
          @(posedge transport_clk);
          if (sink_open && sink_position >= words) begin
            break;
          end
        end
      end
    endcase
    reset_random = xorshift(reset_random);
    #((1 + reset_random % 19998) * 1ps);

    transport_rst_n = 1'b0;
    transport_reset_serial++;
    reset_cycle = core_cycle;
    taken = feed_accepted;
    stall_run = 0;
    stall_max = 0;
    stall_watch = 1;
    sink_hold = 0;
    $display("long transport reset at %0t ps", $time);

    // Round of pictures to take, and the state it starts from
    core_floor = 0;
    loaded = 0;
    case (long_start)
      LONG_MID: begin
        round_cycle = run_start_cycle;
        round_first = 0;
      end
      LONG_IDLE: begin
        reset_random = xorshift(reset_random);
        repeat (reset_random % MB_WORDS) @(posedge core_clk);
        feed_gate_open = 1;
        round_cycle = core_cycle;
        round_first = IDLE_PICTURES;
      end
      LONG_FULL: begin
        round_cycle = reset_cycle;
        round_first = 0;
        while (round_first < schedule_count && schedule_taken[round_first] >= 0) begin
          round_first++;
        end
        loaded = 1;
      end
      default: begin
        reset_random = xorshift(reset_random);
        repeat (MB_BUDGET + reset_random % (5 * MB_BUDGET)) @(posedge core_clk);
        reset_random = xorshift(reset_random);
        #((1 + reset_random % 13332) * 1ps);
        pulse_reset(1, 0);
        round_cycle = core_cycle;
        round_first = core_restart_schedule;
        core_floor = core_restart_schedule;
      end
    endcase
    round_last = round_first + ROUND_PICTURES - 1;
    if (round_last >= schedule_count) begin
      fail("the case is too short for a round of pictures in the reset");
    end

    // Rate check, still inside the reset
    bound = round_bound(round_first, loaded);
    while (core_cycle < round_cycle + bound) begin
      @(posedge core_clk);
    end
    for (int schedule = round_first; schedule <= round_last; schedule++) begin
      if (schedule_taken[schedule] < 0) begin
        fail($sformatf("picture %0d was not taken within %0d core cycles in the transport reset; %0d source words taken since it began",
                       schedule, bound, feed_accepted - taken));
        return;
      end
    end
    $display("pictures %0d to %0d taken %0d core cycles after the round began, bound %0d",
             round_first, round_last, schedule_taken[round_last] - round_cycle, bound);
    round_checked = 1;

    // Release
    reset_random = xorshift(reset_random);
    repeat (MB_BUDGET + reset_random % (8 * MB_BUDGET)) @(posedge core_clk);
    reset_random = xorshift(reset_random);
    #((1 + reset_random % 19998) * 1ps);
    release_must = first_unstarted();
    release_floor = first_uncoded(core_floor > sink_next ? core_floor : sink_next);
    if (release_floor > release_must) begin
      release_floor = release_must;
    end
    transport_rst_n = 1'b1;
    transport_release_serial++;
    stall_watch = 0;
    resets_applied++;
    $display("transport reset released at %0t ps after %0d core cycles, %0d source words taken in it, longest source stall %0d cycles (limit %0d)",
             $time, core_cycle - reset_cycle, feed_accepted - taken, stall_max, STALL_LIMIT);
    $display("pictures %0d to %0d may come out, and every one from %0d on must", release_floor, release_must - 1, release_must);
  endtask

  function automatic bit run_done();
    if (!feed_done || sink_open || src_valid) begin
      return 0;
    end
    return sink_next >= schedule_count || sink_must >= schedule_count;
  endfunction

  task automatic finish_part();
    int complete;
    int cut;
    int dropped;

    // Nothing more may come out
    repeat (QUIET_CYCLES) @(posedge transport_clk);
    part_open = 0;
    if (sink_open) begin
      fail("a picture was left open at the end of the run");
    end
    if (resets_applied < resets_planned) begin
      fail($sformatf("only %0d of %0d resets were applied; the case is too short", resets_applied, resets_planned));
    end
    if (reset_plan == RESET_LONG && !round_checked) begin
      fail("the source rate was not checked in the reset");
    end
    if (reset_plan == RESET_LONG && release_must >= schedule_count) begin
      fail("no picture was offered after the release; the case is too short");
    end

    complete = 0;
    cut = 0;
    dropped = 0;
    for (int schedule = 0; schedule < schedule_count; schedule++) begin
      if (schedule_state[schedule] == COMPLETE) begin
        complete++;
      end else if (schedule_state[schedule] == CUT) begin
        cut++;
      end else begin
        dropped++;
      end
      if (schedule >= sink_must && schedule_state[schedule] != COMPLETE) begin
        fail($sformatf("picture %0d never came out", schedule));
      end
    end
    if (reset_plan == RESET_NONE && complete != schedule_count) begin
      fail($sformatf("%0d of %0d pictures came out whole", complete, schedule_count));
    end
    $display("%0d pictures whole, %0d cut, %0d lost to resets; %0d source words and %0d bitstream words",
             complete, cut, dropped, feed_accepted, sink_received);
    if (measure_throughput) begin
      $display("FIGURE mb_cycles %0d", mb_cycles_max);
    end
    cycles_total += run_end_cycle - run_start_cycle;
  endtask

  task automatic clear_part();
    run_start_cycle = core_cycle;
    run_end_cycle = core_cycle;
    core_reset_serial = 0;
    core_restart_schedule = 0;
    transport_reset_serial = 0;
    transport_restart_schedule = 0;
    resets_applied = 0;
    feed_range = 0;
    feed_position = 0;
    feed_left = 0;
    feed_done = 0;
    feed_hold = 0;
    feed_force = 1;
    feed_reset_seen = 0;
    feed_accepted = 0;
    reset_request_count = 0;
    seen_accepted = 0;
    seen_received = 0;
    quiet = 0;
    picture_samples = 0;
    mb_start_cycle = 0;
    mb_starts = 0;
    mb_cycles_max = 0;
    sink_open = 0;
    sink_base = 0;
    sink_mask = '0;
    sink_position = 0;
    sink_next = 0;
    sink_must = 0;
    sink_cut_limit = 0;
    sink_received = 0;
    sink_core_seen = 0;
    sink_transport_seen = 0;
    sink_ready_force = 0;
    held = 0;
    held_data = '0;
    held_last = 1'b0;
    sink_hold = 0;
    sink_release_seen = 0;
    feed_gate_open = 0;
    transport_release_serial = 0;
    release_floor = 0;
    release_must = 0;
    stall_run = 0;
    stall_max = 0;
    stall_watch = 0;
    round_checked = 0;
  endtask

  // Every part starts from both resets, as the first one does at time zero
  task automatic start_part(string name);
    bench_running = 0;
    core_rst_n = 1'b0;
    transport_rst_n = 1'b0;
    src_valid = 1'b0;
    bs_ready = 1'b0;
    clear_part();
    choose_part(name);
    sink_hold = reset_plan == RESET_LONG && long_start == LONG_FULL;
    load_case();
    plan_feed();
    open_range(0);
    feed_random = xorshift(32'h9e37_79b9 ^ seed);
    sink_random = xorshift(32'h85eb_ca6b ^ (seed << 1));
    reset_random = xorshift(32'hc2b2_ae35 ^ (seed << 2));
    clock_random = xorshift(32'h27d4_eb2f ^ (seed << 3));
    $display("test %s, part %s, case %s, seed %0d: %0d pictures, %0d source words, %0d bitstream words, %0d fed pictures",
             test_name, part_name, case_name, seed, picture_count, src_length, bs_length, schedule_count);

    // Checking begins once both resets have acted
    repeat (2) @(posedge transport_clk);
    bench_running = 1;
    repeat (INITIAL_RESET_CYCLES - 2) @(posedge transport_clk);
    #3ns;
    core_rst_n = 1'b1;
    transport_rst_n = 1'b1;
    run_start_cycle = core_cycle;
    run_end_cycle = core_cycle;
    part_open = 1;
  endtask

  initial begin
    // Every bench variable is set here, because gate-level runs start them at random
    bench_running = 0;
    bench_finished = 0;
    part_open = 0;
    core_rst_n = 1'b0;
    transport_rst_n = 1'b0;
    src_valid = 1'b0;
    src_data = '0;
    bs_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    cycles_total = 0;
    part_name = "";
    case_name = "";
    seed = 0;

    choose_run();
    for (int part = 0; part < part_count; part++) begin
      start_part(part_names[part]);
      fork
        begin
          if (reset_plan == RESET_CONFIG) begin
            reset_on_request();
          end else if (reset_plan == RESET_LONG) begin
            reset_long();
          end else if (resets_planned > 0) begin
            reset_in_traffic();
          end
        end
      join_none

      forever begin
        @(posedge core_clk);
        if (run_done()) begin
          break;
        end
      end
      finish_part();
    end

    bench_finished = 1;
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", cycles_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule
