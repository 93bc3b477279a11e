// Transmit framer: control characters, FCS regeneration and stomp, aborts and the output register.
module fxu_tx_framer (
  input  logic         tx_clock,
  input  logic         tx_reset_n,
  input  logic [127:0] fwd_rd_data,
  input  logic         word_valid,
  input  logic         word_open_in,
  input  logic         word_start,
  input  logic [1:0]   word_start_col,
  input  logic         word_close,
  input  logic         word_fragment,
  input  logic [3:0]   word_end_lane,
  input  logic         word_bad,
  input  logic         word_open_out,
  input  logic         word_repeat,
  input  logic         next_valid,
  input  logic         next_close,
  input  logic [3:0]   next_end_lane,
  input  logic         next_bad,
  input  logic         frame_abort,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_ctrl,
  output logic         event_tx_frame
);

  localparam logic [7:0] IDLE = 8'h07;
  localparam logic [7:0] START = 8'hFB;
  localparam logic [7:0] TERMINATE = 8'hFD;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // CRC MATRIX
  // Column i of row b is bit b of the CRC register after bit i of a 16-byte
  // word (lane 0 bit 0 first) is fed from a zero register.
  typedef logic [31:0][127:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t matrix;
    logic [31:0] state;
    for (int in_bit = 0; in_bit < 128; in_bit++) begin
      state = CRC_POLYNOMIAL;
      for (int step = in_bit + 1; step < 128; step++) begin
        state = (state >> 1) ^ (state[0] ? CRC_POLYNOMIAL : 32'd0);
      end
      for (int out_bit = 0; out_bit < 32; out_bit++) begin
        matrix[out_bit][in_bit] = state[out_bit];
      end
    end
    return matrix;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  // LANE MARKING
  // Words are marked from their tags one cycle ahead of their data. The tags
  // of the next word read give the lookahead: inside a frame it is always the
  // next stored word.
  logic        carry_started;
  logic [1:0]  carry_col;
  logic        carry_short;
  logic [3:0]  start_lane;
  logic        next_closes;
  logic        straddle;
  logic        short_next;
  logic        short_here;
  logic        own_fcs;
  logic        ahead_fcs;
  logic [4:0]  fcs_limit;
  logic [4:0]  old_limit;
  logic        new_data;
  logic        crc_new;
  logic        crc_old;
  logic        crc_word;
  logic        data_closes;
  logic [3:0]  data_first;
  logic [4:0]  data_limit;
  logic [4:0]  data_length;
  logic [15:0] frame_lanes;
  logic [15:0] old_lanes;
  logic [15:0] new_lanes;
  logic [15:0] fragment_lanes;
  logic [15:0] fcs_lanes;
  logic [15:0] crc_lanes;

  function automatic logic [15:0] lanes_below(input logic [4:0] limit);
    return 16'hFFFF >> (5'd16 - limit);
  endfunction

  assign start_lane = {word_start_col, 2'b00};
  assign next_closes = word_valid && word_open_out && next_valid && next_close;
  assign straddle = next_closes && (next_end_lane[3:2] == 2'b00);

  // A frame whose four bytes before /T/ reach into its first eight bytes is
  // sent as stored.
  assign short_next = word_start && next_closes && ({1'b0, next_end_lane} + 5'd5 <= {1'b0, start_lane});
  assign short_here = word_fragment && (word_end_lane - start_lane < 4'd12);

  // FCS lanes run up to the /T/ lane, which is 16 or more when /T/ is in the next word
  assign own_fcs = word_valid && ((word_close && !carry_short) || (word_fragment && !short_here));
  assign ahead_fcs = straddle && !short_next;
  assign fcs_limit = ahead_fcs ? {3'b100, next_end_lane[1:0]} : {1'b0, word_end_lane};

  always_comb begin
    if (word_close) begin
      old_limit = {1'b0, word_end_lane};
    end else if (word_start) begin
      old_limit = {1'b0, start_lane};
    end else begin
      old_limit = 5'd16;
    end
  end

  assign frame_lanes = word_valid ? old_lanes | new_lanes : 16'h0000;
  assign old_lanes = word_open_in ? lanes_below(old_limit) : 16'h0000;
  assign new_lanes = word_start ? (16'hFFFE << start_lane) & fragment_lanes : 16'h0000;
  assign fragment_lanes = word_fragment ? lanes_below({1'b0, word_end_lane}) : 16'hFFFF;
  assign fcs_lanes = (own_fcs || ahead_fcs) ? 16'((24'h00000F << fcs_limit) >> 4) : 16'h0000;

  // CRC span: frame data from 8 bytes after /S/ to the byte before the FCS
  assign new_data = word_start && !word_start_col[1];
  assign crc_new = new_data && !(word_fragment && short_here);
  assign crc_old = !new_data && word_open_in && !carry_short;
  assign crc_word = word_valid && (crc_new || crc_old);
  assign data_closes = new_data ? word_fragment : word_close;

  always_comb begin
    if (new_data) begin
      data_first = {1'b1, word_start_col[0], 2'b00};
    end else begin
      data_first = {1'b0, carry_started && (carry_col == 2'd3), 2'b00};
    end

    if (data_closes) begin
      data_limit = (word_end_lane[3:2] != 2'b00) ? {1'b0, word_end_lane} - 5'd4 : 5'd0;
    end else if (straddle) begin
      data_limit = {3'b011, next_end_lane[1:0]};
    end else begin
      data_limit = 5'd16;
    end
  end

  assign data_length = crc_word ? data_limit - {1'b0, data_first} : 5'd0;
  assign crc_lanes = crc_word ? lanes_below(data_limit) & (16'hFFFF << data_first) : 16'h0000;

  // TRANSPORT
  logic [127:0] transport_data;
  logic [15:0]  transport_frame_lanes;
  logic [15:0]  transport_fcs_lanes;
  logic         transport_start;
  logic [1:0]   transport_start_col;
  logic         transport_terminate;
  logic [3:0]   transport_end_lane;
  logic [1:0]   transport_fcs_rotate;
  logic         transport_fcs_stomp;
  logic         transport_fcs_snap;
  logic         transport_open_out;
  logic [15:0]  transport_crc_lanes;
  logic [3:0]   transport_shift;
  logic         transport_fold;
  logic [3:0]   transport_fold_lane;
  logic         transport_length_short;
  logic [1:0]   transport_length_low;
  logic         transport_data_begins;
  logic         transport_restart;

  // The second send of a split word takes its data from this register,
  // because nothing is read for it.
  always_ff @(posedge tx_clock) begin
    if (!word_repeat) begin
      transport_data <= fwd_rd_data;
    end
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      carry_started <= 1'b0;
      carry_col <= '0;
      carry_short <= 1'b0;
      transport_frame_lanes <= '0;
      transport_fcs_lanes <= '0;
      transport_start <= 1'b0;
      transport_start_col <= '0;
      transport_terminate <= 1'b0;
      transport_end_lane <= '0;
      transport_fcs_rotate <= '0;
      transport_fcs_stomp <= 1'b0;
      transport_fcs_snap <= 1'b0;
      transport_open_out <= 1'b0;
      transport_crc_lanes <= '0;
      transport_shift <= '0;
      transport_fold <= 1'b0;
      transport_fold_lane <= '0;
      transport_length_short <= 1'b1;
      transport_length_low <= '0;
      transport_data_begins <= 1'b0;
      transport_restart <= 1'b0;
    end else if (frame_abort) begin
      carry_started <= 1'b0;
      carry_short <= 1'b0;
      transport_frame_lanes <= '0;
      transport_fcs_lanes <= '0;
      transport_start <= 1'b0;
      transport_terminate <= 1'b0;
      transport_fcs_snap <= 1'b0;
      transport_open_out <= 1'b0;
      transport_crc_lanes <= '0;
      transport_fold <= 1'b0;
      transport_length_short <= 1'b1;
      transport_length_low <= '0;
      transport_data_begins <= 1'b0;
      transport_restart <= 1'b0;
    end else begin
      carry_started <= word_valid && word_start && word_open_out;
      carry_col <= word_start_col;
      carry_short <= short_next;
      transport_frame_lanes <= frame_lanes;
      transport_fcs_lanes <= fcs_lanes;
      transport_start <= word_valid && word_start;
      transport_start_col <= word_start_col;
      transport_terminate <= word_valid && (word_close || word_fragment);
      transport_end_lane <= word_end_lane;
      transport_fcs_rotate <= fcs_limit[1:0];
      transport_fcs_stomp <= ahead_fcs ? next_bad : word_bad;
      transport_fcs_snap <= ahead_fcs || (own_fcs && (word_end_lane[3:2] != 2'b00));
      transport_open_out <= word_valid && word_open_out;
      transport_crc_lanes <= crc_lanes;
      transport_shift <= 4'd0 - data_limit[3:0];
      transport_fold <= data_length != 5'd0;
      transport_fold_lane <= 4'(5'd16 - data_length);
      transport_length_short <= data_length[4:2] == 3'd0;
      transport_length_low <= data_length[1:0];
      transport_data_begins <= word_valid && new_data;
      transport_restart <= word_valid && word_start && word_start_col[1];
    end
  end

  // ALIGNED WORD
  // The span is moved up to end in lane 15. With the register value later
  // folded into its first four bytes, the leading zeros leave a zero register
  // unchanged, so one 16-byte product serves every span.
  logic [127:0] crc_data;
  logic [127:0] aligned_data;
  logic [127:0] aligned_crc_data;
  logic [15:0]  aligned_frame_lanes;
  logic [15:0]  aligned_fcs_lanes;
  logic         aligned_start;
  logic [1:0]   aligned_start_col;
  logic         aligned_terminate;
  logic [3:0]   aligned_end_lane;
  logic [1:0]   aligned_fcs_rotate;
  logic         aligned_fcs_stomp;
  logic         aligned_fcs_snap;
  logic         aligned_open_out;
  logic [15:0]  aligned_fold_lanes;
  logic         aligned_length_short;
  logic [1:0]   aligned_length_low;
  logic         aligned_restart;

  for (genvar lane = 0; lane < 16; lane++) begin : g_crc_data
    assign crc_data[8*lane +: 8] = transport_crc_lanes[lane] ? transport_data[8*lane +: 8] : 8'd0;
  end

  always_ff @(posedge tx_clock) begin
    aligned_data <= transport_data;
    aligned_crc_data <= crc_data << {transport_shift, 3'b000};
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      aligned_frame_lanes <= '0;
      aligned_fcs_lanes <= '0;
      aligned_start <= 1'b0;
      aligned_start_col <= '0;
      aligned_terminate <= 1'b0;
      aligned_end_lane <= '0;
      aligned_fcs_rotate <= '0;
      aligned_fcs_stomp <= 1'b0;
      aligned_fcs_snap <= 1'b0;
      aligned_open_out <= 1'b0;
      aligned_fold_lanes <= '0;
      aligned_length_short <= 1'b1;
      aligned_length_low <= '0;
      aligned_restart <= 1'b0;
    end else if (frame_abort) begin
      aligned_frame_lanes <= '0;
      aligned_fcs_lanes <= '0;
      aligned_start <= 1'b0;
      aligned_terminate <= 1'b0;
      aligned_fcs_snap <= 1'b0;
      aligned_open_out <= 1'b0;
      aligned_fold_lanes <= '0;
      aligned_length_short <= 1'b1;
      aligned_length_low <= '0;
      aligned_restart <= 1'b0;
    end else begin
      aligned_frame_lanes <= transport_frame_lanes;
      aligned_fcs_lanes <= transport_fcs_lanes;
      aligned_start <= transport_start;
      aligned_start_col <= transport_start_col;
      aligned_terminate <= transport_terminate;
      aligned_end_lane <= transport_end_lane;
      aligned_fcs_rotate <= transport_fcs_rotate;
      aligned_fcs_stomp <= transport_fcs_stomp;
      aligned_fcs_snap <= transport_fcs_snap;
      aligned_open_out <= transport_open_out;
      aligned_fold_lanes <= transport_fold ? 16'd1 << transport_fold_lane : 16'd0;
      aligned_length_short <= transport_length_short;
      aligned_length_low <= transport_length_low;
      aligned_restart <= transport_restart;
    end
  end

  // CRC
  // Register bytes that fall past a span shorter than four bytes are shifted
  // out of the register directly.
  logic [31:0]  crc_state;
  logic [18:0]  fold_first;
  logic [127:0] crc_input;
  logic [31:0]  crc_product;
  logic [31:0]  crc_remainder;
  logic [31:0]  crc_next;
  logic [31:0]  fcs_value;

  assign fold_first = {aligned_fold_lanes, 3'b000};

  for (genvar lane = 0; lane < 16; lane++) begin : g_crc_fold
    logic [7:0] fold_byte;

    assign fold_byte = ({8{fold_first[lane + 3]}} & crc_state[7:0])
                       | ({8{fold_first[lane + 2]}} & crc_state[15:8])
                       | ({8{fold_first[lane + 1]}} & crc_state[23:16])
                       | ({8{fold_first[lane]}} & crc_state[31:24]);
    assign crc_input[8*lane +: 8] = aligned_crc_data[8*lane +: 8] ^ fold_byte;
  end

  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_crc_matrix
    assign crc_product[out_bit] = ^(crc_input & CRC_MATRIX[out_bit]);
  end

  assign crc_remainder = aligned_length_short ? crc_state >> {aligned_length_low, 3'b000} : 32'd0;
  assign crc_next = crc_product ^ crc_remainder;

  // SEALED WORD
  // An abort discards the words behind this stage. If the word leaving it
  // leaves a frame open, the next word carries the stomped CRC of the data
  // sent so far in lanes 0 to 3 and /T/ in lane 4.
  logic [127:0] sealed_data;
  logic [15:0]  sealed_frame_lanes;
  logic [15:0]  sealed_fcs_lanes;
  logic         sealed_start;
  logic [1:0]   sealed_start_col;
  logic         sealed_terminate;
  logic [3:0]   sealed_end_lane;
  logic [1:0]   sealed_fcs_rotate;
  logic         sealed_fcs_stomp;
  logic         sealed_open_out;

  always_ff @(posedge tx_clock) begin
    sealed_data <= aligned_data;
    // All ones ahead of the first data word: from the word before it when the
    // /S/ column is 0 or 1, from the /S/ word itself for columns 2 and 3
    crc_state <= (transport_data_begins || aligned_restart) ? 32'hFFFF_FFFF : crc_next;
    if (frame_abort && sealed_open_out) begin
      fcs_value <= crc_state;
    end else if (aligned_fcs_snap) begin
      fcs_value <= crc_next;
    end
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      sealed_frame_lanes <= '0;
      sealed_fcs_lanes <= '0;
      sealed_start <= 1'b0;
      sealed_start_col <= '0;
      sealed_terminate <= 1'b0;
      sealed_end_lane <= '0;
      sealed_fcs_rotate <= '0;
      sealed_fcs_stomp <= 1'b0;
      sealed_open_out <= 1'b0;
    end else if (frame_abort) begin
      sealed_frame_lanes <= sealed_open_out ? 16'h000F : 16'h0000;
      sealed_fcs_lanes <= sealed_open_out ? 16'h000F : 16'h0000;
      sealed_start <= 1'b0;
      sealed_terminate <= sealed_open_out;
      sealed_end_lane <= 4'd4;
      sealed_fcs_rotate <= 2'd0;
      sealed_fcs_stomp <= 1'b1;
      sealed_open_out <= 1'b0;
    end else begin
      sealed_frame_lanes <= aligned_frame_lanes;
      sealed_fcs_lanes <= aligned_fcs_lanes;
      sealed_start <= aligned_start;
      sealed_start_col <= aligned_start_col;
      sealed_terminate <= aligned_terminate;
      sealed_end_lane <= aligned_end_lane;
      sealed_fcs_rotate <= aligned_fcs_rotate;
      sealed_fcs_stomp <= aligned_fcs_stomp;
      sealed_open_out <= aligned_open_out;
    end
  end

  // OUTPUT
  logic [31:0] fcs_bytes;
  logic [31:0] fcs_rotated;
  logic [127:0] out_data;
  logic [15:0]  out_ctrl;

  assign fcs_bytes = sealed_fcs_stomp ? fcs_value : ~fcs_value;

  // FCS byte k goes to the lanes whose number mod 4 is (k + /T/ lane) mod 4
  always_comb begin
    case (sealed_fcs_rotate)
      2'd0: fcs_rotated = fcs_bytes;
      2'd1: fcs_rotated = {fcs_bytes[23:0], fcs_bytes[31:24]};
      2'd2: fcs_rotated = {fcs_bytes[15:0], fcs_bytes[31:16]};
      default: fcs_rotated = {fcs_bytes[7:0], fcs_bytes[31:8]};
    endcase
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_output
    localparam logic [3:0] LANE = 4'(lane);

    always_comb begin
      if (sealed_fcs_lanes[lane]) begin
        out_data[8*lane +: 8] = fcs_rotated[8*(lane % 4) +: 8];
        out_ctrl[lane] = 1'b0;
      end else if (sealed_frame_lanes[lane]) begin
        out_data[8*lane +: 8] = sealed_data[8*lane +: 8];
        out_ctrl[lane] = 1'b0;
      end else if (sealed_start && ({sealed_start_col, 2'b00} == LANE)) begin
        out_data[8*lane +: 8] = START;
        out_ctrl[lane] = 1'b1;
      end else if (sealed_terminate && (sealed_end_lane == LANE)) begin
        out_data[8*lane +: 8] = TERMINATE;
        out_ctrl[lane] = 1'b1;
      end else begin
        out_data[8*lane +: 8] = IDLE;
        out_ctrl[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clock or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      tx_data <= {16{IDLE}};
      tx_ctrl <= '1;
      event_tx_frame <= 1'b0;
    end else begin
      tx_data <= out_data;
      tx_ctrl <= out_ctrl;
      event_tx_frame <= sealed_start;
    end
  end

endmodule
