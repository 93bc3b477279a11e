// Extract reader on the extract SRAM wrapper: throughput, backpressure, latency and flush.
`timescale 1ns/1ps
module tb_ext_reader;

  localparam int LOG_SIZE = 1 << 18;

  logic rx_clock = 1'b0;
  logic dux_clock = 1'b0;
  logic dux_reset_n = 1'b0;
  logic ext_flush_dux = 1'b0;
  logic ext_rd_en;
  logic [7:0] ext_rd_addr;
  logic [127:0] ext_rd_data;
  logic [8:0] ext_rptr_gray;
  logic [8:0] ext_wptr_gray = '0;
  logic [7:0] ext_map_rd_addr;
  logic ext_map_end;
  logic ext_map_error;
  logic ext_valid;
  logic ext_ready = 1'b0;
  logic [127:0] ext_data;
  logic ext_start;
  logic ext_end;
  logic ext_error;

  always #6.4 rx_clock = ~rx_clock;
  always #8.138 dux_clock = ~dux_clock;

  // WRITER MODEL, rx_clock
  logic wr_en = 1'b0;
  logic [7:0] wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic end_map [256];
  logic error_map [256];
  logic [8:0] write_ptr = '0;
  logic [8:0] rptr_meta = '0;
  logic [8:0] rptr_sync = '0;
  logic [8:0] rptr_bin;
  logic writer_run = 1'b0;
  logic writer_hold = 1'b0;
  int writer_rate = 100;
  int writer_stop_at = 0;
  int message_words_left = 0;
  int message_max = 40;
  logic message_first = 1'b1;

  logic [127:0] log_data [LOG_SIZE];
  logic [2:0] log_flags [LOG_SIZE];  // start, end, error
  int log_count = 0;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rptr_bin[i] = ^(rptr_sync >> i);
    end
  end

  assign ext_map_end = end_map[ext_map_rd_addr];
  assign ext_map_error = error_map[ext_map_rd_addr];

  always @(posedge rx_clock) begin
    logic last;
    logic error;
    rptr_meta <= ext_rptr_gray;
    rptr_sync <= rptr_meta;
    wr_en <= 1'b0;
    ext_wptr_gray <= write_ptr ^ (write_ptr >> 1);
    if (writer_hold) begin
      write_ptr <= '0;
      rptr_meta <= '0;
      rptr_sync <= '0;
      ext_wptr_gray <= '0;
      message_words_left = 0;
      message_first = 1'b1;
    end else if (writer_run && (write_ptr - rptr_bin) < 9'd256 && $urandom_range(1, 100) <= writer_rate
                 && (writer_stop_at == 0 || log_count < writer_stop_at)) begin
      if (message_words_left == 0) begin
        message_words_left = $urandom_range(1, message_max);
        message_first = 1'b1;
      end
      last = message_words_left == 1;
      error = last && $urandom_range(0, 3) == 0;
      wr_en <= 1'b1;
      wr_addr <= write_ptr[7:0];
      wr_data <= {$urandom, $urandom, $urandom, 32'(log_count)};
      end_map[write_ptr[7:0]] = last;
      error_map[write_ptr[7:0]] = error;
      log_flags[log_count] = {message_first, last, error};
      message_first = 1'b0;
      message_words_left--;
      write_ptr <= write_ptr + 9'd1;
    end
  end

  // the data reaches the log when it is written, the pointer one edge later
  always @(posedge rx_clock) begin
    if (wr_en) begin
      log_data[log_count] = wr_data;
      log_count++;
    end
  end

  fxu_sram_ext u_sram (
    .wr_clock (rx_clock),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_clock (dux_clock),
    .rd_en    (ext_rd_en),
    .rd_addr  (ext_rd_addr),
    .rd_data  (ext_rd_data)
  );

  fxu_ext_reader u_dut (
    .dux_clock       (dux_clock),
    .dux_reset_n     (dux_reset_n),
    .ext_rd_en       (ext_rd_en),
    .ext_rd_addr     (ext_rd_addr),
    .ext_rd_data     (ext_rd_data),
    .ext_rptr_gray   (ext_rptr_gray),
    .ext_wptr_gray   (ext_wptr_gray),
    .ext_map_rd_addr (ext_map_rd_addr),
    .ext_map_end     (ext_map_end),
    .ext_map_error   (ext_map_error),
    .ext_flush_dux   (ext_flush_dux),
    .ext_valid       (ext_valid),
    .ext_ready       (ext_ready),
    .ext_data        (ext_data),
    .ext_start       (ext_start),
    .ext_end         (ext_end),
    .ext_error       (ext_error)
  );

  // PORT CHECKER, dux_clock
  int errors = 0;
  int check_index = 0;
  int words_moved = 0;
  int aborts = 0;
  int abort_total = 0;
  int held_flushes = 0;
  logic port_open = 1'b0;
  logic held_last = 1'b0;
  logic [130:0] held_word;
  logic after_flush = 1'b0;
  logic held_at_flush = 1'b0;
  int new_base = 0;
  int old_after_flush = 0;

  function automatic logic [130:0] expected(input int index);
    return {log_flags[index], log_data[index]};
  endfunction

  always @(posedge dux_clock) begin
    logic [130:0] word;
    word = {ext_start, ext_end, ext_error, ext_data};
    if (!dux_reset_n && ext_valid) begin
      $display("ERROR %0t: ext_valid high in reset", $time);
      errors++;
    end
    if (held_last && (!ext_valid || word !== held_word)) begin
      $display("ERROR %0t: outputs changed while valid and not ready", $time);
      errors++;
    end
    held_last = ext_valid && !ext_ready;
    held_word = word;
    if (ext_valid && ext_ready) begin
      words_moved++;
      if (ext_start == port_open) begin
        $display("ERROR %0t: start %b with a message open %b", $time, ext_start, port_open);
        errors++;
      end
      port_open = !ext_end;
      if (after_flush) begin
        if (held_at_flush && old_after_flush == 0 && word === expected(check_index)) begin
          old_after_flush++;
          check_index++;
        end else if (word === {3'b011, 128'd0}) begin
          aborts++;
          old_after_flush++;
        end else begin
          check_index = new_base;
          after_flush = 1'b0;
        end
      end
      if (!after_flush) begin
        if (word !== expected(check_index)) begin
          $display("ERROR %0t: word %0d is %h, expected %h", $time, check_index, word, expected(check_index));
          errors++;
        end
        check_index++;
      end
    end
  end

  // HELPERS
  int cycle = 0;
  always @(posedge dux_clock) begin
    cycle++;
  end

  logic was_open;

  task automatic flush_both(input int cycles);
    @(negedge dux_clock);
    held_at_flush = ext_valid;
    was_open = ext_valid ? !ext_end : port_open;
    after_flush = 1'b1;
    old_after_flush = 0;
    ext_flush_dux = 1'b1;
    writer_hold = 1'b1;
    repeat (2) @(posedge rx_clock);
    new_base = log_count;
    repeat (cycles) @(negedge dux_clock);
    ext_flush_dux = 1'b0;
    @(negedge rx_clock);
    writer_hold = 1'b0;
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((check_index < log_count || ext_valid) && cycle - start < limit) begin
      @(negedge dux_clock);
      ext_ready = 1'b1;
    end
  endtask

  int first_move;
  int last_move;
  int backlog;
  int start_index;
  int publish_time;

  initial begin
    #40;
    @(negedge dux_clock);
    dux_reset_n = 1'b1;
    #100;

    // BACKLOG DRAIN with ready held high
    ext_ready = 1'b0;
    message_max = 40;
    writer_run = 1'b1;
    #(300 * 12.8);
    writer_run = 1'b0;
    #200;
    backlog = log_count - check_index;
    start_index = check_index;
    @(negedge dux_clock);
    ext_ready = 1'b1;
    first_move = -1;
    while (check_index < log_count) begin
      @(posedge dux_clock);
      #0.1;
      if (first_move < 0 && check_index > start_index) begin
        first_move = cycle;
      end
      last_move = cycle;
    end
    $display("backlog %0d words drained in %0d cycles from first to last word: %0.4f words per cycle",
             backlog, last_move - first_move + 1, real'(backlog) / real'(last_move - first_move + 1));
    if (last_move - first_move + 1 != backlog) begin
      $display("ERROR: backlog drain below one word a cycle");
      errors++;
    end

    // SUSTAINED: writer at full rx rate, faster than dux_clock
    writer_run = 1'b1;
    writer_rate = 100;
    message_max = 300;
    #(2000 * 16.276);
    start_index = check_index;
    first_move = cycle;
    #(10000 * 16.276);
    $display("sustained: %0d words in %0d cycles: %0.4f words per cycle", check_index - start_index, cycle - first_move,
             real'(check_index - start_index) / real'(cycle - first_move));
    if (cycle - first_move - (check_index - start_index) > 1) begin
      $display("ERROR: sustained rate below one word a cycle");
      errors++;
    end

    // LATENCY from an empty FIFO
    writer_run = 1'b0;
    drain(2000);
    #500;
    message_max = 1;
    writer_stop_at = log_count + 1;
    writer_run = 1'b1;
    @(posedge rx_clock);
    while (!wr_en) begin
      @(posedge rx_clock);
    end
    @(posedge rx_clock);
    publish_time = cycle;
    @(posedge ext_valid);
    $display("latency: ext_valid %0d dux_clock edges after the rx_clock edge that publishes the word", cycle - publish_time + 1);
    writer_run = 1'b0;
    writer_stop_at = 0;
    drain(100);

    // RANDOM BACKPRESSURE
    message_max = 60;
    for (int phase = 0; phase < 4; phase++) begin
      writer_rate = 20 + 25 * phase;
      writer_run = 1'b1;
      repeat (5000) begin
        @(negedge dux_clock);
        ext_ready = ($urandom_range(0, 99) < 30 + 20 * phase);
      end
    end
    writer_run = 1'b0;
    drain(3000);
    $display("random backpressure: %0d words checked in all so far", check_index);

    // FLUSH, message open on the port, ready high
    for (int trial = 0; trial < 60; trial++) begin
      message_max = 30;
      writer_rate = 100;
      writer_run = 1'b1;
      ext_ready = 1'b1;
      repeat ($urandom_range(5, 80)) @(negedge dux_clock);
      if (trial % 3 == 1) begin
        ext_ready = 1'b0;
        repeat ($urandom_range(1, 10)) @(negedge dux_clock);
      end
      flush_both($urandom_range(4, 20));
      if (trial % 3 == 1) begin
        repeat ($urandom_range(0, 30)) @(negedge dux_clock);
        ext_ready = 1'b1;
      end
      repeat (40) @(negedge dux_clock);
      if (was_open && aborts == 0) begin
        $display("ERROR %0t: no abort word after a flush with a message open", $time);
        errors++;
      end
      if (old_after_flush > 2 || aborts > 1) begin
        $display("ERROR %0t: %0d words after the flush, %0d aborts", $time, old_after_flush, aborts);
        errors++;
      end
      if (!was_open && aborts != 0) begin
        $display("ERROR %0t: abort word without a message open", $time);
        errors++;
      end
      abort_total += aborts;
      held_flushes += held_at_flush;
      aborts = 0;
      writer_run = 1'b0;
      drain(3000);
    end
    $display("flush: 60 trials, %0d with a word held in the output, %0d abort words", held_flushes, abort_total);

    // DUX RESET in mid-message
    message_max = 30;
    writer_run = 1'b1;
    repeat (37) @(negedge dux_clock);
    #3;
    dux_reset_n = 1'b0;
    writer_hold = 1'b1;
    after_flush = 1'b1;
    held_at_flush = 1'b0;
    port_open = 1'b0;
    old_after_flush = 0;
    repeat (2) @(posedge rx_clock);
    new_base = log_count;
    #1;
    if (ext_valid !== 1'b0) begin
      $display("ERROR: ext_valid high in dux reset");
      errors++;
    end
    repeat (5) @(negedge dux_clock);
    dux_reset_n = 1'b1;
    ext_flush_dux = 1'b1;
    repeat (8) @(negedge dux_clock);
    ext_flush_dux = 1'b0;
    writer_hold = 1'b0;
    repeat (200) @(negedge dux_clock);
    if (aborts != 0) begin
      $display("ERROR: abort word after a reset of the dux side");
      errors++;
    end
    writer_run = 1'b0;
    drain(3000);

    if (check_index != log_count) begin
      $display("ERROR: %0d words written, %0d checked", log_count, check_index);
      errors++;
    end
    $display("words moved %0d, words checked %0d", words_moved, check_index);
    if (errors == 0) begin
      $display("PASS tb_ext_reader");
    end else begin
      $display("FAIL tb_ext_reader: %0d errors", errors);
    end
    $finish;
  end

endmodule
