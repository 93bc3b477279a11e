// Receive path: parser, FCS check, match, rewrite and the two FIFO writers.
module fxu_rx_path #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic         rx_clock,
  input  logic         rx_reset_n,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_ctrl,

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
  input  logic         fwd_flush_rx,

  output logic         ext_wr_en,
  output logic [7:0]   ext_wr_addr,
  output logic [127:0] ext_wr_data,
  output logic [8:0]   ext_wptr_gray,
  input  logic [8:0]   ext_rptr_gray,
  input  logic [7:0]   ext_map_rd_addr,
  output logic         ext_map_end,
  output logic         ext_map_error,
  input  logic         ext_flush_rx,

  input  logic [8:0]   cfg_rx_hop_delay,
  input  logic [3:0]   cfg_rx_hop_advance,
  input  logic [2:0]   cfg_rx_numerology,
  input  logic         cfg_rx_default_forward,
  input  logic         cfg_rx_default_local,
  input  logic         match_load,
  input  logic [5:0]   match_load_index,
  input  logic         match_load_valid,
  input  logic [15:0]  match_load_value,
  input  logic [15:0]  match_load_mask,
  input  logic         match_load_forward,
  input  logic         match_load_local,

  output logic         event_rx_frame,
  output logic         event_rx_bad_fcs,
  output logic         event_rx_runt,
  output logic         event_rx_error,
  output logic         event_fwd_frame,
  output logic         event_ext_message,
  output logic         event_ext_drop,
  output logic         event_column_delete,
  output logic         event_fwd_overflow
);

  logic [127:0] crc_word;
  logic [15:0]  crc_lanes;
  logic [15:0]  crc_invert;
  logic         crc_init;
  logic         crc_check;
  logic [3:0]   crc_check_lane;
  logic         crc_aux;
  logic [2:0]   crc_aux_lanes;
  logic         fcs_bad;
  logic [15:0]  match_eaxc;
  logic         match_classify;
  logic         decision_forward;
  logic         decision_local;
  logic [2:0]   header_position;
  logic [15:0]  header_payload_size;
  logic         rewrite_ok;
  logic [23:0]  rewrite_fields;
  logic [127:0] stage_data;
  logic [127:0] stage_next_data;
  logic [127:0] rewritten_data;
  logic [3:0]   stage_deletable;
  logic         stage_start;
  logic [1:0]   stage_start_column;
  logic         stage_end_a;
  logic [3:0]   stage_end_a_lane;
  logic         stage_end_a_bad;
  logic         stage_end_b;
  logic [3:0]   stage_end_b_lane;
  logic         frame_end;
  logic         frame_bad;
  logic         next_frame_end;
  logic [3:0]   next_frame_end_lane;
  logic         after_frame_end;
  logic [3:0]   after_frame_end_lane;
  logic         later_frame_end;
  logic [3:0]   later_frame_end_lane;

  fxu_rx_parser u_parser (
    .clock                (rx_clock),
    .reset_n              (rx_reset_n),
    .rx_data              (rx_data),
    .rx_ctrl              (rx_ctrl),
    .crc_word             (crc_word),
    .crc_lanes            (crc_lanes),
    .crc_invert           (crc_invert),
    .crc_init             (crc_init),
    .crc_check            (crc_check),
    .crc_check_lane       (crc_check_lane),
    .crc_aux              (crc_aux),
    .crc_aux_lanes        (crc_aux_lanes),
    .fcs_bad              (fcs_bad),
    .match_eaxc           (match_eaxc),
    .match_classify       (match_classify),
    .header_position      (header_position),
    .header_payload_size  (header_payload_size),
    .rewrite_ok           (rewrite_ok),
    .rewrite_fields       (rewrite_fields),
    .stage_data           (stage_data),
    .stage_next_data      (stage_next_data),
    .stage_deletable      (stage_deletable),
    .stage_start          (stage_start),
    .stage_start_column   (stage_start_column),
    .stage_end_a          (stage_end_a),
    .stage_end_a_lane     (stage_end_a_lane),
    .stage_end_a_bad      (stage_end_a_bad),
    .stage_end_b          (stage_end_b),
    .stage_end_b_lane     (stage_end_b_lane),
    .frame_end            (frame_end),
    .frame_bad            (frame_bad),
    .next_frame_end       (next_frame_end),
    .next_frame_end_lane  (next_frame_end_lane),
    .after_frame_end      (after_frame_end),
    .after_frame_end_lane (after_frame_end_lane),
    .later_frame_end      (later_frame_end),
    .later_frame_end_lane (later_frame_end_lane),
    .event_rx_frame       (event_rx_frame),
    .event_rx_bad_fcs     (event_rx_bad_fcs),
    .event_rx_runt        (event_rx_runt),
    .event_rx_error       (event_rx_error)
  );

  fxu_rx_fcs u_fcs (
    .clock      (rx_clock),
    .reset_n    (rx_reset_n),
    .word       (crc_word),
    .lanes      (crc_lanes),
    .invert     (crc_invert),
    .init       (crc_init),
    .check      (crc_check),
    .check_lane (crc_check_lane),
    .aux        (crc_aux),
    .aux_lanes  (crc_aux_lanes),
    .bad        (fcs_bad)
  );

  fxu_match_table #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_match_table (
    .clock              (rx_clock),
    .reset_n            (rx_reset_n),
    .match_load         (match_load),
    .match_load_index   (match_load_index),
    .match_load_valid   (match_load_valid),
    .match_load_value   (match_load_value),
    .match_load_mask    (match_load_mask),
    .match_load_forward (match_load_forward),
    .match_load_local   (match_load_local),
    .default_forward    (cfg_rx_default_forward),
    .default_local      (cfg_rx_default_local),
    .eaxc               (match_eaxc),
    .classify           (match_classify),
    .decision_forward   (decision_forward),
    .decision_local     (decision_local)
  );

  fxu_cplane_rewriter u_rewriter (
    .clock       (rx_clock),
    .reset_n     (rx_reset_n),
    .hop_advance (cfg_rx_hop_advance),
    .numerology  (cfg_rx_numerology),
    .frame_start (stage_start),
    .rewrite_ok  (rewrite_ok),
    .position    (header_position),
    .fields      (rewrite_fields),
    .word_in     (stage_data),
    .word_out    (rewritten_data)
  );

  fxu_fwd_writer u_fwd_writer (
    .clock               (rx_clock),
    .reset_n             (rx_reset_n),
    .flush               (fwd_flush_rx),
    .hop_delay           (cfg_rx_hop_delay),
    .word                (rewritten_data),
    .deletable           (stage_deletable),
    .start               (stage_start),
    .start_column        (stage_start_column),
    .forward             (decision_forward),
    .end_a               (stage_end_a),
    .end_a_lane          (stage_end_a_lane),
    .end_a_bad           (stage_end_a_bad),
    .end_b               (stage_end_b),
    .end_b_lane          (stage_end_b_lane),
    .fwd_wr_en           (fwd_wr_en),
    .fwd_wr_addr         (fwd_wr_addr),
    .fwd_wr_data         (fwd_wr_data),
    .fwd_wptr_gray       (fwd_wptr_gray),
    .fwd_rptr_gray       (fwd_rptr_gray),
    .fwd_map_rd_addr     (fwd_map_rd_addr),
    .fwd_map_start       (fwd_map_start),
    .fwd_map_start_col   (fwd_map_start_col),
    .fwd_map_end         (fwd_map_end),
    .fwd_map_end_lane    (fwd_map_end_lane),
    .fwd_map_bad         (fwd_map_bad),
    .event_fwd_frame     (event_fwd_frame),
    .event_column_delete (event_column_delete),
    .event_fwd_overflow  (event_fwd_overflow)
  );

  fxu_ext_writer u_ext_writer (
    .clock                (rx_clock),
    .reset_n              (rx_reset_n),
    .flush                (ext_flush_rx),
    .word                 (stage_data),
    .next_word            (stage_next_data),
    .start                (stage_start),
    .local_frame          (decision_local),
    .position             (header_position),
    .payload_size         (header_payload_size),
    .frame_end            (frame_end),
    .frame_bad            (frame_bad),
    .next_frame_end       (next_frame_end),
    .next_frame_end_lane  (next_frame_end_lane),
    .after_frame_end      (after_frame_end),
    .after_frame_end_lane (after_frame_end_lane),
    .later_frame_end      (later_frame_end),
    .later_frame_end_lane (later_frame_end_lane),
    .ext_wr_en            (ext_wr_en),
    .ext_wr_addr          (ext_wr_addr),
    .ext_wr_data          (ext_wr_data),
    .ext_wptr_gray        (ext_wptr_gray),
    .ext_rptr_gray        (ext_rptr_gray),
    .ext_map_rd_addr      (ext_map_rd_addr),
    .ext_map_end          (ext_map_end),
    .ext_map_error        (ext_map_error),
    .event_ext_message    (event_ext_message),
    .event_ext_drop       (event_ext_drop)
  );

endmodule
