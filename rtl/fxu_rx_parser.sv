// Receive parser: frame delineation, header fields and frame verdicts.
module fxu_rx_parser (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_ctrl,

  // FCS engine, first parse stage
  output logic [127:0] crc_word,
  output logic [15:0]  crc_lanes,
  output logic [15:0]  crc_invert,
  output logic         crc_init,
  output logic         crc_check,
  output logic [3:0]   crc_check_lane,
  output logic         crc_aux,
  output logic [2:0]   crc_aux_lanes,
  input  logic         fcs_bad,

  // match: compare stage and priority stage
  output logic [15:0]  match_eaxc,
  output logic         match_classify,

  // header of the frame starting in the writer stage
  output logic [2:0]   header_position,
  output logic [15:0]  header_payload_size,
  output logic         rewrite_ok,
  output logic [23:0]  rewrite_fields,

  // writer stage
  output logic [127:0] stage_data,
  output logic [127:0] stage_next_data,
  output logic [3:0]   stage_deletable,
  output logic         stage_start,
  output logic [1:0]   stage_start_column,
  output logic         stage_end_a,
  output logic [3:0]   stage_end_a_lane,
  output logic         stage_end_a_bad,
  output logic         stage_end_b,
  output logic [3:0]   stage_end_b_lane,

  // frame in progress: end position, writer stage and three words ahead
  output logic         frame_end,
  output logic         frame_bad,
  output logic         next_frame_end,
  output logic [3:0]   next_frame_end_lane,
  output logic         after_frame_end,
  output logic [3:0]   after_frame_end_lane,
  output logic         later_frame_end,
  output logic [3:0]   later_frame_end_lane,

  output logic         event_rx_frame,
  output logic         event_rx_bad_fcs,
  output logic         event_rx_runt,
  output logic         event_rx_error
);

  localparam logic [7:0] CHAR_IDLE = 8'h07;
  localparam logic [7:0] CHAR_START = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [6:0] AGE_LIMIT = 7'd80;

  // Per-word record. "a" is the frame in progress at the start of the word,
  // "b" the frame whose /S/ is accepted in the word (at most one).
  typedef struct packed {
    logic       a_end;           // /T/ or cutting /S/ of frame a
    logic [3:0] a_end_lane;
    logic       a_cut;
    logic       a_terminate;
    logic [7:0] a_end_offset;    // from the frame's /S/, saturated
    logic       a_error;
    logic       a_runt;
    logic       a_short;         // fewer than four data bytes
    logic       b_start;
    logic [1:0] b_column;
    logic       b_end;
    logic [3:0] b_end_offset;
    logic       b_error;
    logic       b_short;
    logic       fwd_end_a;       // forward map end of frame a
    logic [3:0] fwd_end_a_lane;
    logic       fwd_end_a_cut;
    logic       fwd_end_b;       // forward map end of frame b
    logic [3:0] fwd_end_b_lane;
    logic [3:0] deletable;
  } word_record_t;

  // INPUT REGISTER
  logic [127:0] in_data;
  logic [15:0]  in_ctrl;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_data <= {16{CHAR_IDLE}};
      in_ctrl <= '1;
    end else begin
      in_data <= rx_data;
      in_ctrl <= rx_ctrl;
    end
  end

  // LANE DECODE
  logic [15:0] lane_idle;
  logic [15:0] lane_start;
  logic [15:0] lane_terminate;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_idle[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == CHAR_IDLE;
      lane_start[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == CHAR_START;
      lane_terminate[lane] = in_ctrl[lane] && in_data[8*lane +: 8] == CHAR_TERMINATE;
    end
  end

  // DELINEATION
  logic       in_frame;
  logic [6:0] frame_age;        // bytes of frame a before this word
  logic       frame_error;
  logic [1:0] gap_columns;      // gap columns since the last /T/ column, saturated

  logic [15:0]  terminate_seen;
  logic [15:0]  cut_lanes;
  logic [15:0]  a_stop;
  logic [15:0]  a_stop_seen;
  logic [15:0]  a_lanes;
  logic [15:0]  a_end_onehot;
  logic         a_end;
  logic         a_cut;
  logic         a_terminate;
  logic [3:0]   a_end_lane;
  logic         a_error;
  logic [7:0]   a_end_offset;
  logic [3:0]   b_candidates;
  logic [3:0]   b_onehot;
  logic         b_start;
  logic [1:0]   b_column;
  logic [15:0]  b_after;
  logic [15:0]  b_stop;
  logic [15:0]  b_stop_seen;
  logic [15:0]  b_lanes;
  logic         b_end;
  logic [3:0]   b_end_lane;
  logic [3:0]   b_end_offset;
  logic         b_error;
  logic [3:0]   end_columns;
  logic [3:0]   column_outside;
  logic [3:0]   deletable;
  logic         a_continues;
  logic         b_continues;
  logic [15:0]  a_data_lanes;
  logic [15:0]  a_invert_lanes;
  logic         a_init;
  logic [15:0]  b_data_lanes;
  logic [15:0]  b_invert_lanes;
  logic         crc_use_b;
  logic [1:0]   gap_columns_next;
  word_record_t parse;

  always_comb begin
    terminate_seen = lane_terminate;
    for (int span = 1; span < 16; span = span * 2) begin
      terminate_seen = terminate_seen | (terminate_seen << span);
    end

    // A /S/ cuts frame a when it lies past the frame's first eight bytes
    // and before any /T/. The frame age is at least four inside a frame.
    cut_lanes = '0;
    for (int column = 0; column < 4; column++) begin
      cut_lanes[4*column] = lane_start[4*column] && !terminate_seen[4*column] && (column != 0 || frame_age >= 7'd8);
    end

    a_stop = in_frame ? (lane_terminate | cut_lanes) : 16'h0;
    a_stop_seen = a_stop;
    for (int span = 1; span < 16; span = span * 2) begin
      a_stop_seen = a_stop_seen | (a_stop_seen << span);
    end
    a_lanes = in_frame ? ~a_stop_seen : 16'h0;
    a_end_onehot = a_stop & ~(a_stop_seen << 1);
    a_end = |a_stop;
    a_cut = |(a_end_onehot & cut_lanes);
    a_terminate = a_end && !a_cut;
    a_end_lane = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (a_end_onehot[lane]) begin
        a_end_lane = 4'(lane);
      end
    end
    a_error = frame_error | (|(in_ctrl & a_lanes));
    a_end_offset = {1'b0, frame_age} + {4'b0000, a_end_lane};

    // The first /S/ in a start lane outside frame a opens frame b. A later
    // /S/ in the same word counts as an error character of frame b.
    for (int column = 0; column < 4; column++) begin
      b_candidates[column] = lane_start[4*column] && !a_lanes[4*column];
    end
    b_onehot = b_candidates & ~(b_candidates << 1) & ~(b_candidates << 2) & ~(b_candidates << 3);
    b_start = |b_candidates;
    b_column = '0;
    for (int column = 0; column < 4; column++) begin
      if (b_onehot[column]) begin
        b_column = 2'(column);
      end
    end
    b_after = '0;
    for (int column = 0; column < 4; column++) begin
      b_after[4*column+1] = b_onehot[column];
    end
    for (int span = 1; span < 16; span = span * 2) begin
      b_after = b_after | (b_after << span);
    end
    b_stop = lane_terminate & b_after;
    b_stop_seen = b_stop;
    for (int span = 1; span < 16; span = span * 2) begin
      b_stop_seen = b_stop_seen | (b_stop_seen << span);
    end
    b_lanes = b_after & ~b_stop_seen;
    b_end = |b_stop;
    b_end_lane = '0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (b_stop[lane]) begin
        b_end_lane = 4'(lane);
      end
    end
    b_end_offset = b_end_lane - {b_column, 2'b00};
    b_error = |(in_ctrl & b_lanes);

    // An idle column may be deleted when it lies outside every frame and at
    // least one whole column after the column of the /T/ that opened the gap.
    end_columns = '0;
    for (int column = 0; column < 4; column++) begin
      end_columns[column] = (a_terminate && a_end_lane[3:2] == 2'(column)) || (b_end && b_end_lane[3:2] == 2'(column));
    end
    for (int column = 0; column < 4; column++) begin
      column_outside[column] = &lane_idle[4*column +: 4] && !(|a_lanes[4*column +: 4]) && !(|b_lanes[4*column +: 4]);
    end
    deletable[0] = column_outside[0] && gap_columns == 2'd2;
    deletable[1] = column_outside[1] && !end_columns[0] && gap_columns != 2'd0;
    deletable[2] = column_outside[2] && !end_columns[1];
    deletable[3] = column_outside[3] && !end_columns[2];

    a_continues = in_frame && !a_end;
    b_continues = b_start && !b_end;
    if (a_continues || b_continues) begin
      gap_columns_next = 2'd0;
    end else if (end_columns[3]) begin
      gap_columns_next = 2'd1;
    end else begin
      gap_columns_next = 2'd2;
    end

    // CRC lanes carry the frame data from the destination address on, with
    // the first four bytes inverted so that the engine starts from zero.
    a_data_lanes = '0;
    a_invert_lanes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      a_data_lanes[lane] = a_lanes[lane] && (frame_age >= 7'd8 || lane >= 4);
      a_invert_lanes[lane] = a_lanes[lane] && ((frame_age == 7'd8 && lane < 4) || (frame_age == 7'd4 && lane >= 4 && lane < 8));
    end
    a_init = in_frame && (frame_age == 7'd4 || frame_age == 7'd8);
    b_data_lanes = '0;
    b_invert_lanes = '0;
    for (int lane = 8; lane < 16; lane++) begin
      b_data_lanes[lane] = b_lanes[lane] && (b_onehot[0] || (b_onehot[1] && lane >= 12));
      b_invert_lanes[lane] = b_lanes[lane] && ((b_onehot[0] && lane < 12) || (b_onehot[1] && lane >= 12));
    end
    crc_use_b = b_start && b_column <= 2'd1 && !(b_end && a_terminate);

    parse.a_end = a_end;
    parse.a_end_lane = a_end_lane;
    parse.a_cut = a_cut;
    parse.a_terminate = a_terminate;
    parse.a_end_offset = a_end_offset;
    parse.a_error = a_error;
    parse.a_runt = a_end_offset < 8'd72;
    parse.a_short = a_end_offset < 8'd12;
    parse.b_start = b_start;
    parse.b_column = b_column;
    parse.b_end = b_end;
    parse.b_end_offset = b_end_offset;
    parse.b_error = b_error;
    parse.b_short = b_end_offset < 4'd12;
    parse.fwd_end_a = a_terminate || (a_cut && a_end_lane != 4'd0);
    parse.fwd_end_a_lane = a_cut ? a_end_lane - 4'd4 : a_end_lane;
    parse.fwd_end_a_cut = a_cut;
    parse.fwd_end_b = b_end;
    parse.fwd_end_b_lane = b_end_lane;
    parse.deletable = deletable;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      frame_age <= '0;
      frame_error <= 1'b0;
      gap_columns <= 2'd2;
    end else begin
      in_frame <= a_continues || b_continues;
      if (a_continues) begin
        frame_age <= frame_age > AGE_LIMIT - 7'd16 ? AGE_LIMIT : frame_age + 7'd16;
        frame_error <= a_error;
      end else begin
        frame_age <= b_continues ? 7'd16 - {3'b000, b_column, 2'b00} : 7'd0;
        frame_error <= b_continues && b_error;
      end
      gap_columns <= gap_columns_next;
    end
  end

  // PARSE STAGES
  word_record_t record_1;
  word_record_t record_2;
  word_record_t record_3;
  logic [127:0] data_1;
  logic [127:0] data_2;
  logic [127:0] data_3;
  logic [127:0] data_4;
  logic [15:0]  crc_lanes_1;
  logic [15:0]  crc_invert_1;
  logic         crc_init_1;
  logic         crc_check_1;
  logic [3:0]   crc_check_lane_1;
  logic         crc_aux_1;
  logic [2:0]   crc_aux_lanes_1;
  logic         check_owner_b_1;
  logic         check_owner_b_2;
  logic         check_owner_b_3;
  logic         cut_at_column_0;
  word_record_t record_1_final;

  assign cut_at_column_0 = a_cut && a_end_lane == 4'd0;

  // A cut by a /S/ in lane 0 ends the cut frame in lane 12 of the previous
  // word, which is still in the first stage.
  always_comb begin
    record_1_final = record_1;
    if (cut_at_column_0) begin
      if (record_1.b_start && !record_1.b_end) begin
        record_1_final.fwd_end_b = 1'b1;
        record_1_final.fwd_end_b_lane = 4'd12;
      end else begin
        record_1_final.fwd_end_a = 1'b1;
        record_1_final.fwd_end_a_lane = 4'd12;
        record_1_final.fwd_end_a_cut = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_1 <= '0;
      record_2 <= '0;
      record_3 <= '0;
      crc_lanes_1 <= '0;
      crc_invert_1 <= '0;
      crc_init_1 <= 1'b0;
      crc_check_1 <= 1'b0;
      crc_check_lane_1 <= '0;
      crc_aux_1 <= 1'b0;
      crc_aux_lanes_1 <= '0;
      check_owner_b_1 <= 1'b0;
      check_owner_b_2 <= 1'b0;
      check_owner_b_3 <= 1'b0;
    end else begin
      record_1 <= parse;
      record_2 <= record_1_final;
      record_3 <= record_2;
      crc_lanes_1 <= crc_use_b ? b_data_lanes : a_data_lanes;
      crc_invert_1 <= crc_use_b ? b_invert_lanes : a_invert_lanes;
      crc_init_1 <= crc_use_b || a_init;
      crc_check_1 <= a_terminate || b_end;
      crc_check_lane_1 <= a_terminate ? a_end_lane : b_end_lane;
      crc_aux_1 <= a_terminate && crc_use_b;
      crc_aux_lanes_1 <= a_data_lanes[2:0];
      check_owner_b_1 <= !a_terminate && b_end;
      check_owner_b_2 <= check_owner_b_1;
      check_owner_b_3 <= check_owner_b_2;
    end
  end

  always_ff @(posedge clock) begin
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
    data_4 <= data_3;
  end

  assign crc_word = data_1;
  assign crc_lanes = crc_lanes_1;
  assign crc_invert = crc_invert_1;
  assign crc_init = crc_init_1;
  assign crc_check = crc_check_1;
  assign crc_check_lane = crc_check_lane_1;
  assign crc_aux = crc_aux_1;
  assign crc_aux_lanes = crc_aux_lanes_1;

  // HEADER FIELDS
  // In the compare stage the frame's start word is in stage 2, and bytes 16
  // to 47 after it are in stage 1 and the input register.
  // The tag tests at every start column and the fields for 0, 1 and 2 tags
  // are formed side by side, so that only a select follows the tag test on
  // the way to the match compare. Tag tests in the word after the start word
  // are made a cycle ahead, and the start column travels one-hot.
  logic [7:0]  header_window [32];
  logic [3:0]  start_onehot_1;
  logic [3:0]  start_onehot_2;
  logic [2:0]  tag_ahead;
  logic [3:0]  outer_is_tag;
  logic [3:0]  inner_is_tag;
  logic        tag_outer;
  logic        tag_inner;
  logic [1:0]  tag_count;
  logic [2:0]  position;
  logic [15:0] ether_type_candidate [3];
  logic [7:0]  message_type_candidate [3];
  logic [15:0] payload_size_candidate [3];
  logic [15:0] eaxc_candidate [3];
  logic [15:0] ether_type;
  logic [7:0]  message_type;
  logic [15:0] payload_size;
  logic [15:0] eaxc;

  function automatic logic is_tag(input logic [7:0] high, input logic [7:0] low);
    return {high, low} == 16'h8100 || {high, low} == 16'h88A8;
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_onehot_1 <= '0;
      start_onehot_2 <= '0;
      tag_ahead <= '0;
    end else begin
      start_onehot_1 <= b_onehot;
      start_onehot_2 <= start_onehot_1;
      for (int index = 0; index < 3; index++) begin
        tag_ahead[index] <= is_tag(in_data[8*(4*index+4) +: 8], in_data[8*(4*index+5) +: 8]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      header_window[index] = data_1[8*index +: 8];
      header_window[index+16] = in_data[8*index +: 8];
    end
    outer_is_tag = {is_tag(header_window[16], header_window[17]), tag_ahead};
    inner_is_tag = {is_tag(header_window[20], header_window[21]), is_tag(header_window[16], header_window[17]), tag_ahead[2:1]};
    tag_outer = |(outer_is_tag & start_onehot_2);
    tag_inner = |(inner_is_tag & start_onehot_2);
    tag_count = tag_outer ? (tag_inner ? 2'd2 : 2'd1) : 2'd0;
    position = {1'b0, record_2.b_column} + {1'b0, tag_count};
    for (int tags = 0; tags < 3; tags++) begin
      ether_type_candidate[tags] = '0;
      message_type_candidate[tags] = '0;
      payload_size_candidate[tags] = '0;
      eaxc_candidate[tags] = '0;
      for (int column = 0; column < 4; column++) begin
        if (start_onehot_2[column]) begin
          ether_type_candidate[tags] = {header_window[4*(column+tags) + 4], header_window[4*(column+tags) + 5]};
          message_type_candidate[tags] = header_window[4*(column+tags) + 7];
          payload_size_candidate[tags] = {header_window[4*(column+tags) + 8], header_window[4*(column+tags) + 9]};
          eaxc_candidate[tags] = {header_window[4*(column+tags) + 10], header_window[4*(column+tags) + 11]};
        end
      end
    end
    ether_type = ether_type_candidate[tag_count];
    message_type = message_type_candidate[tag_count];
    payload_size = payload_size_candidate[tag_count];
    eaxc = eaxc_candidate[tag_count];
  end

  assign match_eaxc = eaxc;

  logic        header_eligible_3;
  logic        header_cplane_3;
  logic [1:0]  header_tags_3;
  logic [2:0]  header_position_3;
  logic [15:0] header_size_3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_eligible_3 <= 1'b0;
      header_cplane_3 <= 1'b0;
      header_tags_3 <= '0;
      header_position_3 <= '0;
      header_size_3 <= '0;
    end else begin
      header_eligible_3 <= ether_type == 16'hAEFE && (message_type == 8'd0 || message_type == 8'd2);
      header_cplane_3 <= message_type == 8'd2;
      header_tags_3 <= tag_count;
      header_position_3 <= position;
      header_size_3 <= payload_size;
    end
  end

  // Priority stage: start word in stage 3. A frame that ends before the last
  // eAxC byte is forwarded only.
  logic [7:0] eaxc_last;
  logic       ends_before_eaxc;
  logic [7:0] rewrite_window [48];
  logic [23:0] fields;

  always_comb begin
    eaxc_last = 8'd27 + {4'b0000, header_tags_3, 2'b00};
    ends_before_eaxc = (record_3.b_end && {4'b0000, record_3.b_end_offset} <= eaxc_last)
                    || (!record_3.b_end && record_2.a_end && record_2.a_end_offset <= eaxc_last)
                    || (!record_3.b_end && !record_2.a_end && record_1.a_end && record_1.a_end_offset <= eaxc_last);
    for (int index = 0; index < 16; index++) begin
      rewrite_window[index] = data_2[8*index +: 8];
      rewrite_window[index+16] = data_1[8*index +: 8];
      rewrite_window[index+32] = in_data[8*index +: 8];
    end
    fields = {rewrite_window[4*header_position_3 + 17], rewrite_window[4*header_position_3 + 16], rewrite_window[4*header_position_3 + 15]};
  end

  assign match_classify = header_eligible_3 && !ends_before_eaxc;

  logic        header_cplane_4;
  logic [1:0]  header_tags_4;
  logic [2:0]  header_position_4;
  logic [15:0] header_size_4;
  logic [23:0] fields_4;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      header_cplane_4 <= 1'b0;
      header_tags_4 <= '0;
      header_position_4 <= '0;
      header_size_4 <= '0;
      fields_4 <= '0;
    end else begin
      header_cplane_4 <= header_eligible_3 && header_cplane_3;
      header_tags_4 <= header_tags_3;
      header_position_4 <= header_position_3;
      header_size_4 <= header_size_3;
      fields_4 <= fields;
    end
  end

  // Rewrite stage: start word in stage 4. The frame must reach byte 3 of the
  // application header.
  typedef struct packed {
    logic       a_end;
    logic       b_start;
    logic [1:0] b_column;
    logic       b_end;
    logic       b_error;
    logic       fwd_end_a;
    logic [3:0] fwd_end_a_lane;
    logic       fwd_end_b;
    logic [3:0] fwd_end_b_lane;
    logic [3:0] deletable;
  } stage_record_t;

  stage_record_t record_4;
  logic [7:0]   rewrite_last;
  logic         ends_before_rewrite;

  always_comb begin
    rewrite_last = 8'd33 + {4'b0000, header_tags_4, 2'b00};
    ends_before_rewrite = record_4.b_end
                       || (record_3.a_end && record_3.a_end_offset <= rewrite_last)
                       || (!record_3.a_end && record_2.a_end && record_2.a_end_offset <= rewrite_last)
                       || (!record_3.a_end && !record_2.a_end && record_1.a_end && record_1.a_end_offset <= rewrite_last);
  end

  assign header_position = header_position_4;
  assign header_payload_size = header_size_4;
  assign rewrite_ok = header_cplane_4 && !ends_before_rewrite;
  assign rewrite_fields = fields_4;

  // VERDICTS
  logic a_fcs_bad;
  logic a_bad;
  logic b_fcs_bad;

  always_comb begin
    a_fcs_bad = record_3.a_short || (fcs_bad && !check_owner_b_3);
    a_bad = record_3.a_cut || record_3.a_error || record_3.a_runt || a_fcs_bad;
    b_fcs_bad = record_3.b_short || (fcs_bad && check_owner_b_3);
  end

  logic a_bad_4;
  logic b_fcs_bad_4;
  logic fwd_end_a_bad_4;
  logic b_event_bad_fcs;
  logic b_event_runt;
  logic b_event_error;
  logic a_event_bad_fcs;
  logic a_event_runt;
  logic a_event_error;
  logic frame_event;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_4 <= '0;
      a_bad_4 <= 1'b0;
      b_fcs_bad_4 <= 1'b0;
      fwd_end_a_bad_4 <= 1'b0;
      a_event_bad_fcs <= 1'b0;
      a_event_runt <= 1'b0;
      a_event_error <= 1'b0;
      b_event_bad_fcs <= 1'b0;
      b_event_runt <= 1'b0;
      b_event_error <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      record_4.a_end <= record_3.a_end;
      record_4.b_start <= record_3.b_start;
      record_4.b_column <= record_3.b_column;
      record_4.b_end <= record_3.b_end;
      record_4.b_error <= record_3.b_error;
      record_4.fwd_end_a <= record_3.fwd_end_a;
      record_4.fwd_end_a_lane <= record_3.fwd_end_a_lane;
      record_4.fwd_end_b <= record_3.fwd_end_b;
      record_4.fwd_end_b_lane <= record_3.fwd_end_b_lane;
      record_4.deletable <= record_3.deletable;
      a_bad_4 <= a_bad;
      b_fcs_bad_4 <= b_fcs_bad;
      fwd_end_a_bad_4 <= record_3.fwd_end_a_cut || a_bad;
      a_event_bad_fcs <= record_3.a_terminate && a_fcs_bad;
      a_event_runt <= record_3.a_terminate && record_3.a_runt;
      a_event_error <= record_3.a_end && (record_3.a_error || record_3.a_cut);
      // A frame that starts and ends in one word reports a cycle later, so
      // that its events never coincide with those of the frame before it.
      b_event_bad_fcs <= record_4.b_end && b_fcs_bad_4;
      b_event_runt <= record_4.b_end;
      b_event_error <= record_4.b_end && record_4.b_error;
      frame_event <= record_1.b_start;
    end
  end

  assign event_rx_frame = frame_event;
  assign event_rx_bad_fcs = a_event_bad_fcs || b_event_bad_fcs;
  assign event_rx_runt = a_event_runt || b_event_runt;
  assign event_rx_error = a_event_error || b_event_error;

  // WRITER STAGE
  assign stage_data = data_4;
  assign stage_next_data = data_3;
  assign stage_deletable = record_4.deletable;
  assign stage_start = record_4.b_start;
  assign stage_start_column = record_4.b_column;
  assign stage_end_a = record_4.fwd_end_a;
  assign stage_end_a_lane = record_4.fwd_end_a_lane;
  assign stage_end_a_bad = fwd_end_a_bad_4;
  assign stage_end_b = record_4.fwd_end_b;
  assign stage_end_b_lane = record_4.fwd_end_b_lane;
  assign frame_end = record_4.a_end;
  assign frame_bad = a_bad_4;
  assign next_frame_end = record_3.a_end;
  assign next_frame_end_lane = record_3.a_end_lane;
  assign after_frame_end = record_2.a_end;
  assign after_frame_end_lane = record_2.a_end_lane;
  assign later_frame_end = record_1.a_end;
  assign later_frame_end_lane = record_1.a_end_lane;

endmodule
