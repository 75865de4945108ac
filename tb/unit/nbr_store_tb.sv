// Fetch latency, write-back against fetch, and column store of nbr_store
`timescale 1ns/1ps

module nbr_store_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              fetch_req = 1'b0;
  logic [1:0]        fetch_slot = '0;
  logic [6:0]        fetch_col = '0;
  logic              fetch_done;
  logic [31:0][9:0]  above_y;
  logic [15:0][9:0]  above_c;
  logic              new_mb = 1'b0;
  logic [9:0]        above_left_y;
  logic [9:0]        above_left_cb;
  logic [9:0]        above_left_cr;
  logic              wb_req = 1'b0;
  logic [6:0]        wb_col = '0;
  logic [319:0]      wb_data = '0;
  logic              wb_ready;
  logic              cs_rd_req = 1'b0;
  logic              cs_wr_req = 1'b0;
  logic [6:0]        cs_col = '0;
  logic [63:0]       cs_wr_data = '0;
  logic [63:0]       cs_rd_data;
  logic              cs_rd_done;

  nbr_store dut (.*);

  always #6.6665 clk = ~clk;

  logic [319:0] column_model [0:127];
  logic [63:0]  cs_model [0:127];
  int errors = 0;
  int worst_latency = 0;
  int latency_limit = 3;

  function automatic logic [319:0] random_column();
    logic [319:0] value;
    for (int i = 0; i < 10; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [159:0] expected_part(input int slot, input int col);
    case (slot)
      0: return column_model[col][159:0];
      1: return column_model[col+1][159:0];
      default: return column_model[col][319:160];
    endcase
  endfunction

  function automatic logic [159:0] register_part(input int slot);
    case (slot)
      0: return above_y[15:0];
      1: return above_y[31:16];
      default: return above_c;
    endcase
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // push a column into the write-back queue, waiting for room
  task automatic write_back(input int col, input logic [319:0] data);
    while (!wb_ready) begin
      step();
    end
    wb_req = 1'b1;
    wb_col = 7'(col);
    wb_data = data;
    column_model[col] = data;
    step();
    wb_req = 1'b0;
  endtask

  task automatic drain();
    repeat (8) begin
      step();
    end
  endtask

  // one fetch, measured from the edge that takes fetch_req to the edge that
  // loads the neighbor register with the expected row
  task automatic fetch_measured(input int slot, input int col);
    int latency;
    logic [159:0] expected;
    expected = expected_part(slot, col);
    if (register_part(slot) === expected) begin
      $display("NOTE register already holds slot %0d column %0d", slot, col);
    end
    fetch_req = 1'b1;
    fetch_slot = 2'(slot);
    fetch_col = 7'(col);
    step();
    fetch_req = 1'b0;
    latency = 0;
    while (register_part(slot) !== expected && latency < 10) begin
      step();
      latency++;
    end
    if (latency >= 10) begin
      $display("FAIL fetch slot %0d column %0d never arrived", slot, col);
      errors++;
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
  endtask

  // the per-macroblock pattern: three fetches in consecutive cycles, the
  // previous column's write-back pushed with the first of them
  task automatic macroblock(input int col, input logic [319:0] previous);
    logic [9:0] left_y;
    logic [9:0] left_cb;
    logic [9:0] left_cr;
    left_y = above_y[15];
    left_cb = above_c[7];
    left_cr = above_c[15];
    new_mb = 1'b1;
    step();
    new_mb = 1'b0;
    if (above_left_y !== left_y || above_left_cb !== left_cb || above_left_cr !== left_cr) begin
      $display("FAIL above-left copy at column %0d", col);
      errors++;
    end
    fetch_req = 1'b1;
    fetch_slot = 2'd0;
    fetch_col = 7'(col);
    wb_req = 1'b1;
    wb_col = 7'(col - 1);
    wb_data = previous;
    step();
    column_model[col-1] = previous;
    wb_req = 1'b0;
    fetch_slot = 2'd1;
    step();
    fetch_slot = 2'd2;
    step();
    fetch_req = 1'b0;
    repeat (3) begin
      step();
    end
    if (above_y[15:0] !== expected_part(0, col) || above_y[31:16] !== expected_part(1, col)
        || above_c !== expected_part(2, col)) begin
      $display("FAIL neighbor registers of column %0d", col);
      errors++;
    end
  endtask

  task automatic cs_write(input int col, input logic [63:0] data);
    cs_wr_req = 1'b1;
    cs_col = 7'(col);
    cs_wr_data = data;
    cs_model[col] = data;
    step();
    cs_wr_req = 1'b0;
    step();
  endtask

  task automatic cs_read(input int col);
    int wait_cycles;
    cs_rd_req = 1'b1;
    cs_col = 7'(col);
    step();
    cs_rd_req = 1'b0;
    wait_cycles = 0;
    while (!cs_rd_done && wait_cycles < 10) begin
      step();
      wait_cycles++;
    end
    if (cs_rd_data !== cs_model[col]) begin
      $display("FAIL column store column %0d: %h, expected %h", col, cs_rd_data, cs_model[col]);
      errors++;
    end
  endtask

  initial begin
    logic [319:0] data;
    int bad;

    if ($value$plusargs("limit=%d", latency_limit)) begin
      $display("NOTE fetch latency limit %0d", latency_limit);
    end
    bad = 0;
    void'($value$plusargs("bad=%d", bad));

    repeat (3) begin
      step();
    end
    rst_n = 1'b1;
    step();

    // fill columns 0 to 12 through the queue
    for (int col = 0; col <= 12; col++) begin
      write_back(col, random_column());
    end
    drain();

    // single fetches, every slot
    for (int col = 0; col < 12; col++) begin
      for (int slot = 0; slot < 3; slot++) begin
        fetch_measured(slot, col);
      end
    end

    // macroblocks in a row, write-back of the left column beside the fetches
    for (int col = 1; col < 11; col++) begin
      macroblock(col, random_column());
    end
    drain();

    // A fetch in every cycle holds two queued columns back.
    write_back(3, random_column());
    write_back(4, random_column());
    fetch_req = 1'b1;
    for (int i = 0; i < 20; i++) begin
      fetch_slot = 2'(i % 3);
      fetch_col = 7'(6 + (i % 4));
      step();
      if (wb_ready) begin
        $display("FAIL write-back went in under a fetch burst");
        errors++;
      end
    end
    fetch_req = 1'b0;
    drain();
    if (!wb_ready) begin
      $display("FAIL write-back queue did not drain");
      errors++;
    end

    // One free cycle between fetches lets exactly one row go in.
    write_back(5, random_column());
    for (int i = 0; i < 6; i++) begin
      fetch_req = (i % 2) == 0;
      fetch_slot = 2'd0;
      fetch_col = 7'(8);
      step();
    end
    fetch_req = 1'b0;
    drain();

    for (int col = 0; col < 12; col++) begin
      for (int slot = 0; slot < 3; slot++) begin
        fetch_measured(slot, col);
      end
    end

    if (bad != 0) begin
      // a fetch of a column whose write-back is still queued
      $display("NOTE fetching a column with a queued write-back");
      write_back(2, random_column());
      fetch_measured(0, 2);
    end

    // column store
    for (int col = 0; col < 120; col += 7) begin
      cs_write(col, {$urandom(), $urandom()});
    end
    for (int col = 119; col >= 0; col -= 7) begin
      if (col % 7 == 0) begin
        cs_read(col);
      end
    end
    for (int col = 0; col < 120; col += 7) begin
      cs_read(col);
    end

    $display("FIGURE fetch_latency %0d", worst_latency);
    if (worst_latency > latency_limit) begin
      $display("FAIL fetch latency %0d over %0d", worst_latency, latency_limit);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS nbr_store");
    end else begin
      $fatal(1, "FAIL nbr_store with %0d errors", errors);
    end
    $finish;
  end

endmodule
