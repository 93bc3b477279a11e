// Forward FIFO writer: idle-column deletion, one word a cycle, boundary maps.
module fxu_fwd_writer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         flush,
  input  logic [8:0]   hop_delay,

  // writer stage
  input  logic [127:0] word,
  input  logic [3:0]   deletable,
  input  logic         start,
  input  logic [1:0]   start_column,
  input  logic         forward,
  input  logic         end_a,
  input  logic [3:0]   end_a_lane,
  input  logic         end_a_bad,
  input  logic         end_b,
  input  logic [3:0]   end_b_lane,

  output logic         fwd_wr_en,
  output logic [8:0]   fwd_wr_addr,
  output logic [127:0] fwd_wr_data,
  output logic [9:0]   fwd_wptr_gray,
  input  logic [9:0]   fwd_rptr_gray,
  input  logic [8:0]   fwd_map_rd_addr,
  output logic         fwd_map_start,
  output logic [1:0]   fwd_map_start_col,
  output logic         fwd_map_end,
  output logic [3:0]   fwd_map_end_lane,
  output logic         fwd_map_bad,

  output logic         event_fwd_frame,
  output logic         event_column_delete,
  output logic         event_fwd_overflow
);

  // The read threshold is T = H - 13. The constant must equal
  // PIPELINE_LATENCY in fxu_fwd_reader, or the reader inserts idle words while
  // the writer deletes columns. The receive part of the latency is 6 cycles
  // (input register, decode, match priority, hold, column deletion and write
  // staging), and the Gray pointer counts a word one edge after its staging.
  localparam logic [9:0] PIPELINE_CYCLES = 10'd13;
  localparam logic [9:0] DELETE_MARGIN = 10'd4;

  typedef struct packed {
    logic [31:0] data;
    logic        start;
    logic        stop;
    logic [1:0]  stop_lane;
    logic        bad;
  } column_t;

  // OCCUPANCY
  // Each stage does one 10-bit subtraction or compare. Both pointers of the
  // deletion view are sampled in the same cycle, so the view is as late as
  // the threshold margin assumes. The full flag is conservative.
  logic [9:0] rptr_gray_sync;
  logic [9:0] rptr_binary;
  logic [9:0] rptr;
  logic [9:0] wptr;
  logic [9:0] wptr_published;
  logic [9:0] used;
  logic [9:0] view;
  logic [9:0] delete_threshold;
  logic       delete_request;
  logic       full;
  logic       write;

  fxu_sync #(
    .WIDTH (10)
  ) u_rptr_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in (fwd_rptr_gray),
    .sync_out (rptr_gray_sync)
  );

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      rptr_binary[index] = ^(rptr_gray_sync >> index);
    end
  end

  assign used = wptr - rptr;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rptr <= '0;
      view <= '0;
      delete_threshold <= '0;
      delete_request <= 1'b0;
      full <= 1'b0;
    end else begin
      rptr <= flush ? 10'd0 : rptr_binary;
      view <= flush ? 10'd0 : wptr_published - rptr;
      delete_threshold <= {1'b0, hop_delay} - PIPELINE_CYCLES + DELETE_MARGIN;
      delete_request <= !flush && view > delete_threshold;
      full <= !flush && (used[9] || (write && used == 10'd511));
    end
  end

  // MARKS
  // The writer stage knows whether a start is forwarded. Every frame end is
  // passed on, and the resolution below keeps only ends of stored frames.
  column_t [3:0] in_columns;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      in_columns[column].data = word[32*column +: 32];
      in_columns[column].start = start && forward && start_column == 2'(column);
      in_columns[column].stop = (end_a && end_a_lane[3:2] == 2'(column)) || (end_b && end_b_lane[3:2] == 2'(column));
      in_columns[column].stop_lane = (end_a && end_a_lane[3:2] == 2'(column)) ? end_a_lane[1:0] : end_b_lane[1:0];
      in_columns[column].bad = (end_a && end_a_lane[3:2] == 2'(column)) ? end_a_bad : 1'b1;
    end
  end

  // COLUMN DELETION
  // Up to three columns wait in held_columns. With a deletion and nothing
  // held, three columns stay behind and the write is skipped.
  column_t [2:0] held_columns;
  logic [1:0]    held_count;
  logic [3:0]    delete_onehot;
  logic          deleting;
  column_t [3:0] kept;
  column_t [6:0] queue;
  logic [2:0]    queue_count;
  logic          word_ready;
  column_t [3:0] out_columns;
  column_t [2:0] held_next;
  logic [1:0]    held_count_next;

  always_comb begin
    delete_onehot = delete_request ? deletable & ~(deletable << 1) & ~(deletable << 2) & ~(deletable << 3) : 4'b0000;
    deleting = |delete_onehot;
    kept = in_columns;
    for (int column = 0; column < 3; column++) begin
      if (|(delete_onehot & 4'((2 << column) - 1))) begin
        kept[column] = in_columns[column+1];
      end
    end
    kept[3] = in_columns[3];
    queue = '0;
    for (int index = 0; index < 7; index++) begin
      if (index < held_count) begin
        queue[index] = held_columns[index];
      end else if (index - int'(held_count) < 4) begin
        queue[index] = kept[index - int'(held_count)];
      end
    end
    queue_count = {1'b0, held_count} + (deleting ? 3'd3 : 3'd4);
    word_ready = queue_count >= 3'd4;
    out_columns = queue[3:0];
    held_next = word_ready ? queue[6:4] : queue[2:0];
    held_count_next = word_ready ? 2'(queue_count - 3'd4) : 2'd3;
  end

  // RESOLUTION
  // A stored word holds one start and one end. With a frame open, its end is
  // the first end in the word. The last start is kept unless its frame also
  // ends in the word while another end is kept.
  logic       stored_open;
  logic [3:0] column_start;
  logic [3:0] column_stop;
  logic [3:0] first_stop;
  logic [3:0] last_start;
  logic [3:0] stop_after_start;
  logic [3:0] first_stop_after_start;
  logic       keep_start;
  logic       keep_stop;
  logic [3:0] stop_select;
  logic       out_start;
  logic [1:0] out_start_column;
  logic       out_stop;
  logic [3:0] out_stop_lane;
  logic       out_bad;
  logic       stored_open_next;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_start[column] = out_columns[column].start;
      column_stop[column] = out_columns[column].stop;
    end
    first_stop = column_stop & ~(column_stop << 1) & ~(column_stop << 2) & ~(column_stop << 3);
    last_start = column_start & ~(column_start >> 1) & ~(column_start >> 2) & ~(column_start >> 3);
    stop_after_start[0] = column_stop[0] && last_start[0];
    for (int column = 1; column < 4; column++) begin
      stop_after_start[column] = column_stop[column] && (|(last_start & 4'((2 << column) - 1)));
    end
    first_stop_after_start = stop_after_start & ~(stop_after_start << 1) & ~(stop_after_start << 2) & ~(stop_after_start << 3);

    if (stored_open) begin
      keep_stop = |first_stop;
      stop_select = first_stop;
      keep_start = |last_start && !(|stop_after_start && |(first_stop & ~stop_after_start));
    end else begin
      keep_start = |last_start;
      keep_stop = |first_stop_after_start;
      stop_select = first_stop_after_start;
    end

    out_start = keep_start;
    out_start_column = '0;
    for (int column = 0; column < 4; column++) begin
      if (last_start[column]) begin
        out_start_column = 2'(column);
      end
    end
    out_stop = keep_stop;
    out_stop_lane = '0;
    out_bad = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (stop_select[column]) begin
        out_stop_lane = {2'(column), out_columns[column].stop_lane};
        out_bad = out_columns[column].bad;
      end
    end

    if (keep_start) begin
      stored_open_next = !(|stop_after_start);
    end else begin
      stored_open_next = stored_open && !keep_stop;
    end
  end

  // LOST WORDS
  // A word dropped at a full FIFO leaves no mark in the maps, so the reader
  // would close its frame at the next stored end and send a good FCS over
  // the spliced bytes. After a forwarded frame loses a word, the next stored
  // end that closes the frame open before it is marked bad. A stored start
  // resynchronizes the reader, so it clears the mark too.
  logic lost;             // a forwarded frame lost a word since the last stored boundary
  logic stop_closes_open;

  assign stop_closes_open = keep_stop && !(keep_start && |(stop_select & stop_after_start));

  // STAGING
  assign write = word_ready && !full;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_columns <= '0;
      held_count <= '0;
      stored_open <= 1'b0;
      wptr <= '0;
      wptr_published <= '0;
      fwd_wptr_gray <= '0;
      fwd_wr_en <= 1'b0;
      fwd_wr_addr <= '0;
      event_fwd_frame <= 1'b0;
      event_column_delete <= 1'b0;
      event_fwd_overflow <= 1'b0;
    end else if (flush) begin
      held_columns <= '0;
      held_count <= '0;
      stored_open <= 1'b0;
      wptr <= '0;
      wptr_published <= '0;
      fwd_wptr_gray <= '0;
      fwd_wr_en <= 1'b0;
      fwd_wr_addr <= '0;
      event_fwd_frame <= 1'b0;
      event_column_delete <= 1'b0;
      event_fwd_overflow <= 1'b0;
    end else begin
      held_columns <= held_next;
      held_count <= held_count_next;
      if (word_ready) begin
        stored_open <= stored_open_next;
      end
      wptr <= wptr + {9'd0, write};
      wptr_published <= wptr;
      fwd_wptr_gray <= wptr ^ (wptr >> 1);
      fwd_wr_en <= write;
      fwd_wr_addr <= wptr[8:0];
      event_fwd_frame <= write && out_start;
      event_column_delete <= deleting;
      event_fwd_overflow <= word_ready && full;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lost <= 1'b0;
    end else if (flush) begin
      lost <= 1'b0;
    end else if (word_ready && full) begin
      lost <= lost || stored_open || keep_start || keep_stop;
    end else if (word_ready && (keep_start || keep_stop)) begin
      lost <= 1'b0;
    end
  end

  // The map entry goes with the staged word and is written at the edge that
  // publishes it, which keeps the resolution logic off the map's fan-out.
  logic       staged_start;
  logic [1:0] staged_start_column;
  logic       staged_stop;
  logic [3:0] staged_stop_lane;
  logic       staged_bad;

  always_ff @(posedge clock) begin
    for (int column = 0; column < 4; column++) begin
      fwd_wr_data[32*column +: 32] <= out_columns[column].data;
    end
    staged_start <= out_start;
    staged_start_column <= out_start_column;
    staged_stop <= out_stop;
    staged_stop_lane <= out_stop_lane;
    staged_bad <= out_bad || (lost && stop_closes_open);
  end

  // MAPS
  logic [511:0] map_start;
  logic [511:0] map_end;
  logic [1:0]   map_start_column [512];
  logic [3:0]   map_end_lane [512];
  logic [511:0] map_bad;

  // The reader reads an entry only below the published write pointer, so
  // the maps need no reset.
  always_ff @(posedge clock) begin
    if (fwd_wr_en) begin
      map_start[fwd_wr_addr] <= staged_start;
      map_start_column[fwd_wr_addr] <= staged_start_column;
      map_end[fwd_wr_addr] <= staged_stop;
      map_end_lane[fwd_wr_addr] <= staged_stop_lane;
      map_bad[fwd_wr_addr] <= staged_bad;
    end
  end

  assign fwd_map_start = map_start[fwd_map_rd_addr];
  assign fwd_map_start_col = map_start_column[fwd_map_rd_addr];
  assign fwd_map_end = map_end[fwd_map_rd_addr];
  assign fwd_map_end_lane = map_end_lane[fwd_map_rd_addr];
  assign fwd_map_bad = map_bad[fwd_map_rd_addr];

endmodule
