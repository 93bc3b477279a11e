`timescale 1ns / 1ps

module tb_tx_path;

  localparam realtime TX_PERIOD = 12.8;
  localparam int RX_LATENCY = 6;

  // CLOCKS
  logic    tx_clock = 1'b0;
  logic    rx_clock = 1'b0;
  realtime rx_half_period = TX_PERIOD / 2.0;

  always #(TX_PERIOD / 2.0) tx_clock = ~tx_clock;

  // Edges are placed from a running real time, so the 1 ps rounding of each
  // delay does not add up (6.40064 ns alone would round to 156 ppm slow).
  initial begin
    realtime next_edge;
    #3.1;
    next_edge = $realtime;
    forever begin
      next_edge += rx_half_period;
      #(next_edge - $realtime) rx_clock = ~rx_clock;
    end
  end

  // DUT
  logic         tx_reset_n = 1'b0;
  logic [127:0] tx_data;
  logic [15:0]  tx_ctrl;
  logic         fwd_rd_en;
  logic [8:0]   fwd_rd_addr;
  logic [127:0] fwd_rd_data;
  logic [9:0]   fwd_rptr_gray;
  logic [9:0]   fwd_wptr_gray = '0;
  logic [8:0]   fwd_map_rd_addr;
  logic         fwd_map_start;
  logic [1:0]   fwd_map_start_col;
  logic         fwd_map_end;
  logic [3:0]   fwd_map_end_lane;
  logic         fwd_map_bad;
  logic         fwd_flush_tx = 1'b1;
  logic [8:0]   cfg_tx_hop_delay = 9'd16;
  logic         event_tx_frame;
  logic         event_idle_insert;

  fxu_tx_path dut (.*);

  // REFERENCE CRC
  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] value);
    state ^= {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      state = state[0] ? (state >> 1) ^ 32'hEDB88320 : state >> 1;
    end
    return state;
  endfunction

  // STIMULUS
  // Each word carries what is stored, its maps and the word expected at tx_data.
  typedef struct {
    logic [127:0] stored;
    logic         start;
    logic [1:0]   start_col;
    logic         end_bit;
    logic [3:0]   end_lane;
    logic         bad;
    logic [127:0] expect_data;
    logic [15:0]  expect_ctrl;
  } stim_word_t;

  stim_word_t stimulus[$];
  stim_word_t building;
  int         lane_position = 0;
  int         bytes_since_end = 100;

  function automatic stim_word_t blank_word();
    stim_word_t word;
    word.stored = {$urandom, $urandom, $urandom, $urandom};
    word.start = 1'b0;
    word.start_col = '0;
    word.end_bit = 1'b0;
    word.end_lane = '0;
    word.bad = 1'b0;
    word.expect_data = {16{8'h07}};
    word.expect_ctrl = '1;
    return word;
  endfunction

  function automatic void put_lane(logic [7:0] stored, logic [7:0] expect_byte, logic expect_ctrl);
    building.stored[8*lane_position +: 8] = stored;
    building.expect_data[8*lane_position +: 8] = expect_byte;
    building.expect_ctrl[lane_position] = expect_ctrl;
    lane_position++;
    bytes_since_end++;
    if (lane_position == 16) begin
      stimulus.push_back(building);
      building = blank_word();
      lane_position = 0;
    end
  endfunction

  function automatic void put_idle();
    put_lane(8'($urandom), 8'h07, 1'b1);
  endfunction

  // Pad with idles to the wanted start lane, keeping the gap from /T/ inclusive.
  function automatic void pad_to(int start_lane, int gap);
    while (bytes_since_end < gap || lane_position != start_lane) begin
      put_idle();
    end
  endfunction

  function automatic void put_start();
    if (building.start) begin
      $display("FAIL tb_tx_path: two starts in one word cannot be mapped");
      $finish;
    end
    building.start = 1'b1;
    building.start_col = 2'(lane_position / 4);
    put_lane(8'($urandom), 8'hFB, 1'b1);
  endfunction

  function automatic void put_end(logic bad);
    building.end_bit = 1'b1;
    building.end_lane = 4'(lane_position);
    building.bad = bad;
    put_lane(8'($urandom), 8'hFD, 1'b1);
    bytes_since_end = 1;
  endfunction

  // Frame with length bytes of data before the FCS.
  function automatic void add_frame(int start_lane, int length, logic bad, int gap = 5);
    logic [31:0] crc = '1;
    logic [7:0]  value;
    pad_to(start_lane, gap);
    put_start();
    for (int index = 0; index < 7; index++) begin
      value = (index == 6) ? 8'hD5 : 8'h55;
      put_lane(value, value, 1'b0);
    end
    for (int index = 0; index < length; index++) begin
      value = 8'($urandom);
      crc = crc_byte(crc, value);
      put_lane(value, value, 1'b0);
    end
    if (!bad) begin
      crc = ~crc;
    end
    for (int index = 0; index < 4; index++) begin
      put_lane(8'($urandom), crc[8*index +: 8], 1'b0);
    end
    put_end(bad);
  endfunction

  // Fragment of span bytes from /S/ to /T/, sent as stored when span is 11 or less.
  function automatic void add_fragment(int start_lane, int span, logic bad, int gap = 5);
    logic [7:0] value;
    pad_to(start_lane, gap);
    put_start();
    for (int index = 1; index < span; index++) begin
      value = 8'($urandom);
      put_lane(value, value, 1'b0);
    end
    put_end(bad);
  endfunction

  function automatic void add_idle_words(int count);
    pad_to(0, 0);
    for (int index = 0; index < 16 * count; index++) begin
      put_idle();
    end
  endfunction

  // MODEL FORWARD FIFO
  // A word sampled at rx edge n is written, mapped and counted in the Gray
  // pointer at edge n + RX_LATENCY.
  typedef struct {
    stim_word_t word;
    realtime    sampled;
    int         generation;
  } entry_t;

  logic [127:0] fifo_data[512];
  logic [8:0]   fifo_map[512];
  logic [9:0]   write_pointer = '0;
  entry_t       rx_pipe[$];
  entry_t       expected[$];
  bit           rx_running = 1'b0;
  bit           rx_paused = 1'b0;
  int           generation = 0;

  always @(posedge rx_clock) begin
    entry_t entry;
    if (rx_running && !rx_paused) begin
      if (rx_pipe.size() == RX_LATENCY) begin
        entry = rx_pipe.pop_front();
        fifo_data[write_pointer[8:0]] = entry.word.stored;
        fifo_map[write_pointer[8:0]] = {entry.word.start, entry.word.start_col, entry.word.end_bit,
                                        entry.word.end_lane, entry.word.bad};
        write_pointer = write_pointer + 10'd1;
        fwd_wptr_gray <= write_pointer ^ (write_pointer >> 1);
      end
      if (stimulus.size() == 0) begin
        add_idle_words(1);
      end
      entry.word = stimulus.pop_front();
      entry.sampled = $realtime;
      entry.generation = generation;
      rx_pipe.push_back(entry);
      if (entry.word.expect_ctrl != 16'hFFFF || entry.word.expect_data != {16{8'h07}}) begin
        expected.push_back(entry);
      end
    end
  end

  assign {fwd_map_start, fwd_map_start_col, fwd_map_end, fwd_map_end_lane, fwd_map_bad} = fifo_map[fwd_map_rd_addr];

  // MODEL SRAM READ
  logic [127:0] macro_out;
  int           read_errors = 0;

  always @(posedge tx_clock) begin
    if (fwd_rd_en) begin
      macro_out <= fifo_data[fwd_rd_addr];
      if (rx_running && write_pointer[8:0] == fwd_rd_addr) begin
        read_errors++;
        $display("%t ERROR read of empty address %0d", $realtime, fwd_rd_addr);
      end
    end else begin
      macro_out <= {$urandom, $urandom, $urandom, $urandom};
    end
    fwd_rd_data <= macro_out;
  end

  // CHECKER
  int      errors = 0;
  int      words_checked = 0;
  int      frames_seen = 0;
  int      aborts_seen = 0;
  int      idle_inserts = 0;
  int      splits_seen = 0;
  int      split_shapes[int];
  int      latency_low = 1000;
  int      latency_high = -1000;
  int      latency_count[int];
  int      latency_slack = 1;
  bit      aborts_allowed = 1'b0;
  bit      trace = 1'b0;
  bit      resync = 1'b0;
  bit      split_open = 1'b0;
  bit      latency_free = 1'b0;
  bit      out_in_frame = 1'b0;
  logic [7:0] out_bytes[$];

  function automatic bit is_idle_word(logic [127:0] data, logic [15:0] ctrl);
    return ctrl == 16'hFFFF && data == {16{8'h07}};
  endfunction

  function automatic bit has_start(logic [127:0] data, logic [15:0] ctrl);
    for (int lane = 0; lane < 16; lane += 4) begin
      if (ctrl[lane] && data[8*lane +: 8] == 8'hFB) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_abort_word(logic [127:0] data, logic [15:0] ctrl);
    return ctrl == 16'hFFF0 && data[127:32] == {{11{8'h07}}, 8'hFD};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // Forget every word of the FIFO's earlier contents.
  function automatic void drop_generation();
    while (expected.size() > 0 && expected[0].generation != generation) begin
      void'(expected.pop_front());
    end
  endfunction

  function automatic void track_output(logic [127:0] data, logic [15:0] ctrl);
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] value = data[8*lane +: 8];
      if (ctrl[lane] && value == 8'hFB) begin
        if (out_in_frame) fail("start inside a frame");
        out_in_frame = 1'b1;
        out_bytes.delete();
        frames_seen++;
      end else if (ctrl[lane] && value == 8'hFD) begin
        if (!out_in_frame) fail("terminate outside a frame");
        out_in_frame = 1'b0;
      end else if (ctrl[lane]) begin
        if (value != 8'h07 || out_in_frame) fail($sformatf("control 0x%02x in lane %0d", value, lane));
      end else begin
        if (!out_in_frame) fail($sformatf("data outside a frame in lane %0d", lane));
        out_bytes.push_back(value);
      end
    end
  endfunction

  function automatic void check_abort(logic [127:0] data);
    logic [31:0] crc = '1;
    for (int index = 7; index < out_bytes.size(); index++) begin
      crc = crc_byte(crc, out_bytes[index]);
    end
    if (data[31:0] != crc) fail($sformatf("abort CRC %08x, expected %08x", data[31:0], crc));
    aborts_seen++;
    out_in_frame = 1'b0;
    split_open = 1'b0;
    resync = 1'b1;
  endfunction

  // A word that ends one frame and starts the next may leave in two halves:
  // up to its /T/ with idles after it, then idles up to its /S/.
  function automatic bit is_first_half(stim_word_t word, logic [127:0] data, logic [15:0] ctrl);
    int start_lane = 4 * word.start_col;
    if (!(word.start && word.end_bit && word.end_lane < start_lane)) return 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] want = lane < start_lane ? word.expect_data[8*lane +: 8] : 8'h07;
      logic       want_ctrl = lane < start_lane ? word.expect_ctrl[lane] : 1'b1;
      if (data[8*lane +: 8] != want || ctrl[lane] != want_ctrl) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Returns 1 for an abort word, which the frame tracking must not see.
  function automatic bit check_word(logic [127:0] data, logic [15:0] ctrl, realtime now);
    entry_t head;
    int     first_lane = 0;
    int     latency;
    int     errors_before = errors;
    if (is_idle_word(data, ctrl)) begin
      if (out_in_frame) fail("idle word inside a frame");
      return 1'b0;
    end
    if (out_in_frame && aborts_allowed && is_abort_word(data, ctrl)) begin
      if (expected.size() == 0 || expected[0].word.expect_data != data || expected[0].word.expect_ctrl != ctrl) begin
        check_abort(data);
        return 1'b1;
      end
    end
    if (resync) begin
      while (expected.size() > 0 && !expected[0].word.start) begin
        void'(expected.pop_front());
      end
      if (expected.size() > 0) begin
        first_lane = 4 * expected[0].word.start_col;
      end
      resync = 1'b0;
    end
    if (expected.size() == 0) begin
      fail("word with no expected word");
      return 1'b0;
    end
    if (split_open) begin
      first_lane = 4 * expected[0].word.start_col;
      split_open = 1'b0;
    end else if (out_in_frame && is_first_half(expected[0].word, data, ctrl)) begin
      splits_seen++;
      split_shapes[4 * expected[0].word.end_lane + expected[0].word.start_col]++;
      words_checked++;
      split_open = 1'b1;
      return 1'b0;
    end
    head = expected.pop_front();
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] want = lane < first_lane ? 8'h07 : head.word.expect_data[8*lane +: 8];
      logic       want_ctrl = lane < first_lane ? 1'b1 : head.word.expect_ctrl[lane];
      if (data[8*lane +: 8] != want || ctrl[lane] != want_ctrl) begin
        fail($sformatf("lane %0d: 0x%02x/%0d, expected 0x%02x/%0d", lane, data[8*lane +: 8], ctrl[lane], want, want_ctrl));
      end
    end
    if (errors > errors_before && errors <= 40) begin
      $display("    got      %032x %04x", data, ctrl);
      $display("    expected %032x %04x start %0d/%0d end %0d/%0d bad %0d", head.word.expect_data, head.word.expect_ctrl,
               head.word.start, head.word.start_col, head.word.end_bit, head.word.end_lane, head.word.bad);
    end
    words_checked++;
    if (head.word.start) begin
      latency = int'((now - head.sampled) / TX_PERIOD);
      latency_count[1000 * int'(cfg_tx_hop_delay) + latency - int'(cfg_tx_hop_delay)]++;
      latency_low = latency < latency_low ? latency : latency_low;
      latency_high = latency > latency_high ? latency : latency_high;
      if (!latency_free && (latency < cfg_tx_hop_delay - 1 || latency > cfg_tx_hop_delay + latency_slack)) begin
        fail($sformatf("latency %0d cycles with H = %0d", latency, cfg_tx_hop_delay));
      end
    end
    return 1'b0;
  endfunction

  always @(posedge tx_clock) begin
    realtime now;
    now = $realtime;
    #0.1;
    if (!tx_reset_n) begin
      if (!is_idle_word(tx_data, tx_ctrl)) fail("output not idle during reset");
    end else begin
      if (event_tx_frame != has_start(tx_data, tx_ctrl)) fail("event_tx_frame not with /S/");
      if (event_idle_insert) idle_inserts++;
      if (!is_idle_word(tx_data, tx_ctrl) && !out_in_frame && aborts_allowed && is_abort_word(tx_data, tx_ctrl)) begin
        fail("abort word outside a frame");
      end
      if (trace && !is_idle_word(tx_data, tx_ctrl)) $display("%t   out %032x %04x", $realtime, tx_data, tx_ctrl);
      if (!check_word(tx_data, tx_ctrl, now)) begin
        track_output(tx_data, tx_ctrl);
      end
    end
  end

  // SEQUENCE
  task automatic tx_cycles(int count);
    repeat (count) @(posedge tx_clock);
  endtask

  task automatic wait_drained();
    while (stimulus.size() > 0 || expected.size() > 0) begin
      @(posedge tx_clock);
    end
    tx_cycles(5);
  endtask

  // Restart the model FIFO from empty behind a flush of the given length.
  task automatic restart(int flush_cycles);
    @(posedge tx_clock);
    fwd_flush_tx <= 1'b1;
    rx_running = 1'b0;
    tx_cycles(flush_cycles);
    generation++;
    stimulus.delete();
    building = blank_word();
    lane_position = 0;
    bytes_since_end = 100;
    rx_pipe.delete();
    write_pointer = '0;
    fwd_wptr_gray <= '0;
    tx_cycles(4);
    drop_generation();
    resync = 1'b0;
    split_open = 1'b0;
    out_in_frame = 1'b0;
    fwd_flush_tx <= 1'b0;
    rx_running = 1'b1;
  endtask

  task automatic wait_output_start();
    do begin
      @(posedge tx_clock);
      #0.2;
    end while (event_tx_frame !== 1'b1);
  endtask

  task automatic all_lanes(int length_base, logic bad_every_third);
    int count = 0;
    for (int start_lane = 0; start_lane < 16; start_lane += 4) begin
      for (int end_offset = 0; end_offset < 16; end_offset++) begin
        add_frame(start_lane, length_base + end_offset, bad_every_third && (count % 3 == 2));
        count++;
      end
    end
  endtask

  // Frames back to back at the 12-byte gap from lane 12. With 12 mod 16 bytes
  // of frame data, FCS included, every gap lies inside one word. A size of 0
  // steps through 76 to 1,500 bytes.
  function automatic void add_full_rate(int frames, int frame_bytes);
    for (int index = 0; index < frames; index++) begin
      add_frame(12, (frame_bytes > 0 ? frame_bytes : 76 + 16 * (index % 90)) - 4, 1'b0, 12);
    end
  endfunction

  // Gaps mostly inside one word, over every /T/ lane and Start column, with
  // short frames, two-word fragments, stomped frames and four-byte cuts. A cut
  // frame ends four bytes before the next Start, as the writer marks it.
  function automatic void add_tight_frames(int count);
    bit cut = 1'b0;
    for (int index = 0; index < count; index++) begin
      int gap = cut ? 4 : 5;
      int first_column = ((lane_position + 15) % 16 + gap + 3) / 4;
      int start_lane = 4 * ($urandom % 4);
      int end_lane = ($urandom % 5 != 0) ? $urandom % 8 : $urandom % 16;
      bit bad = ($urandom % 4) == 0;
      bit cut_next = bad && $urandom % 2 == 0;
      if (cut) begin
        start_lane = 4 * (first_column % 4);
      end else if (first_column <= 3 && $urandom % 4 != 0) begin
        start_lane = 4 * (first_column + $urandom % (4 - first_column));
      end
      if (cut_next) begin
        end_lane = 4 * ($urandom % 4);
      end
      cut = 1'b0;
      if (start_lane == 12 && $urandom % 8 == 0) begin
        add_fragment(12, 5 + $urandom % 7, bad, gap);
      end else if ($urandom % 5 == 0) begin
        add_frame(start_lane, $urandom % 5, bad, gap);
      end else begin
        add_frame(start_lane, 46 + (end_lane - start_lane + 22) % 16 + 16 * ($urandom % 6), bad, gap);
        cut = cut_next;
      end
    end
  endfunction

  function automatic void add_shared_words();
    add_frame(0, 46, 1'b0);
    add_frame(0, 2, 1'b1);
    add_fragment(4, 9, 1'b1);
    add_frame(8, 60, 1'b0);
    add_fragment(12, 11, 1'b0);
    add_fragment(8, 11, 1'b1);
    add_frame(8, 0, 1'b1);
    add_frame(12, 0, 1'b0);
    add_frame(0, 4, 1'b0);
    add_frame(4, 61, 1'b1);
    add_frame(12, 48, 1'b1, 4);
    add_frame(0, 47, 1'b0, 4);
    add_frame(0, 1, 1'b0);
    add_frame(4, 4, 1'b0);
    add_fragment(0, 11, 1'b1);
    add_fragment(4, 11, 1'b0);
    add_fragment(0, 5, 1'b0);
    add_fragment(4, 10, 1'b1);
    add_fragment(12, 10, 1'b1);
    add_frame(8, 1, 1'b1);
    add_frame(0, 3, 1'b0);
  endfunction

  int inserts_before;
  int splits_before;
  int frames_before;
  int aborts_before;

  task automatic start_section(string name);
    $display("%t %s", $realtime, name);
    inserts_before = idle_inserts;
    splits_before = splits_seen;
    frames_before = frames_seen;
    aborts_before = aborts_seen;
    latency_low = 1000;
    latency_high = -1000;
  endtask

  function automatic void report_section();
    $display("%t   %0d frames, %0d aborted, %0d idle words inserted, %0d of them by split words, latency %0d to %0d",
             $realtime, frames_seen - frames_before, aborts_seen - aborts_before, idle_inserts - inserts_before,
             splits_seen - splits_before, latency_low, latency_high);
  endfunction

  initial begin
    building = blank_word();
    trace = $test$plusargs("trace");
    tx_cycles(3);
    tx_reset_n = 1'b1;
    restart(6);

    // every start lane with every end lane, good and stomped
    $display("%t every start and end lane", $realtime);
    all_lanes(50, 1'b1);
    wait_drained();
    if (idle_inserts > cfg_tx_hop_delay) fail($sformatf("%0d idle words inserted at equal rates", idle_inserts));

    // shared words, fragments and a cut frame with a four-byte gap
    $display("%t fragments and shared words", $realtime);
    add_shared_words();
    add_idle_words(3);
    wait_drained();

    // latency over every phase, with rx_clk 0.1% slow so that idle words are inserted
    $display("%t slow rx_clk", $realtime);
    inserts_before = idle_inserts;
    rx_half_period = 1.001 * TX_PERIOD / 2.0;
    for (int round = 0; round < 12; round++) begin
      all_lanes(100, 1'b0);
      add_idle_words(2);
    end
    wait_drained();
    rx_half_period = TX_PERIOD / 2.0;
    if (idle_inserts == inserts_before) fail("no idle word inserted with rx_clk slow");
    $display("%t   %0d idle words inserted", $realtime, idle_inserts - inserts_before);

    // full rate at 100 ppm slow: idle words can only come from split words
    start_section("rx_clk 100 ppm slow, 1,500-byte frames at the minimum gap");
    latency_slack = 2;
    rx_half_period = 1.0001 * TX_PERIOD / 2.0;
    add_full_rate(700, 1500);
    wait_drained();
    rx_half_period = TX_PERIOD / 2.0;
    report_section();
    if (frames_seen - frames_before != 700) fail($sformatf("%0d of 700 frames sent", frames_seen - frames_before));
    if (splits_seen - splits_before < 5) fail($sformatf("%0d split words in 66,500 words at 100 ppm", splits_seen - splits_before));

    start_section("rx_clk 0.1% slow, frames of 76 to 1,500 bytes at the minimum gap");
    rx_half_period = 1.001 * TX_PERIOD / 2.0;
    add_full_rate(180, 0);
    wait_drained();
    rx_half_period = TX_PERIOD / 2.0;
    report_section();
    if (splits_seen - splits_before < 6) fail($sformatf("%0d split words in 9,090 words at 0.1%%", splits_seen - splits_before));

    start_section("rx_clk 3% slow, shared words, fragments and cuts");
    rx_half_period = 1.03 * TX_PERIOD / 2.0;
    split_shapes.delete();
    add_tight_frames(1000);
    add_idle_words(3);
    wait_drained();
    rx_half_period = TX_PERIOD / 2.0;
    report_section();
    $display("%t   split words with %0d of the 15 pairs of /T/ lane and Start column", $realtime, split_shapes.size());
    foreach (split_shapes[key]) $display("    /T/ lane %0d, Start column %0d: %0d", key / 4, key % 4, split_shapes[key]);
    if (split_shapes.size() < 14) fail($sformatf("split words with only %0d /T/ lane and Start column pairs", split_shapes.size()));
    latency_slack = 1;

    // a hop delay raised by 4 at full rate takes exactly four split words
    start_section("hop delay 16 to 20 at the minimum gap");
    add_full_rate(60, 0);
    repeat (5) wait_output_start();
    latency_free = 1'b1;
    inserts_before = idle_inserts;
    splits_before = splits_seen;
    cfg_tx_hop_delay = 9'd20;
    while (idle_inserts - inserts_before < 4 && stimulus.size() > 0) begin
      @(posedge tx_clock);
    end
    tx_cycles(20);
    if (idle_inserts - inserts_before != 4 || splits_seen - splits_before != 4) begin
      fail($sformatf("%0d idle words and %0d split words for a raise of 4", idle_inserts - inserts_before,
                     splits_seen - splits_before));
    end
    latency_free = 1'b0;
    wait_drained();
    report_section();

    // a raised hop delay is reached by idle insertion
    $display("%t hop delay 60", $realtime);
    cfg_tx_hop_delay = 9'd60;
    all_lanes(70, 1'b0);
    wait_drained();

    // underrun inside a frame
    $display("%t underrun", $realtime);
    aborts_allowed = 1'b1;
    add_frame(0, 1500, 1'b0);
    add_frame(4, 300, 1'b0);
    add_frame(8, 100, 1'b0);
    while (stimulus.size() > 42) @(posedge rx_clock);
    rx_paused = 1'b1;
    tx_cycles(100);
    rx_paused = 1'b0;
    wait_drained();
    if (aborts_seen != 1) fail($sformatf("%0d aborts after an underrun", aborts_seen));

    // flush inside a frame, then restart from empty
    $display("%t flush", $realtime);
    cfg_tx_hop_delay = 9'd16;
    restart(3);
    latency_slack = 1;
    all_lanes(60, 1'b0);
    wait_output_start();
    tx_cycles(1);
    restart(12);
    if (aborts_seen != 2) fail($sformatf("%0d aborts after a flush", aborts_seen));
    all_lanes(55, 1'b1);
    wait_drained();

    // receive-side reset: the pointer is cleared four cycles ahead of the flush
    $display("%t receive reset", $realtime);
    for (int round = 0; round < 2; round++) begin
      all_lanes(200, 1'b0);
      repeat (round == 0 ? 2 : 45) wait_output_start();
      tx_cycles(1 + round);
      #1.7;
      $display("%t   write pointer cleared with the read pointer at %0d", $realtime, dut.u_reader.read_pointer);
      rx_running = 1'b0;
      write_pointer = '0;
      fwd_wptr_gray = '0;
      tx_cycles(4);
      restart(10);
      all_lanes(45, 1'b0);
      wait_drained();
    end
    if (aborts_seen != 4) fail($sformatf("%0d aborts after two receive resets", aborts_seen));

    // transmit reset in mid-frame
    $display("%t transmit reset", $realtime);
    all_lanes(45, 1'b0);
    wait_output_start();
    tx_cycles(4);
    #2.0;
    tx_reset_n = 1'b0;
    out_in_frame = 1'b0;
    tx_cycles(3);
    #2.0;
    tx_reset_n = 1'b1;
    fwd_flush_tx = 1'b1;
    restart(8);
    all_lanes(52, 1'b1);
    wait_drained();

    errors += read_errors;
    $display("words %0d, frames %0d, aborts %0d, idle inserts %0d", words_checked, frames_seen, aborts_seen, idle_inserts);
    foreach (latency_count[key]) begin
      $display("latency H %0d at H = %0d: %0d frames", (key + 500) % 1000 - 500, (key + 500) / 1000, latency_count[key]);
    end
    if (errors == 0) begin
      $display("PASS tb_tx_path");
    end else begin
      $display("FAIL tb_tx_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_tx_path: watchdog");
    $finish;
  end

endmodule
