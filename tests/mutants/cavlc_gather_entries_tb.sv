// List gather entries and counts against a model of the level reads, with garbage on idle read data
`timescale 1ns/1ps

module cavlc_gather_entries_tb;
  import venc_pkg::*;
  import cavlc_pkg::*;

  localparam int MACROBLOCKS = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  mb_kind_t    kind = MB_I4;
  logic [3:0]  cbp_luma = '0;
  logic [1:0]  cbp_chroma = '0;
  logic        all_issued;
  logic        rd_request;
  logic [7:0]  rd_address;
  logic [31:0] rd_data = '0;
  logic [1:0]  free = '0;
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

  cavlc_gather dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .kind(kind),
    .cbp_luma(cbp_luma),
    .cbp_chroma(cbp_chroma),
    .field(1'b0),
    .all_issued(all_issued),
    .rd_request(rd_request),
    .rd_address(rd_address),
    .rd_data(rd_data),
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

  always #6.6665 clk = ~clk;

  // Model of the entries: a level read in cycle t lands in its buffer at the edge that ends t + 4.
  logic [16:0] model_entry [2][16];
  logic        model_known [2][16];
  int          model_count [2];
  logic [3:0]  read_valid;
  logic [15:0] read_level [4];
  logic        read_buffer [4];
  logic        read_first [4];
  logic        fill_buffer;
  logic        last_request;
  int          list_reads;
  int          list_nonzero_target;
  int          list_count;
  int          errors = 0;
  int          checks = 0;
  int          two_level_lists = 0;
  logic [1:0]  free_wait_active;
  int          free_wait [2];

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %s", message);
    end
  endtask

  // A quarter of the lists have exactly two nonzero levels, at their first two reads.
  function automatic logic [15:0] list_level(input int position);
    int magnitude;
    if (list_nonzero_target == 2) begin
      magnitude = position < 2 ? $urandom_range(1, 3) : 0;
    end else begin
      magnitude = $urandom_range(0, 3) == 0 ? $urandom_range(1, 40) : 0;
    end
    return $urandom_range(0, 1) == 1 ? 16'(-magnitude) : 16'(magnitude);
  endfunction

  function automatic logic [16:0] packed_entry(input logic [15:0] level);
    return {level[15], level[15] ? 16'd0 - level : level};
  endfunction

  // level buffer and coder stand-in, one cycle after each edge
  always @(posedge clk) begin
    #1;
    if (rst_n) begin

      // entries and counts against the model
      for (int b = 0; b < 2; b++) begin
        for (int e = 0; e < 16; e++) begin
          if (model_known[b][e]) begin
            checks++;
            if (entry[b][e] !== model_entry[b][e]) begin
              fail($sformatf("entry %0d of buffer %0d is %h, expected %h", e, b, entry[b][e], model_entry[b][e]));
            end
          end
        end
        if (full[b] && total_coeff[b] !== 5'(model_count[b])) begin
          fail($sformatf("total_coeff of buffer %0d is %0d, expected %0d", b, total_coeff[b], model_count[b]));
        end
      end

      // the level captured in the cycle that just ended
      if (read_valid[3]) begin
        if (read_first[3]) begin
          model_count[read_buffer[3]] = 0;
        end
        if (read_level[3] != 16'd0) begin
          model_entry[read_buffer[3]][model_count[read_buffer[3]]] = packed_entry(read_level[3]);
          model_known[read_buffer[3]][model_count[read_buffer[3]]] = 1'b1;
          model_count[read_buffer[3]]++;
        end
      end
      for (int s = 3; s > 0; s--) begin
        read_valid[s] = read_valid[s - 1];
        read_level[s] = read_level[s - 1];
        read_buffer[s] = read_buffer[s - 1];
        read_first[s] = read_first[s - 1];
      end

      // a new read: one cycle in the read register, two in the level buffer
      read_valid[0] = rd_request;
      read_first[0] = rd_request && !last_request;
      if (read_first[0]) begin
        list_reads = 0;
        list_nonzero_target = $urandom_range(0, 3) == 0 ? 2 : 0;
        two_level_lists += list_nonzero_target == 2;
      end
      read_buffer[0] = fill_buffer;
      read_level[0] = rd_request ? list_level(list_reads) : 16'd0;
      if (rd_request) begin
        list_reads++;
      end
      if (!rd_request && last_request) begin
        fill_buffer = !fill_buffer;
        list_count++;
      end
      last_request = rd_request;

      // Read data of no read is garbage, and never zero.
      rd_data = read_valid[3] ? {read_level[3], read_level[3]} : ($urandom() | 32'h0001_0001);

      // buffers freed a few cycles after they are complete
      free = '0;
      for (int b = 0; b < 2; b++) begin
        if (free_wait_active[b]) begin
          if (free_wait[b] == 0) begin
            free[b] = 1'b1;
            free_wait_active[b] = 1'b0;
          end else begin
            free_wait[b]--;
          end
        end else if (full[b] && string_done[b] && !free_wait_active[b]) begin
          free_wait_active[b] = 1'b1;
          free_wait[b] = $urandom_range(0, 6);
        end
      end
    end
  end

  initial begin
    for (int b = 0; b < 2; b++) begin
      model_count[b] = 0;
      for (int e = 0; e < 16; e++) begin
        model_known[b][e] = 1'b0;
      end
    end
    read_valid = '0;
    fill_buffer = 1'b0;
    last_request = 1'b0;
    list_count = 0;
    free_wait_active = '0;

    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;

    // Macroblocks start when the one before is gathered and coded, as stage C starts them.
    for (int n = 0; n < MACROBLOCKS; n++) begin
      repeat ($urandom_range(1, 8)) @(posedge clk);
      #2;
      kind = mb_kind_t'($urandom_range(0, 2));
      cbp_luma = 4'($urandom());
      cbp_chroma = 2'($urandom_range(0, 2));
      start = 1'b1;
      @(posedge clk);
      #2;
      start = 1'b0;
      repeat (2) @(posedge clk);
      #2;
      while (!(all_issued && busy == 2'b00)) begin
        @(posedge clk);
        #2;
      end
    end
    repeat (8) @(posedge clk);

    if (errors == 0 && checks > 0 && two_level_lists > 0) begin
      $display("PASS cavlc_gather entries, %0d lists, %0d with two levels, %0d checks", list_count,
               two_level_lists, checks);
    end else begin
      $display("FAIL cavlc_gather entries with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
