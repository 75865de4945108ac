// Neighbor store write-back queue across resets, idle and in mid-traffic
`timescale 1ns/1ps

module nbr_store_reset_tb;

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
  int errors = 0;
  int checks = 0;

  function automatic logic [319:0] random_column();
    logic [319:0] value;
    for (int i = 0; i < 10; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      step();
    end
    rst_n = 1'b1;
  endtask

  task automatic write_back(input int col);
    int waited;
    waited = 0;
    while (!wb_ready && waited < 20) begin
      step();
      waited++;
    end
    if (!wb_ready) begin
      $display("FAIL write-back of column %0d never accepted", col);
      errors++;
    end
    wb_req = 1'b1;
    wb_col = 7'(col);
    wb_data = random_column();
    column_model[col] = wb_data;
    step();
    wb_req = 1'b0;
  endtask

  // Two free cycles write one queued column, so six leave the queue with room.
  task automatic settle();
    repeat (6) begin
      step();
    end
    if (!wb_ready) begin
      $display("FAIL write-back queue still full six free cycles after the last push");
      errors++;
    end
  endtask

  // luma and chroma rows of one column, three edges after the fetch
  task automatic check_column(input int col);
    fetch_req = 1'b1;
    fetch_col = 7'(col);
    fetch_slot = 2'd0;
    step();
    fetch_slot = 2'd2;
    step();
    fetch_req = 1'b0;
    repeat (3) begin
      step();
    end
    checks++;
    if (above_y[15:0] !== column_model[col][159:0] || above_c !== column_model[col][319:160]) begin
      $display("FAIL column %0d after the reset: luma %h chroma %h, expected %h %h", col, above_y[15:0],
               above_c, column_model[col][159:0], column_model[col][319:160]);
      errors++;
    end
  endtask

  initial begin
    int count;

    reset(3);
    step();

    // An odd count of columns leaves the queue's read side at entry 1.
    for (int round = 0; round < 4; round++) begin
      count = 2 * round + 1;
      for (int i = 0; i < count; i++) begin
        write_back(10 + i);
      end
      settle();

      // idle reset, then a write-back in the first cycle after it
      reset(2);
      write_back(40 + round);
      settle();
      check_column(40 + round);

      // reset with a column in the queue, one row of it written
      write_back(50 + round);
      step();
      reset(2);
      if (!wb_ready) begin
        $display("FAIL queue not empty after a reset in mid-traffic");
        errors++;
      end
      write_back(60 + round);
      write_back(61 + round);
      settle();
      check_column(60 + round);
      check_column(61 + round);
    end

    if (errors == 0 && checks > 0) begin
      $display("PASS nbr_store resets, %0d columns checked", checks);
    end else begin
      $display("FAIL nbr_store resets with %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
