// intra_pred against the generated vectors, one line a cycle
`timescale 1ns/1ps

module intra_pred_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [1:0]        kind = '0;
  logic              comp = 1'b0;
  logic [3:0]        mode = '0;
  logic [3:0]        sub_idx = '0;
  logic [4:0]        next_grant = '0;
  logic [4:0][1:0]   next_kind = '0;
  logic [4:0]        next_comp = '0;
  logic [4:0][1:0]   next_mode = '0;
  logic [4:0][3:0]   next_sub_idx = '0;
  logic [15:0][9:0]  ref_left = '0;
  logic [31:0][9:0]  ref_top = '0;
  logic [9:0]        ref_topleft = '0;
  logic              avail_left = 1'b0;
  logic              avail_top = 1'b0;
  logic              avail_topright = 1'b0;
  logic              avail_topleft = 1'b0;
  logic [3:0]        pred_sel;
  logic              nxn_8x8;
  logic [1:0]        quarter;
  logic [3:0][9:0]   block_left;
  logic [7:0][9:0]   block_top;
  logic [9:0]        block_topleft;
  logic              block_avail_left;
  logic              block_avail_top;
  logic              block_avail_topright;
  logic [15:0][9:0]  setup_left;
  logic [15:0][9:0]  setup_top;
  logic [9:0]        setup_topleft;
  logic              setup_avail_left;
  logic              setup_avail_top;
  logic              setup_avail_topright;
  logic              setup_avail_topleft;
  logic              setup = 1'b0;
  logic              setup_done;
  logic              pred_valid_in = 1'b0;
  logic [7:0]        pred_tag_in = '0;
  logic [15:0][9:0]  pred;
  logic              pred_valid;
  logic [7:0]        pred_tag;

  // Selects that enc_seq decodes with the request
  always_comb begin
    if (kind[1] && mode[1:0] == 2'd3) begin
      pred_sel = 4'b1000;
    end else if (kind == 2'd2) begin
      pred_sel = 4'b0010;
    end else if (kind == 2'd3) begin
      pred_sel = 4'b0100;
    end else begin
      pred_sel = 4'b0001;
    end
  end

  assign nxn_8x8 = (kind == 2'd1);
  assign quarter = (kind == 2'd1) ? sub_idx[1:0] : 2'd0;

  // Both ref ports carry the refs of the vector line
  assign block_left = ref_left[3:0];
  assign block_top = ref_top[7:0];
  assign block_topleft = ref_topleft;
  assign block_avail_left = avail_left;
  assign block_avail_top = avail_top;
  assign block_avail_topright = avail_topright;
  assign setup_left = ref_left;
  assign setup_top = ref_top[15:0];
  assign setup_topleft = ref_topleft;
  assign setup_avail_left = avail_left;
  assign setup_avail_top = avail_top;
  assign setup_avail_topright = avail_topright;
  assign setup_avail_topleft = avail_topleft;

  intra_pred dut (.*);

  always #6.6665 clk = ~clk;

  int fd;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  logic [3:0] setup_history = '0;
  logic [15:0][9:0] expected_next;
  logic check_next = 1'b0;
  logic [7:0] tag_next;
  string vector_file;

  // one vector line
  typedef struct packed {
    int               op;
    logic [1:0]       kind;
    logic             comp;
    logic [3:0]       mode;
    logic [3:0]       sub_idx;
    logic [3:0]       avail;
    logic [9:0]       topleft;
    logic [15:0][9:0] left;
    logic [31:0][9:0] top;
    logic [15:0][9:0] expected;
  } vector_t;

  function automatic int read_field(input int handle);
    int value;
    int count;
    count = $fscanf(handle, "%h", value);
    if (count != 1) begin
      return -1;
    end
    return value;
  endfunction

  function automatic vector_t read_vector(input int handle);
    vector_t vector;
    logic [15:0][9:0] left;
    logic [31:0][9:0] top;
    logic [15:0][9:0] expected;
    vector.op = read_field(handle);
    if (vector.op < 0) begin
      return vector;
    end
    vector.kind = 2'(read_field(handle));
    vector.comp = 1'(read_field(handle));
    vector.mode = 4'(read_field(handle));
    vector.sub_idx = 4'(read_field(handle));
    vector.avail = 4'(read_field(handle));
    vector.topleft = 10'(read_field(handle));
    for (int i = 0; i < 16; i++) begin
      left[i] = 10'(read_field(handle));
    end
    for (int i = 0; i < 32; i++) begin
      top[i] = 10'(read_field(handle));
    end
    for (int i = 0; i < 16; i++) begin
      expected[i] = 10'(read_field(handle));
    end
    vector.left = left;
    vector.top = top;
    vector.expected = expected;
    return vector;
  endfunction

  // The next line is one of five candidates, with its grant, and the others
  // carry random fields. An idle line gets no grant.
  task automatic drive_next(input vector_t ahead);
    int slot;
    slot = $urandom_range(4);
    for (int r = 0; r < 5; r++) begin
      next_kind[r] = 2'($urandom);
      next_comp[r] = 1'($urandom);
      next_mode[r] = 2'($urandom);
      next_sub_idx[r] = 4'($urandom);
    end
    next_kind[slot] = ahead.kind;
    next_comp[slot] = ahead.comp;
    next_mode[slot] = ahead.mode[1:0];
    next_sub_idx[slot] = ahead.sub_idx;
    next_grant = (ahead.op == 0 || ahead.op == 1) ? 5'(1 << slot) : 5'd0;
  endtask

  initial begin
    vector_t now;
    vector_t ahead;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/pred/pred_vectors.hex";
    end
    fd = $fopen(vector_file, "r");
    if (fd == 0) begin
      $fatal(1, "FAIL cannot open %s", vector_file);
    end

    // The line after the current one is the next request, as the granted
    // candidate is in enc_seq.
    ahead = read_vector(fd);
    drive_next(ahead);

    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    forever begin
      @(posedge clk);
      #1;
      cycle++;

      // outputs of the line driven before this edge
      if (check_next) begin
        checked++;
        if (!pred_valid || pred !== expected_next || pred_tag !== tag_next) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL cycle %0d kind %0d mode %0d sub %0d", cycle, kind, mode, sub_idx);
            for (int s = 0; s < 16; s++) begin
              $display("  sample %0d: %0d expected %0d", s, pred[s], expected_next[s]);
            end
          end
        end
      end else if (pred_valid) begin
        errors++;
        $display("FAIL cycle %0d pred_valid without a request", cycle);
      end
      setup_history = {setup_history[2:0], setup && kind != 2'd0};
      if (setup_done !== setup_history[3]) begin
        errors++;
        $display("FAIL cycle %0d setup_done %b", cycle, setup_done);
      end

      // next line
      now = ahead;
      if (now.op < 0) begin
        break;
      end
      ahead = read_vector(fd);
      kind = now.kind;
      comp = now.comp;
      mode = now.mode;
      sub_idx = now.sub_idx;
      {avail_left, avail_top, avail_topright, avail_topleft} = now.avail;
      ref_topleft = now.topleft;
      ref_left = now.left;
      ref_top = now.top;
      setup = (now.op == 0);
      pred_valid_in = (now.op == 1);
      pred_tag_in = 8'(cycle);
      check_next = (now.op == 1);
      expected_next = now.expected;
      tag_next = 8'(cycle);
      if (ahead.op >= 0) begin
        drive_next(ahead);
      end else begin
        next_grant = '0;
      end
    end

    $display("intra_pred: %0d requests checked", checked);
    if (errors == 0 && checked > 0) begin
      $display("PASS intra_pred");
    end else begin
      $fatal(1, "FAIL intra_pred with %0d errors", errors);
    end
    $finish;
  end

endmodule
