// Row banks and column store of the above neighbors
//
// The reconstructed bottom row of every macroblock column sits in five row
// banks: word k of column m is in bank k mod 5 at row 2m + k div 5, so one row
// address sent to all banks returns the 16 luma (even row) or the 8 Cb and 8 Cr
// (odd row) of a column. A fetch always takes the banks in its cycle; finished
// columns wait in a two-entry queue and are written in free cycles, even row
// first. The column store keeps two words of modes and counts per column.
module nbr_store (
  input  logic              clk,
  input  logic              rst_n,

  // fetch: above_y / above_c load at the third edge after the fetch_req edge
  input  logic              fetch_req,
  input  logic [1:0]        fetch_slot,
  input  logic [6:0]        fetch_col,
  output logic              fetch_done,
  output logic [31:0][9:0]  above_y,
  output logic [15:0][9:0]  above_c,
  input  logic              new_mb,
  output logic [9:0]        above_left_y,
  output logic [9:0]        above_left_cb,
  output logic [9:0]        above_left_cr,

  // write-back of a finished column
  input  logic              wb_req,
  input  logic [6:0]        wb_col,
  input  logic [319:0]      wb_data,
  output logic              wb_ready,

  // column store
  input  logic              cs_rd_req,
  input  logic              cs_wr_req,
  input  logic [6:0]        cs_col,
  input  logic [63:0]       cs_wr_data,
  output logic [63:0]       cs_rd_data,
  output logic              cs_rd_done
);

  localparam logic [1:0] SLOT_LUMA = 2'd0;
  localparam logic [1:0] SLOT_LUMA_RIGHT = 2'd1;
  localparam logic [1:0] SLOT_CHROMA = 2'd2;

  // bank port registers
  logic              bank_en;
  logic              bank_we;
  logic [7:0]        bank_addr;
  logic [4:0][31:0]  bank_wdata;
  logic [4:0][31:0]  bank_rdata;
  logic [159:0]      row_data;

  // fetch pipeline
  logic [2:0]        fetch_pipe;
  logic [2:0][1:0]   slot_pipe;
  logic [6:0]        fetch_target;

  // write-back queue
  logic [1:0]        queue_valid;
  logic [1:0][6:0]   queue_col;
  logic [1:0][319:0] queue_data;
  logic              queue_head;
  logic              queue_tail;
  logic              queue_phase;
  logic              write_issue;
  logic              write_active;
  logic              write_entry;
  logic              write_half;
  logic              write_last;
  logic [319:0]      write_data;

  // column store port
  logic              cs_en;
  logic              cs_we;
  logic [7:0]        cs_addr;
  logic [63:0]       cs_wdata_pair;
  logic              cs_second;
  logic              cs_second_we;
  logic [31:0]       cs_rdata;
  logic [31:0]       cs_low;
  logic [1:0]        cs_read_pipe;

  assign fetch_target = (fetch_slot == SLOT_LUMA_RIGHT) ? fetch_col + 7'd1 : fetch_col;

  // Writes take only the cycles without a fetch, so fetches never wait.
  assign write_issue = queue_valid[queue_head] & ~fetch_req;
  assign wb_ready = ~(queue_valid[0] & queue_valid[1]);

  // bank address and control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_en <= fetch_req | write_issue;
      bank_we <= ~fetch_req & write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_req) begin
      bank_addr <= {fetch_target, fetch_slot == SLOT_CHROMA};
    end else if (write_issue) begin
      bank_addr <= {queue_col[queue_head], queue_phase};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_entry <= 1'b0;
      write_half <= 1'b0;
    end else begin
      write_active <= write_issue;
      if (write_issue) begin
        write_entry <= queue_head;
        write_half <= queue_phase;
      end
    end
  end

  // The queue entry drives the write data straight, so it is freed only after
  // its odd-row write has been taken by the banks.
  assign write_data = queue_data[write_entry];
  assign bank_wdata = write_half ? write_data[319:160] : write_data[159:0];
  assign write_last = write_active & write_half;

  // write-back queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_phase <= 1'b0;
    end else begin
      if (wb_req && wb_ready) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
      if (write_issue) begin
        queue_phase <= ~queue_phase;
      end
      if (write_issue && queue_phase) begin
        queue_head <= ~queue_head;
      end
      if (write_last) begin
        queue_valid[write_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_req && wb_ready) begin
      queue_col[queue_tail] <= wb_col;
      queue_data[queue_tail] <= wb_data;
    end
  end

  // row banks
  sram_256x32 #(.USE_PORT1(1'b0)) u_rb0 (
    .clk      (clk),
    .p0_en    (bank_en),
    .p0_we    (bank_we),
    .p0_wmask (4'hf),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata[0]),
    .p0_rdata (bank_rdata[0]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  sram_256x32 #(.USE_PORT1(1'b0)) u_rb1 (
    .clk      (clk),
    .p0_en    (bank_en),
    .p0_we    (bank_we),
    .p0_wmask (4'hf),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata[1]),
    .p0_rdata (bank_rdata[1]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  sram_256x32 #(.USE_PORT1(1'b0)) u_rb2 (
    .clk      (clk),
    .p0_en    (bank_en),
    .p0_we    (bank_we),
    .p0_wmask (4'hf),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata[2]),
    .p0_rdata (bank_rdata[2]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  sram_256x32 #(.USE_PORT1(1'b0)) u_rb3 (
    .clk      (clk),
    .p0_en    (bank_en),
    .p0_we    (bank_we),
    .p0_wmask (4'hf),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata[3]),
    .p0_rdata (bank_rdata[3]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  sram_256x32 #(.USE_PORT1(1'b0)) u_rb4 (
    .clk      (clk),
    .p0_en    (bank_en),
    .p0_we    (bank_we),
    .p0_wmask (4'hf),
    .p0_addr  (bank_addr),
    .p0_wdata (bank_wdata[4]),
    .p0_rdata (bank_rdata[4]),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  // fetch pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      fetch_done <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_req};
      fetch_done <= fetch_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    slot_pipe <= {slot_pipe[1:0], fetch_slot};
  end

  assign row_data = bank_rdata;

  // neighbor registers
  always_ff @(posedge clk) begin
    if (fetch_pipe[2]) begin
      case (slot_pipe[2])
        SLOT_LUMA: above_y[15:0] <= row_data;
        SLOT_LUMA_RIGHT: above_y[31:16] <= row_data;
        default: above_c <= row_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (new_mb) begin
      above_left_y <= above_y[15];
      above_left_cb <= above_c[7];
      above_left_cr <= above_c[15];
    end
  end

  // column store, two words a column on consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_en <= 1'b0;
      cs_we <= 1'b0;
      cs_second <= 1'b0;
      cs_second_we <= 1'b0;
      cs_read_pipe <= '0;
      cs_rd_done <= 1'b0;
    end else begin
      cs_en <= cs_rd_req | cs_wr_req | cs_second;
      cs_we <= cs_second ? cs_second_we : cs_wr_req;
      cs_second <= cs_rd_req | cs_wr_req;
      cs_second_we <= cs_wr_req;
      cs_read_pipe <= {cs_read_pipe[0], cs_second & ~cs_second_we};
      cs_rd_done <= cs_read_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (cs_rd_req || cs_wr_req) begin
      cs_addr <= {cs_col, 1'b0};
    end else if (cs_second) begin
      cs_addr <= {cs_addr[7:1], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (cs_wr_req) begin
      cs_wdata_pair <= cs_wr_data;
    end
  end

  sram_256x32 #(.USE_PORT1(1'b0)) u_cs (
    .clk      (clk),
    .p0_en    (cs_en),
    .p0_we    (cs_we),
    .p0_wmask (4'hf),
    .p0_addr  (cs_addr),
    .p0_wdata (cs_addr[0] ? cs_wdata_pair[63:32] : cs_wdata_pair[31:0]),
    .p0_rdata (cs_rdata),
    .p1_en    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata ()
  );

  // Word 2m is captured when word 2m+1 replaces it in the wrapper.
  always_ff @(posedge clk) begin
    if (cs_read_pipe[1]) begin
      cs_low <= cs_rdata;
    end
  end

  assign cs_rd_data = {cs_rdata, cs_low};

  // checks
  logic fetch_hits_queue;
  logic write_hits_fetch;

  assign fetch_hits_queue = (queue_valid[0] && queue_col[0] == fetch_target)
                         || (queue_valid[1] && queue_col[1] == fetch_target);
  assign write_hits_fetch = fetch_pipe[0] && (bank_addr[7:1] == queue_col[queue_head]);

  // The address register holds the read in the cycle after fetch_req, and the
  // neighbor register takes it two edges later; a queued column must reach
  // the banks before it is fetched again.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fetch_pipe[0] || (bank_en && !bank_we));
      assert (!(fetch_req && fetch_hits_queue));
      assert (!(write_issue && write_hits_fetch));
      assert (!(cs_rd_req && cs_wr_req));
      assert (!((cs_rd_req || cs_wr_req) && cs_second));
    end
  end

endmodule
