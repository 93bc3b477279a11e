// Transmit path: forward FIFO reader and framer on tx_clock.
module fxu_tx_path (
  input  logic         tx_clock,
  input  logic         tx_reset_n,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_ctrl,
  output logic         fwd_rd_en,
  output logic [8:0]   fwd_rd_addr,
  input  logic [127:0] fwd_rd_data,
  output logic [9:0]   fwd_rptr_gray,
  input  logic [9:0]   fwd_wptr_gray,
  output logic [8:0]   fwd_map_rd_addr,
  input  logic         fwd_map_start,
  input  logic [1:0]   fwd_map_start_col,
  input  logic         fwd_map_end,
  input  logic [3:0]   fwd_map_end_lane,
  input  logic         fwd_map_bad,
  input  logic         fwd_flush_tx,
  input  logic [8:0]   cfg_tx_hop_delay,
  output logic         event_tx_frame,
  output logic         event_idle_insert
);

  logic       word_valid;
  logic       word_open_in;
  logic       word_start;
  logic [1:0] word_start_col;
  logic       word_close;
  logic       word_fragment;
  logic [3:0] word_end_lane;
  logic       word_bad;
  logic       word_open_out;
  logic       word_repeat;
  logic       next_valid;
  logic       next_close;
  logic [3:0] next_end_lane;
  logic       next_bad;
  logic       frame_abort;

  fxu_fwd_reader u_reader (
    .tx_clock          (tx_clock),
    .tx_reset_n        (tx_reset_n),
    .cfg_tx_hop_delay  (cfg_tx_hop_delay),
    .fwd_flush_tx      (fwd_flush_tx),
    .fwd_wptr_gray     (fwd_wptr_gray),
    .fwd_rptr_gray     (fwd_rptr_gray),
    .fwd_rd_en         (fwd_rd_en),
    .fwd_rd_addr       (fwd_rd_addr),
    .fwd_map_rd_addr   (fwd_map_rd_addr),
    .fwd_map_start     (fwd_map_start),
    .fwd_map_start_col (fwd_map_start_col),
    .fwd_map_end       (fwd_map_end),
    .fwd_map_end_lane  (fwd_map_end_lane),
    .fwd_map_bad       (fwd_map_bad),
    .word_valid        (word_valid),
    .word_open_in      (word_open_in),
    .word_start        (word_start),
    .word_start_col    (word_start_col),
    .word_close        (word_close),
    .word_fragment     (word_fragment),
    .word_end_lane     (word_end_lane),
    .word_bad          (word_bad),
    .word_open_out     (word_open_out),
    .word_repeat       (word_repeat),
    .next_valid        (next_valid),
    .next_close        (next_close),
    .next_end_lane     (next_end_lane),
    .next_bad          (next_bad),
    .frame_abort       (frame_abort),
    .event_idle_insert (event_idle_insert)
  );

  fxu_tx_framer u_framer (
    .tx_clock       (tx_clock),
    .tx_reset_n     (tx_reset_n),
    .fwd_rd_data    (fwd_rd_data),
    .word_valid     (word_valid),
    .word_open_in   (word_open_in),
    .word_start     (word_start),
    .word_start_col (word_start_col),
    .word_close     (word_close),
    .word_fragment  (word_fragment),
    .word_end_lane  (word_end_lane),
    .word_bad       (word_bad),
    .word_open_out  (word_open_out),
    .word_repeat    (word_repeat),
    .next_valid     (next_valid),
    .next_close     (next_close),
    .next_end_lane  (next_end_lane),
    .next_bad       (next_bad),
    .frame_abort    (frame_abort),
    .tx_data        (tx_data),
    .tx_ctrl        (tx_ctrl),
    .event_tx_frame (event_tx_frame)
  );

endmodule
