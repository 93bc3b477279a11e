// Forward FIFO read side: hop-delay read decision, read addressing and frame tracking.
module fxu_fwd_reader (
  input  logic       tx_clock,
  input  logic       tx_reset_n,
  input  logic [8:0] cfg_tx_hop_delay,
  input  logic       fwd_flush_tx,
  input  logic [9:0] fwd_wptr_gray,
  output logic [9:0] fwd_rptr_gray,
  output logic       fwd_rd_en,
  output logic [8:0] fwd_rd_addr,
  output logic [8:0] fwd_map_rd_addr,
  input  logic       fwd_map_start,
  input  logic [1:0] fwd_map_start_col,
  input  logic       fwd_map_end,
  input  logic [3:0] fwd_map_end_lane,
  input  logic       fwd_map_bad,
  output logic       word_valid,
  output logic       word_open_in,
  output logic       word_start,
  output logic [1:0] word_start_col,
  output logic       word_close,
  output logic       word_fragment,
  output logic [3:0] word_end_lane,
  output logic       word_bad,
  output logic       word_open_out,
  output logic       word_repeat,
  output logic       next_valid,
  output logic       next_close,
  output logic [3:0] next_end_lane,
  output logic       next_bad,
  output logic       frame_abort,
  output logic       event_idle_insert
);

  // With threshold T, the first word of a frame reaches tx_data 12 + T cycles
  // plus the synchronizer phase (0 to 1) after its rx_data input register: 6 to
  // the published write pointer, 1 to the second synchronizer stage, T - 1 words
  // of occupancy, then the read decision, the capture beside the macros,
  // transport, two framer stages and the output register. P = 13 puts the
  // latency at H - 1 to H, which leaves one cycle for the word that column
  // deletion keeps above the threshold when rx_clk runs fast.
  localparam logic [8:0] PIPELINE_LATENCY = 9'd13;

  logic [8:0] threshold;

  // WRITE POINTER
  logic [9:0] write_gray;
  logic [9:0] write_pointer;

  fxu_sync #(
    .WIDTH (10)
  ) u_wptr_sync (
    .clock    (tx_clock),
    .reset_n  (tx_reset_n),
    .async_in (fwd_wptr_gray),
    .sync_out (write_gray)
  );

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_gray_to_binary
    assign write_pointer[bit_index] = ^write_gray[9:bit_index];
  end

  // READ DECISION
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_step;
  logic [9:0] read_gray_step;
  logic [9:0] read_limit;
  logic [9:0] limit_hold;
  logic [9:0] limit_step;
  logic       has_word;
  logic       threshold_reached;
  logic       in_frame;
  logic       advance;
  logic       split_here;
  logic       underrun;

  // The read limit is the read pointer plus the threshold, prepared a cycle
  // ahead for both outcomes so that the decision is one subtraction deep.
  assign read_pointer_step = read_pointer + 10'd1;
  assign read_gray_step = read_pointer_step ^ (read_pointer_step >> 1);
  assign limit_hold = read_pointer + {1'b0, threshold};
  assign limit_step = limit_hold + 10'd1;

  // Occupancy 1 to 512 leaves bit 9 of (occupancy - 1) clear, and so does
  // occupancy - T for 0 to 509 given T of 3 or more. A receive-side reset
  // clears the write pointer a cycle or two ahead of the flush, and the few
  // words read on it are still in the pipeline when the flush discards them.
  assign has_word = (write_pointer + ~read_pointer) < 10'd512;
  assign threshold_reached = (write_pointer - read_limit) < 10'd512;

  assign advance = !fwd_flush_tx && has_word && (threshold_reached || (in_frame && !split_here));
  assign underrun = !fwd_flush_tx && in_frame && !has_word && !split_here;

  // The macros take the read pointer register as the address, so only the
  // read enable waits for the decision.
  assign fwd_rd_en = advance;
  assign fwd_rd_addr = read_pointer[8:0];
  assign fwd_map_rd_addr = read_pointer[8:0];

  // FRAME STATE
  logic       read_valid;
  logic       frame_open;
  logic       map_start;
  logic [1:0] map_start_col;
  logic       map_end;
  logic [3:0] map_end_lane;
  logic       map_bad;
  logic       fragment_end;
  logic       open_after_word;
  logic       underrun_seen;
  logic       split_pause;
  logic       split_second;

  assign fragment_end = map_start && map_end && (map_end_lane > {map_start_col, 2'b00});
  assign open_after_word = map_start ? !fragment_end : (frame_open && !map_end);
  assign in_frame = read_valid ? open_after_word : frame_open;

  // A word that closes the open frame and starts the next one is sent twice
  // when the occupancy is below T, so the gap inside it gains an idle word.
  // The read stops for a cycle and the framer repeats the word, first as the
  // close and then as the start. split_here uses map registers only, so it
  // adds no depth to the decision.
  assign split_here = read_valid && frame_open && map_start && map_end && !fragment_end;
  assign split_pause = !fwd_flush_tx && split_here && !threshold_reached;

  assign frame_abort = underrun_seen || fwd_flush_tx;

  // The word after the tagged one, for the framer's lookahead
  assign next_valid = read_valid;
  assign next_close = map_end && frame_open && !fragment_end;
  assign next_end_lane = map_end_lane;
  assign next_bad = map_bad;

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      threshold <= '0;
      read_pointer <= '0;
      read_limit <= '0;
      fwd_rptr_gray <= '0;
      read_valid <= 1'b0;
      frame_open <= 1'b0;
      underrun_seen <= 1'b0;
      split_second <= 1'b0;
      event_idle_insert <= 1'b0;
    end else begin
      threshold <= cfg_tx_hop_delay - PIPELINE_LATENCY;
      read_valid <= advance;
      frame_open <= !fwd_flush_tx && in_frame && (has_word || split_here);
      underrun_seen <= underrun;
      split_second <= split_pause;
      event_idle_insert <= !fwd_flush_tx && !advance && (!in_frame || split_here);

      if (fwd_flush_tx) begin
        read_pointer <= '0;
        read_limit <= {1'b0, threshold};
        fwd_rptr_gray <= '0;
      end else if (advance) begin
        read_pointer <= read_pointer_step;
        read_limit <= limit_step;
        fwd_rptr_gray <= read_gray_step;
      end else begin
        read_limit <= limit_hold;
      end
    end
  end

  // MAP CAPTURE
  // The map entry is stable only below the synchronized write pointer, so it
  // is taken with the read.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      map_start <= 1'b0;
      map_start_col <= '0;
      map_end <= 1'b0;
      map_end_lane <= '0;
      map_bad <= 1'b0;
    end else if (advance) begin
      map_start <= fwd_map_start;
      map_start_col <= fwd_map_start_col;
      map_end <= fwd_map_end;
      map_end_lane <= fwd_map_end_lane;
      map_bad <= fwd_map_bad;
    end
  end

  // WORD TAGS
  // Aligned with fwd_rd_data: the word read at edge n is tagged from edge n + 1.
  // A split word is tagged twice, first as the close and then, with
  // word_repeat, as the start.
  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      word_valid <= 1'b0;
      word_open_in <= 1'b0;
      word_start <= 1'b0;
      word_start_col <= '0;
      word_close <= 1'b0;
      word_fragment <= 1'b0;
      word_end_lane <= '0;
      word_bad <= 1'b0;
      word_open_out <= 1'b0;
      word_repeat <= 1'b0;
    end else begin
      word_valid <= (read_valid || split_second) && !frame_abort;
      word_open_in <= frame_open && !split_second;
      word_start <= map_start && !split_pause;
      word_start_col <= map_start_col;
      word_close <= next_close && !split_second;
      word_fragment <= fragment_end;
      word_end_lane <= next_end_lane;
      word_bad <= next_bad;
      word_open_out <= open_after_word && !split_pause;
      word_repeat <= split_second;
    end
  end

endmodule
