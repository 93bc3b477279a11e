// Extract FIFO writer: local eCPRI messages realigned to lane 0, cut-through.
module fxu_ext_writer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         flush,

  // writer stage and the next word
  input  logic [127:0] word,
  input  logic [127:0] next_word,
  input  logic         start,
  input  logic         local_frame,
  input  logic [2:0]   position,          // start column plus VLAN tags
  input  logic [15:0]  payload_size,
  input  logic         frame_end,         // /T/ or cutting /S/ of the frame in progress
  input  logic         frame_bad,
  input  logic         next_frame_end,
  input  logic [3:0]   next_frame_end_lane,
  input  logic         after_frame_end,
  input  logic [3:0]   after_frame_end_lane,
  input  logic         later_frame_end,
  input  logic [3:0]   later_frame_end_lane,

  output logic         ext_wr_en,
  output logic [7:0]   ext_wr_addr,
  output logic [127:0] ext_wr_data,
  output logic [8:0]   ext_wptr_gray,
  input  logic [8:0]   ext_rptr_gray,
  input  logic [7:0]   ext_map_rd_addr,
  output logic         ext_map_end,
  output logic         ext_map_error,

  output logic         event_ext_message,
  output logic         event_ext_drop
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACTIVE,
    VERDICT
  } state_t;

  // POINTERS
  logic [8:0] rptr_gray_sync;
  logic [8:0] rptr_binary;
  logic [8:0] rptr;
  logic [8:0] wptr;               // words written
  logic [8:0] wptr_published;
  logic       full;

  fxu_sync #(
    .WIDTH (9)
  ) u_rptr_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in (ext_rptr_gray),
    .sync_out (rptr_gray_sync)
  );

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      rptr_binary[index] = ^(rptr_gray_sync >> index);
    end
  end

  // The full flag is registered from the pointers of the cycle before, so
  // it is set one write early at worst.
  logic [8:0] used;
  logic       write;

  assign used = wptr - rptr;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rptr <= '0;
      full <= 1'b0;
    end else begin
      rptr <= flush ? 9'd0 : rptr_binary;
      full <= !flush && (used[8] || (write && used == 9'd255));
    end
  end

  // MESSAGE
  // The eCPRI header starts 4 * position + 22 bytes after the start word's
  // lane 0, one or two words later at byte 2, 6, 10 or 14.
  state_t      state;
  logic [1:0]  shift;             // byte offset / 4 in the low word
  logic [16:0] remaining;
  logic        remaining_last;    // at most 16 bytes left
  logic        first_word;
  logic [3:0]  start_columns;
  logic        begin_message;
  logic [1:0]  shift_next;

  assign start_columns = 4'd5 + {1'b0, position};

  // A start in the writer stage comes after the end of the frame before, so a
  // message in progress always ends in that cycle.
  assign begin_message = start && local_frame && (state == IDLE || frame_end);
  assign shift_next = begin_message ? start_columns[1:0] : shift;

  // FRAME BYTES
  // Message bytes that the frame still holds in next cycle's candidate word,
  // found from the end positions one word ahead of the writer stage. The last
  // payload byte lies five bytes before the /T/ or cutting /S/.
  logic [5:0] end_position;
  logic       end_seen;
  logic [5:0] byte_base;
  logic [4:0] frame_bytes_next;
  logic [4:0] frame_bytes;

  always_comb begin
    end_seen = 1'b1;
    if (next_frame_end) begin
      end_position = {2'b00, next_frame_end_lane};
    end else if (after_frame_end) begin
      end_position = 6'd16 + {2'b00, after_frame_end_lane};
    end else if (later_frame_end) begin
      end_position = 6'd32 + {2'b00, later_frame_end_lane};
    end else begin
      end_position = 6'd63;
      end_seen = 1'b0;
    end
    byte_base = {2'b00, shift_next, 2'b10} + 6'd4;
    if (!end_seen || end_position >= byte_base + 6'd16) begin
      frame_bytes_next = 5'd16;
    end else if (end_position > byte_base) begin
      frame_bytes_next = 5'(end_position - byte_base);
    end else begin
      frame_bytes_next = 5'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_bytes <= '0;
    end else begin
      frame_bytes <= frame_bytes_next;
    end
  end

  logic [4:0] message_bytes;
  logic       complete;
  logic       last_word;
  logic       cut_here;
  logic       cut_before;

  always_comb begin
    message_bytes = remaining_last ? remaining[4:0] : 5'd16;
    complete = frame_bytes >= message_bytes;
    last_word = complete && remaining_last;
    cut_here = !complete && frame_bytes != 5'd0;
    cut_before = !complete && frame_bytes == 5'd0;
  end

  // REALIGNMENT
  logic [255:0] pair;
  logic [127:0] aligned;

  assign pair = {next_word, word};
  assign aligned = pair[8*({shift, 2'b10}) +: 128];

  // CONTROL
  logic       mark;
  logic       mark_error;
  logic       write_end;
  logic       write_error;
  logic       drop;
  logic       hold_last;
  state_t     state_next;
  logic [1:0] lag;               // written words not yet published
  logic       publish;

  always_comb begin
    write = 1'b0;
    mark = 1'b0;
    mark_error = 1'b0;
    write_end = 1'b0;
    write_error = 1'b0;
    drop = 1'b0;
    state_next = state;
    case (state)
      WAIT: begin
        state_next = ACTIVE;
      end
      ACTIVE: begin
        if (cut_before) begin
          mark = 1'b1;
          mark_error = 1'b1;
          state_next = IDLE;
        end else if (full) begin
          // a full FIFO cuts the message after its last written word or drops it whole
          mark = !first_word;
          mark_error = 1'b1;
          drop = 1'b1;
          state_next = IDLE;
        end else begin
          write = 1'b1;
          write_end = last_word || cut_here;
          write_error = cut_here || (last_word && frame_end && frame_bad);
          if (cut_here || (last_word && frame_end)) begin
            state_next = IDLE;
          end else if (last_word) begin
            state_next = VERDICT;
          end
        end
      end
      VERDICT: begin
        if (frame_end) begin
          mark = 1'b1;
          mark_error = frame_bad;
          state_next = IDLE;
        end
      end
      default: begin
      end
    endcase
    // The last written word stays unpublished until its end and error bits
    // are final. The pointer moves at most one word a cycle.
    hold_last = (state_next == ACTIVE && (!first_word || write)) || state_next == VERDICT;
    publish = {1'b0, lag} + {2'b00, write} > {2'b00, hold_last};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      shift <= '0;
      remaining <= '0;
      remaining_last <= 1'b0;
      first_word <= 1'b0;
      wptr <= '0;
      lag <= '0;
      wptr_published <= '0;
      ext_wptr_gray <= '0;
      ext_wr_en <= 1'b0;
      ext_wr_addr <= '0;
      event_ext_message <= 1'b0;
      event_ext_drop <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      first_word <= 1'b0;
      wptr <= '0;
      lag <= '0;
      wptr_published <= '0;
      ext_wptr_gray <= '0;
      ext_wr_en <= 1'b0;
      ext_wr_addr <= '0;
      event_ext_message <= 1'b0;
      event_ext_drop <= 1'b0;
    end else begin
      shift <= shift_next;
      if (begin_message) begin
        state <= start_columns[3:2] == 2'd1 ? ACTIVE : WAIT;
        remaining <= {1'b0, payload_size} + 17'd4;
        remaining_last <= payload_size <= 16'd12;
        first_word <= 1'b1;
      end else begin
        state <= state_next;
        if (write) begin
          remaining <= remaining - 17'd16;
          remaining_last <= remaining <= 17'd32;
          first_word <= 1'b0;
        end
      end
      wptr <= wptr + {8'd0, write};
      lag <= lag + {1'b0, write} - {1'b0, publish};
      wptr_published <= wptr_published + {8'd0, publish};
      ext_wptr_gray <= wptr_published ^ (wptr_published >> 1);
      ext_wr_en <= write;
      ext_wr_addr <= wptr[7:0];
      event_ext_message <= write && first_word;
      event_ext_drop <= drop;
    end
  end

  always_ff @(posedge clock) begin
    ext_wr_data <= aligned;
  end

  // MAPS
  // Map writes are staged one cycle, as is the Gray pointer that publishes
  // them.
  logic [255:0] map_end;
  logic [255:0] map_error;
  logic         map_write;
  logic [7:0]   map_address;
  logic         map_end_value;
  logic         map_error_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      map_write <= 1'b0;
    end else begin
      map_write <= !flush && (write || mark);
    end
  end

  always_ff @(posedge clock) begin
    map_address <= write ? wptr[7:0] : wptr[7:0] - 8'd1;
    map_end_value <= write ? write_end : 1'b1;
    map_error_value <= write ? write_error : mark_error;
  end

  always_ff @(posedge clock) begin
    if (map_write) begin
      map_end[map_address] <= map_end_value;
      map_error[map_address] <= map_error_value;
    end
  end

  assign ext_map_end = map_end[ext_map_rd_addr];
  assign ext_map_error = map_error[ext_map_rd_addr];

endmodule
