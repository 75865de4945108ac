// Unit bench for the bitstream FIFO and output register, with both clocks and both resets
`timescale 1ns / 1ps

module tb_bs_out;

  logic core_clk = 1'b0;
  logic transport_clk = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic transport_rst_n_pin = 1'b0;
  real  transport_half = 10.0;

  always #6.667 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever begin
      #(transport_half) transport_clk = ~transport_clk;
    end
  end

  logic        core_rst_n;
  logic        transport_rst_n;
  logic        fifo_wr_en;
  logic [31:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic        fifo_full;
  logic        bs_flush;
  logic        bs_valid;
  logic        bs_ready;
  logic [31:0] bs_data;
  logic        bs_last;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_transport_reset_sync (
    .clk       (transport_clk),
    .rst_n_in  (transport_rst_n_pin),
    .test_mode (1'b0),
    .rst_n_out (transport_rst_n)
  );

  bs_out u_bs_out (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .transport_clk   (transport_clk),
    .transport_rst_n (transport_rst_n),
    .scan_en         (1'b0),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_wr_last    (fifo_wr_last),
    .fifo_full       (fifo_full),
    .bs_flush        (bs_flush),
    .bs_valid        (bs_valid),
    .bs_ready        (bs_ready),
    .bs_data         (bs_data),
    .bs_last         (bs_last)
  );

  int errors = 0;

  // Writer, standing in for stage C: pictures of numbered words. After
  // bs_flush it drops the rest of its picture and starts the next one.
  int          write_percent = 60;
  bit          writer_hold = 1'b0;
  int          picture_id = 1;
  int          word_index = 0;
  int          picture_length = 5;
  int          full_seen = 0;
  logic [32:0] written_q [$];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_wr_en <= 1'b0;
      if (word_index != 0) begin
        picture_id++;
      end
      word_index = 0;
    end else begin
      if (fifo_wr_en && !fifo_full) begin
        written_q.push_back({fifo_wr_last, fifo_wr_data});
        if (fifo_wr_last) begin
          picture_id++;
          word_index = 0;
          picture_length = $urandom_range(1, 30);
        end else begin
          word_index++;
        end
      end
      if (fifo_wr_en && fifo_full) begin
        full_seen++;
      end
      if (bs_flush && word_index != 0) begin
        picture_id++;
        word_index = 0;
        picture_length = $urandom_range(1, 30);
      end
      if (!(fifo_wr_en && fifo_full)) begin
        fifo_wr_en <= !(writer_hold && word_index == 0) && !bs_flush && ($urandom_range(99) < write_percent);
      end
      fifo_wr_data <= {16'(picture_id), 16'(word_index)};
      fifo_wr_last <= (word_index == picture_length - 1);
    end
  end

  // Reader: checks order, the never-withdrawn rule and picture closing
  int          ready_percent = 70;
  bit          core_reset_seen = 1'b0;
  bit          transport_reset_seen = 1'b0;
  bit          open_on_port = 1'b0;
  logic [31:0] open_word;
  logic        held_valid = 1'b0;
  logic [32:0] held_word;
  int          received = 0;
  int          closing_words = 0;
  int          empty_seen = 0;
  int          pre_reset_left = 0;
  int          stale_delivered = 0;

  task automatic take_word(logic [32:0] word);
    int position;
    received++;
    if (word == {1'b1, 32'd0}) begin
      closing_words++;
      if (!open_on_port || !core_reset_seen) begin
        $display("ERROR closing word without an open picture or a core reset at %0t", $time);
        errors++;
      end
      open_on_port = 1'b0;
      return;
    end
    position = -1;
    for (int i = 0; i < written_q.size(); i++) begin
      if (written_q[i] == word) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      $display("ERROR word %h was never written, at %0t", word, $time);
      errors++;
      return;
    end
    if (position > 0 && !core_reset_seen && !transport_reset_seen) begin
      $display("ERROR %0d words lost ahead of %h at %0t", position, word, $time);
      errors++;
    end
    // After a core reset only the words read before the transport side saw
    // it, and the one it was presenting, may still come out of the FIFO.
    if (position < pre_reset_left) begin
      if (core_reset_seen) begin
        stale_delivered++;
        if (stale_delivered > 4) begin
          $display("ERROR word %h from before the core reset delivered late, at %0t", word, $time);
          errors++;
        end
      end
      pre_reset_left -= position + 1;
    end else begin
      pre_reset_left = 0;
    end
    for (int i = 0; i <= position; i++) begin
      void'(written_q.pop_front());
    end
    if (open_on_port) begin
      if (word[31:16] != open_word[31:16] || word[15:0] != open_word[15:0] + 16'd1) begin
        $display("ERROR word %h follows %h with the picture still open, at %0t", word, open_word, $time);
        errors++;
      end
    end else if (word[15:0] != 16'd0) begin
      if (!transport_reset_seen && !core_reset_seen) begin
        $display("ERROR picture starts at word %0d, at %0t", word[15:0], $time);
        errors++;
      end
    end
    open_on_port = !word[32];
    open_word = word[31:0];
  endtask

  always @(posedge transport_clk or negedge transport_rst_n_pin) begin
    if (!transport_rst_n_pin) begin
      held_valid <= 1'b0;
      bs_ready <= 1'b0;
    end else begin
      if (!transport_rst_n && bs_valid) begin
        $display("ERROR bs_valid in transport reset at %0t", $time);
        errors++;
      end
      if (held_valid && (!bs_valid || {bs_last, bs_data} != held_word)) begin
        $display("ERROR presented word %h withdrawn at %0t", held_word, $time);
        errors++;
      end
      if (bs_valid && bs_ready) begin
        take_word({bs_last, bs_data});
      end
      if (!bs_valid && transport_rst_n) begin
        empty_seen++;
      end
      held_valid <= bs_valid && !bs_ready;
      held_word <= {bs_last, bs_data};
      bs_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // No FIFO word is loaded while the transport side sees the core reset
  always @(posedge transport_clk) begin
    logic in_reset_before;
    logic free_before;
    in_reset_before = u_bs_out.core_in_reset;
    free_before = !bs_valid || bs_ready;
    #1;
    if (transport_rst_n && in_reset_before && free_before && bs_valid && {bs_last, bs_data} != {1'b1, 32'd0}) begin
      $display("ERROR FIFO word %h loaded during the core reset copy, at %0t", bs_data, $time);
      errors++;
    end
  end

  always @(negedge transport_rst_n_pin) begin
    #0.1;
    if (bs_valid) begin
      $display("ERROR bs_valid still high after transport reset assertion");
      errors++;
    end
    transport_reset_seen = 1'b1;
    open_on_port = 1'b0;
  end

  always @(negedge core_rst_n_pin) begin
    core_reset_seen = 1'b1;
    pre_reset_left = written_q.size();
    stale_delivered = 0;
  end

  // Minimum reset length: 8 transport_clk cycles
  task automatic pulse_resets(bit core, bit transport, int transport_cycles);
    if (core) begin
      core_rst_n_pin = 1'b0;
    end
    if (transport) begin
      transport_rst_n_pin = 1'b0;
    end
    repeat (transport_cycles) @(posedge transport_clk);
    #($urandom_range(1, 19));
    core_rst_n_pin = 1'b1;
    transport_rst_n_pin = 1'b1;
  endtask

  task automatic drain;
    writer_hold = 1'b1;
    ready_percent = 100;
    repeat (60) @(posedge transport_clk);
    if (written_q.size() != 0 || bs_valid) begin
      $display("ERROR %0d words left after drain", written_q.size());
      errors++;
    end
    if (open_on_port) begin
      $display("ERROR picture left open after drain");
      errors++;
    end
    core_reset_seen = 1'b0;
    transport_reset_seen = 1'b0;
  endtask

  // Let the writer finish its picture so that the port is closed
  task automatic finish_picture;
    writer_hold = 1'b1;
    while (word_index != 0 || fifo_wr_en) begin
      @(posedge core_clk);
    end
  endtask

  int in_flight;

  initial begin
    fifo_wr_data = 32'd0;
    fifo_wr_last = 1'b0;
    repeat (4) @(posedge transport_clk);
    #1;
    core_rst_n_pin = 1'b1;
    transport_rst_n_pin = 1'b1;

    // Traffic with random handshakes on both sides
    $display("case: traffic");
    repeat (3000) @(posedge core_clk);
    finish_picture();
    drain();

    // Full: reader stalled, writer eager
    $display("case: full");
    writer_hold = 1'b0;
    write_percent = 100;
    ready_percent = 0;
    repeat (200) @(posedge transport_clk);
    in_flight = written_q.size();
    if (in_flight != 9 || !fifo_full) begin
      $display("ERROR stalled port holds %0d words (9 expected), fifo_full %b", in_flight, fifo_full);
      errors++;
    end
    ready_percent = 70;
    write_percent = 60;
    repeat (500) @(posedge core_clk);
    finish_picture();
    drain();

    // Empty: slow writer, eager reader
    $display("case: empty");
    empty_seen = 0;
    writer_hold = 1'b0;
    write_percent = 5;
    ready_percent = 100;
    repeat (2000) @(posedge core_clk);
    finish_picture();
    drain();
    if (empty_seen < 100) begin
      $display("ERROR port seldom empty with a slow writer");
      errors++;
    end

    // Each reset alone and both together, mid-traffic, at the minimum length
    for (int round = 0; round < 300; round++) begin
      writer_hold = 1'b0;
      write_percent = $urandom_range(30, 100);
      ready_percent = (round % 4 == 0) ? 10 : $urandom_range(40, 100);
      transport_half = 9.5 + 0.1 * $urandom_range(0, 10);
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      #($urandom_range(0, 19));
      case (round % 3)
        0: pulse_resets(1'b1, 1'b0, 8);
        1: pulse_resets(1'b0, 1'b1, 8);
        default: pulse_resets(1'b1, 1'b1, 8);
      endcase
      repeat ($urandom_range(100, 400)) @(posedge core_clk);
      finish_picture();
      drain();
    end

    // Core reset with bs_ready held low past the end of the reset copy
    $display("case: closing word after a long stall");
    writer_hold = 1'b0;
    write_percent = 100;
    ready_percent = 100;
    repeat (100) @(posedge core_clk);
    ready_percent = 0;
    repeat (5) @(posedge transport_clk);
    pulse_resets(1'b1, 1'b0, 8);
    repeat (40) @(posedge transport_clk);
    ready_percent = 100;
    repeat (100) @(posedge core_clk);
    finish_picture();
    drain();

    $display("words received %0d, closing words %0d, full cycles %0d", received, closing_words, full_seen);
    if (closing_words == 0 || full_seen == 0) begin
      $display("ERROR closing word or full FIFO never exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_bs_out");
    end else begin
      $display("FAIL tb_bs_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
