// Unit bench of the shared quantizer with its three users against the Python golden
module quant_tb;
  import venc_pkg::*;

  localparam int MAX_ISSUES = 4096;
  localparam int CYCLE_LIMIT = 100000;
  localparam int DRAIN_LIMIT = 1000;

  // Requesting channels of the 8x8 path and the DC transforms
  localparam int BLOCK8 = 0;
  localparam int BLOCK8_SCALE = 1;
  localparam int DC = 2;
  localparam int DC_SCALE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic loop_next = 1'b0;
  logic [3:0] loop_div6 = '0;
  logic [2:0] loop_mod6 = '0;
  logic [15:0][16:0] loop_coef = '0;
  logic block8_req = 1'b0;
  logic block8_odd = 1'b0;
  logic [15:0][16:0] block8_coef = '0;
  logic block8_grant;
  logic block8_scale_req = 1'b0;
  logic block8_scale_odd = 1'b0;
  logic [15:0][LEVEL_BITS-1:0] block8_scale_levels = '0;
  logic block8_scale_grant;
  logic [3:0] block8_div6 = '0;
  logic [2:0] block8_mod6 = '0;
  logic dc_req = 1'b0;
  logic [15:0][19:0] dc_coef = '0;
  logic dc_grant;
  logic dc_scale_req = 1'b0;
  logic [15:0][19:0] dc_scale_in = '0;
  logic dc_scale_grant;
  logic [3:0] dc_div6 = '0;
  logic [2:0] dc_mod6 = '0;
  logic [15:0][LEVEL_BITS-1:0] levels;
  logic levels_loop;
  logic levels_block8;
  logic levels_dc;
  logic [15:0][18:0] scaled;
  logic scaled_loop;
  logic scaled_block8;
  logic scaled_dc;

  quant dut (.*);

  // Streams and expected results
  logic [278:0] loop_stim [MAX_ISSUES];
  logic [559:0] loop_out [MAX_ISSUES];
  logic [280:0] block8_stim [MAX_ISSUES];
  logic [255:0] block8_out [MAX_ISSUES];
  logic [264:0] block8_scale_stim [MAX_ISSUES];
  logic [303:0] block8_scale_out [MAX_ISSUES];
  logic [326:0] dc_stim [MAX_ISSUES];
  logic [255:0] dc_out [MAX_ISSUES];
  logic [326:0] dc_scale_stim [MAX_ISSUES];
  logic [303:0] dc_scale_out [MAX_ISSUES];

  // Loop state
  int loop_issues;
  int loop_announced = 0;
  int loop_levels_seen = 0;
  int loop_scaled_seen = 0;
  int loop_issue_cycle [MAX_ISSUES];
  logic [7:0] loop_history = '0;
  logic loop_want = 1'b0;

  // Channel state
  int issues [4];
  int requested [4];
  int granted [4];
  int returned [4];
  logic pending [4];
  int pending_op [4];
  int pending_cycle [4];
  logic served [4];
  int served_op [4];
  logic last_req [4];
  logic want [4];
  int grant_cycle [4][MAX_ISSUES];
  int wait_total [4];
  int wait_longest [4];

  int cycle = 0;
  int errors = 0;
  int saturated = 0;
  int directed_count;
  logic [31:0] random_state;
  string vectors;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int n);
    return int'(random_word() % n);
  endfunction

  function automatic logic [319:0] random_bus();
    logic [319:0] value;
    for (int w = 0; w < 10; w++)
      value[32*w +: 32] = random_word();
    return value;
  endfunction

  function automatic string channel_name(input int channel);
    case (channel)
      BLOCK8: return "block8";
      BLOCK8_SCALE: return "block8_scale";
      DC: return "dc";
      default: return "dc_scale";
    endcase
  endfunction

  function automatic int issue_qp(input int channel, input int n);
    case (channel)
      BLOCK8: return 6 * block8_stim[n][280:277] + block8_stim[n][276:274];
      BLOCK8_SCALE: return 6 * block8_scale_stim[n][264:261] + block8_scale_stim[n][260:258];
      DC: return 6 * dc_stim[n][326:323] + dc_stim[n][322:320];
      default: return 6 * dc_scale_stim[n][326:323] + dc_scale_stim[n][322:320];
    endcase
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endtask

  // Grants against the priority of loop, 8x8 path, DC transforms
  task automatic check_grants();
    logic grant [4];
    logic expected [4];

    grant[BLOCK8] = block8_grant;
    grant[BLOCK8_SCALE] = block8_scale_grant;
    grant[DC] = dc_grant;
    grant[DC_SCALE] = dc_scale_grant;
    expected[BLOCK8] = last_req[BLOCK8] && !loop_history[0];
    expected[DC] = last_req[DC] && !loop_history[0] && !last_req[BLOCK8];
    expected[BLOCK8_SCALE] = last_req[BLOCK8_SCALE] && !loop_history[3];
    expected[DC_SCALE] = last_req[DC_SCALE] && !loop_history[3] && !last_req[BLOCK8_SCALE];

    for (int channel = 0; channel < 4; channel++) begin
      served[channel] = 1'b0;
      if (grant[channel] !== expected[channel])
        fail($sformatf("%s grant %b, expected %b", channel_name(channel), grant[channel], expected[channel]));
      if (grant[channel] === 1'b1) begin
        if (!pending[channel]) begin
          fail($sformatf("%s grant with no request", channel_name(channel)));
        end else begin
          int waited;
          waited = cycle - pending_cycle[channel] - 1;
          grant_cycle[channel][pending_op[channel]] = cycle;
          wait_total[channel] += waited;
          if (waited > wait_longest[channel])
            wait_longest[channel] = waited;
          served[channel] = 1'b1;
          served_op[channel] = pending_op[channel];
          granted[channel]++;
          pending[channel] = 1'b0;
        end
      end
    end
  endtask

  // Result of a channel, matched to its grant in issue order
  task automatic take_result(input int channel, input int latency, output int n);
    n = returned[channel];
    returned[channel]++;
    if (n >= granted[channel]) begin
      fail($sformatf("%s result with no issue", channel_name(channel)));
      n = -1;
    end else if (cycle - grant_cycle[channel][n] != latency) begin
      fail($sformatf("%s issue %0d granted in cycle %0d, result in cycle %0d", channel_name(channel), n,
                     grant_cycle[channel][n], cycle));
    end
  endtask

  task automatic check_levels();
    int n;

    if (int'(levels_loop) + int'(levels_block8) + int'(levels_dc) > 1)
      fail($sformatf("levels valid %b%b%b", levels_loop, levels_block8, levels_dc));

    // The loop never waits
    if (levels_loop !== loop_history[3])
      fail($sformatf("levels_loop %b four cycles after loop_next %b", levels_loop, loop_history[3]));

    if (levels_loop === 1'b1) begin
      n = loop_levels_seen;
      loop_levels_seen++;
      if (n >= loop_announced)
        fail("loop levels with no issue");
      else if (cycle - loop_issue_cycle[n] != 3)
        fail($sformatf("loop issue %0d in cycle %0d, levels in cycle %0d", n, loop_issue_cycle[n], cycle));
      else if (levels !== loop_out[n][559:304])
        fail($sformatf("loop issue %0d qp %0d levels %h, expected %h", n,
                       6 * loop_stim[n][278:275] + loop_stim[n][274:272], levels, loop_out[n][559:304]));
    end

    if (levels_block8 === 1'b1) begin
      take_result(BLOCK8, 3, n);
      if (n >= 0 && levels !== block8_out[n])
        fail($sformatf("block8 issue %0d qp %0d pair %0d levels %h, expected %h", n, issue_qp(BLOCK8, n),
                       block8_stim[n][273:272], levels, block8_out[n]));
    end

    if (levels_dc === 1'b1) begin
      take_result(DC, 3, n);
      if (n >= 0) begin
        if (levels !== dc_out[n])
          fail($sformatf("dc issue %0d qp %0d levels %h, expected %h", n, issue_qp(DC, n), levels, dc_out[n]));
        for (int k = 0; k < 16; k++)
          if (dc_out[n][16*k +: 16] == 16'h7fff || dc_out[n][16*k +: 16] == 16'h8000)
            saturated++;
      end
    end
  endtask

  task automatic check_scaled();
    int n;

    if (int'(scaled_loop) + int'(scaled_block8) + int'(scaled_dc) > 1)
      fail($sformatf("scaled valid %b%b%b", scaled_loop, scaled_block8, scaled_dc));

    if (scaled_loop !== loop_history[5])
      fail($sformatf("scaled_loop %b six cycles after loop_next %b", scaled_loop, loop_history[5]));

    if (scaled_loop === 1'b1) begin
      n = loop_scaled_seen;
      loop_scaled_seen++;
      if (n >= loop_announced)
        fail("loop scaled values with no issue");
      else if (cycle - loop_issue_cycle[n] != 5)
        fail($sformatf("loop issue %0d in cycle %0d, scaled in cycle %0d", n, loop_issue_cycle[n], cycle));
      else if (scaled !== loop_out[n][303:0])
        fail($sformatf("loop issue %0d qp %0d scaled %h, expected %h", n,
                       6 * loop_stim[n][278:275] + loop_stim[n][274:272], scaled, loop_out[n][303:0]));
    end

    if (scaled_block8 === 1'b1) begin
      take_result(BLOCK8_SCALE, 2, n);
      if (n >= 0 && scaled !== block8_scale_out[n])
        fail($sformatf("block8_scale issue %0d qp %0d group %0d scaled %h, expected %h", n,
                       issue_qp(BLOCK8_SCALE, n), block8_scale_stim[n][257:256], scaled, block8_scale_out[n]));
    end

    if (scaled_dc === 1'b1) begin
      take_result(DC_SCALE, 2, n);
      if (n >= 0 && scaled !== dc_scale_out[n])
        fail($sformatf("dc_scale issue %0d qp %0d scaled %h, expected %h", n, issue_qp(DC_SCALE, n), scaled,
                       dc_scale_out[n]));
    end
  endtask

  // A channel shares its user's QP port with its partner, so it requests only when the partner has
  // nothing outstanding or waits with the same QP.
  task automatic request(input int channel);
    int partner;
    partner = channel ^ 1;
    if (pending[channel] || !want[channel] || requested[channel] >= issues[channel])
      return;
    if (pending[partner] && issue_qp(partner, pending_op[partner]) != issue_qp(channel, requested[channel]))
      return;
    pending[channel] = 1'b1;
    pending_op[channel] = requested[channel];
    pending_cycle[channel] = cycle;
    requested[channel]++;
  endtask

  // Operand of a channel, on the bus from the cycle after its request up to its grant. We draw the
  // filler in every cycle, even when the bus holds an operand, because Verilator evaluated the call on
  // a branch not taken and its traffic then differed from Icarus's.
  function automatic logic [319:0] operand(input int channel);
    logic [319:0] filler;
    int n;
    filler = random_bus();
    if (served[channel])
      n = served_op[channel];
    else if (pending[channel] && pending_cycle[channel] < cycle)
      n = pending_op[channel];
    else
      return filler;
    case (channel)
      BLOCK8: return 320'(block8_stim[n][271:0]);
      BLOCK8_SCALE: return 320'(block8_scale_stim[n][255:0]);
      DC: return dc_stim[n][319:0];
      default: return dc_scale_stim[n][319:0];
    endcase
  endfunction

  task automatic drive();
    logic [319:0] filler;
    logic [31:0] noise;

    // Loop: QP with the announcement, coefficients a cycle later
    filler = random_bus();
    noise = random_word();
    if (loop_history[0])
      loop_coef = loop_stim[loop_announced - 1][271:0];
    else
      loop_coef = filler[271:0];
    if (loop_want && rst_n && loop_announced < loop_issues) begin
      loop_next = 1'b1;
      {loop_div6, loop_mod6} = loop_stim[loop_announced][278:272];
      loop_issue_cycle[loop_announced] = cycle + 1;
      loop_announced++;
    end else begin
      loop_next = 1'b0;
      {loop_div6, loop_mod6} = noise[6:0];
    end

    // Requests, partners in random order
    if (rst_n) begin
      for (int user = 0; user < 4; user += 2) begin
        if (noise[8 + user]) begin
          request(user);
          request(user + 1);
        end else begin
          request(user + 1);
          request(user);
        end
      end
    end

    block8_req = pending[BLOCK8];
    block8_scale_req = pending[BLOCK8_SCALE];
    dc_req = pending[DC];
    dc_scale_req = pending[DC_SCALE];
    block8_coef = operand(BLOCK8);
    block8_scale_levels = operand(BLOCK8_SCALE);
    dc_coef = operand(DC);
    dc_scale_in = operand(DC_SCALE);
    block8_odd = pending[BLOCK8] ? block8_stim[pending_op[BLOCK8]][272] : noise[12];
    block8_scale_odd = pending[BLOCK8_SCALE] ? block8_scale_stim[pending_op[BLOCK8_SCALE]][256] : noise[13];

    // QP of whichever channel of a user is outstanding
    if (pending[BLOCK8])
      {block8_div6, block8_mod6} = block8_stim[pending_op[BLOCK8]][280:274];
    else if (pending[BLOCK8_SCALE])
      {block8_div6, block8_mod6} = block8_scale_stim[pending_op[BLOCK8_SCALE]][264:258];
    else
      {block8_div6, block8_mod6} = noise[20:14];
    if (pending[DC])
      {dc_div6, dc_mod6} = dc_stim[pending_op[DC]][326:320];
    else if (pending[DC_SCALE])
      {dc_div6, dc_mod6} = dc_scale_stim[pending_op[DC_SCALE]][326:320];
    else
      {dc_div6, dc_mod6} = noise[27:21];

    for (int channel = 0; channel < 4; channel++)
      last_req[channel] = pending[channel];
    loop_history = {loop_history[6:0], loop_next};
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("cycle limit reached");
      $display("UNIT FAIL quant (watchdog, %0d errors)", errors);
      $finish;
    end
    check_grants();
    check_levels();
    check_scaled();
    drive();
  endtask

  function automatic logic busy();
    logic any;
    any = loop_levels_seen < loop_announced || loop_scaled_seen < loop_announced;
    for (int channel = 0; channel < 4; channel++)
      any = any || pending[channel] || returned[channel] < granted[channel];
    return any;
  endfunction

  function automatic logic streams_done();
    logic done;
    done = loop_announced >= loop_issues;
    for (int channel = 0; channel < 4; channel++)
      done = done && requested[channel] >= issues[channel];
    return done;
  endfunction

  task automatic drain();
    int quiet;
    int start;
    quiet = 0;
    start = cycle;
    loop_want = 1'b0;
    for (int channel = 0; channel < 4; channel++)
      want[channel] = 1'b0;
    while (quiet < 8) begin
      step();
      quiet = busy() ? 0 : quiet + 1;
      if (cycle - start > DRAIN_LIMIT) begin
        fail("results still outstanding after the drain limit");
        return;
      end
    end
  endtask

  // Loop announcements of a directed case, at offset k from the common request cycle
  function automatic logic directed_loop(input int phase, input int k);
    if (k < -6 || k > 6)
      return 1'b0;
    if (k == 0)
      return 1'b1;
    case (phase % 12)
      1, 2, 3: return (k + 9 + phase) % 3 == 0;
      4, 5: return (k + 6 + phase) % 2 == 0;
      6: return k >= 0 && k <= 3;
      7: return k >= -4 && k <= -2;
      8: return k == -3;
      9: return 1'b1;
      10: return k == -2 || k == 1;
      11: return k == -1 || k == 2 || k == 3 || k == 5;
      default: return 1'b0;
    endcase
  endfunction

  // Every user requests in cycle c0, with the loop's traffic around it
  task automatic directed_case(input int phase);
    int c0;
    int first [4];
    int expected [4];
    int next;

    for (int channel = 0; channel < 4; channel++)
      first[channel] = granted[channel];
    c0 = cycle + 7;
    while (cycle < c0 + 7 || busy()) begin
      next = cycle + 1;
      loop_want = directed_loop(phase, next - c0);
      for (int channel = 0; channel < 4; channel++)
        want[channel] = next == c0;
      step();
      if (cycle > c0 + 100) begin
        fail($sformatf("directed phase %0d did not finish", phase));
        return;
      end
    end

    // First free issue slots after c0, and the scaling slots the loop leaves
    expected[BLOCK8] = c0 + 1;
    while (directed_loop(phase, expected[BLOCK8] - 1 - c0))
      expected[BLOCK8]++;
    expected[DC] = expected[BLOCK8] + 1;
    while (directed_loop(phase, expected[DC] - 1 - c0))
      expected[DC]++;
    expected[BLOCK8_SCALE] = c0 + 1;
    while (directed_loop(phase, expected[BLOCK8_SCALE] - 4 - c0))
      expected[BLOCK8_SCALE]++;
    expected[DC_SCALE] = expected[BLOCK8_SCALE] + 1;
    while (directed_loop(phase, expected[DC_SCALE] - 4 - c0))
      expected[DC_SCALE]++;

    for (int channel = 0; channel < 4; channel++) begin
      if (granted[channel] != first[channel] + 1 || returned[channel] != first[channel] + 1)
        fail($sformatf("directed phase %0d: %s granted %0d times, %0d results", phase, channel_name(channel),
                       granted[channel] - first[channel], returned[channel] - first[channel]));
      else if (grant_cycle[channel][first[channel]] != expected[channel])
        fail($sformatf("directed phase %0d: %s granted at c0 + %0d, expected c0 + %0d", phase,
                       channel_name(channel), grant_cycle[channel][first[channel]] - c0, expected[channel] - c0));
    end
  endtask

  // Random traffic in segments of varied load
  task automatic random_traffic();
    int length;
    int loop_mode;
    int period;
    int percent [4];
    int load;
    int next;

    while (!streams_done()) begin
      length = 20 + below(280);
      loop_mode = below(7);
      period = 2 + below(3);
      if (loop_mode == 6)
        length = 5 + below(30);
      for (int channel = 0; channel < 4; channel++) begin
        load = below(5);
        case (load)
          0: percent[channel] = 0;
          1: percent[channel] = 10;
          2: percent[channel] = 50;
          3: percent[channel] = 90;
          default: percent[channel] = 100;
        endcase
      end
      for (int i = 0; i < length && !streams_done(); i++) begin
        next = cycle + 1;
        case (loop_mode)
          0: loop_want = 1'b0;
          1: loop_want = below(100) < 15;
          2: loop_want = below(100) < 40;
          3: loop_want = below(100) < 70;
          4, 5: loop_want = next % period == 0;
          default: loop_want = 1'b1;
        endcase
        for (int channel = 0; channel < 4; channel++)
          want[channel] = below(100) < percent[channel];
        step();
      end
    end
  endtask

  initial begin
    int seed;
    int block8_issues;
    int block8_scale_issues;
    int dc_issues;
    int dc_scale_issues;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/loop/vectors";
    if (!$value$plusargs("directed=%d", directed_count) || !$value$plusargs("loop_issues=%d", loop_issues)
        || !$value$plusargs("block8_issues=%d", block8_issues)
        || !$value$plusargs("block8_scale_issues=%d", block8_scale_issues)
        || !$value$plusargs("dc_issues=%d", dc_issues) || !$value$plusargs("dc_scale_issues=%d", dc_scale_issues))
      $fatal(1, "missing stream sizes");
    issues[BLOCK8] = block8_issues;
    issues[BLOCK8_SCALE] = block8_scale_issues;
    issues[DC] = dc_issues;
    issues[DC_SCALE] = dc_scale_issues;
    random_state = 32'h2545f491;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 32'(seed) * 32'h9e3779b9;
    $readmemh({vectors, "/quant_loop_stim.hex"}, loop_stim, 0, loop_issues - 1);
    $readmemh({vectors, "/quant_loop_out.hex"}, loop_out, 0, loop_issues - 1);
    $readmemh({vectors, "/quant_block8_stim.hex"}, block8_stim, 0, issues[BLOCK8] - 1);
    $readmemh({vectors, "/quant_block8_out.hex"}, block8_out, 0, issues[BLOCK8] - 1);
    $readmemh({vectors, "/quant_block8_scale_stim.hex"}, block8_scale_stim, 0, issues[BLOCK8_SCALE] - 1);
    $readmemh({vectors, "/quant_block8_scale_out.hex"}, block8_scale_out, 0, issues[BLOCK8_SCALE] - 1);
    $readmemh({vectors, "/quant_dc_stim.hex"}, dc_stim, 0, issues[DC] - 1);
    $readmemh({vectors, "/quant_dc_out.hex"}, dc_out, 0, issues[DC] - 1);
    $readmemh({vectors, "/quant_dc_scale_stim.hex"}, dc_scale_stim, 0, issues[DC_SCALE] - 1);
    $readmemh({vectors, "/quant_dc_scale_out.hex"}, dc_scale_out, 0, issues[DC_SCALE] - 1);

    for (int channel = 0; channel < 4; channel++) begin
      requested[channel] = 0;
      granted[channel] = 0;
      returned[channel] = 0;
      pending[channel] = 1'b0;
      served[channel] = 1'b0;
      last_req[channel] = 1'b0;
      want[channel] = 1'b0;
      wait_total[channel] = 0;
      wait_longest[channel] = 0;
    end

    repeat (4)
      step();
    rst_n = 1'b1;
    drain();

    for (int phase = 0; phase < directed_count; phase++) begin
      directed_case(phase);
      drain();
    end
    random_traffic();
    drain();

    // Every issue served once
    if (loop_levels_seen != loop_issues || loop_scaled_seen != loop_issues)
      fail($sformatf("loop: %0d issues, %0d levels, %0d scaled", loop_issues, loop_levels_seen, loop_scaled_seen));
    for (int channel = 0; channel < 4; channel++)
      if (granted[channel] != issues[channel] || returned[channel] != issues[channel])
        fail($sformatf("%s: %0d issues, %0d granted, %0d results", channel_name(channel), issues[channel],
                       granted[channel], returned[channel]));
    if (saturated == 0)
      fail("no saturated level was checked");

    $display("quant: %0d cycles, %0d loop issues, %0d directed cases, %0d saturated levels", cycle, loop_issues,
             directed_count, saturated);
    for (int channel = 0; channel < 4; channel++)
      $display("FIGURE %s_wait_cycles %0d (%0d issues, longest wait %0d)", channel_name(channel),
               wait_total[channel], granted[channel], wait_longest[channel]);
    if (errors == 0)
      $display("UNIT PASS quant");
    else
      $display("UNIT FAIL quant (%0d errors)", errors);
    $finish;
  end

endmodule
