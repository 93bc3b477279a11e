// Top level of the fronthaul forward-and-extract unit.
module dunlin_fxu #(
  parameter int MATCH_ENTRIES = 16
) (
  // UPSTREAM PCS
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic [15:0]  rx_ctrl,

  // DOWNSTREAM PCS
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic [127:0] tx_data,
  output logic [15:0]  tx_ctrl,

  // EXTRACT STREAM
  input  logic         dux_clk,
  input  logic         dux_rst_n,
  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [127:0] ext_data,
  output logic         ext_start,
  output logic         ext_end,
  output logic         ext_error,

  // AXI4-LITE
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK SELECTION
  logic rx_clock;
  logic tx_clock;
  logic axi_clock;
  logic dux_clock;

  fxu_occ u_rx_occ (
    .functional_clock (rx_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reset_n          (rx_rst_n),
    .clock_out        (rx_clock)
  );

  fxu_occ u_tx_occ (
    .functional_clock (tx_clk),
    .scan_clock       (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reset_n          (tx_rst_n),
    .clock_out        (tx_clock)
  );

  fxu_clock_mux u_axi_clk_mux (
    .clock_0   (axi_clk),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (axi_clock)
  );

  fxu_clock_mux u_dux_clk_mux (
    .clock_0   (dux_clk),
    .clock_1   (scan_clk),
    .select    (test_mode),
    .clock_out (dux_clock)
  );

  // RESET SYNCHRONIZERS
  logic rx_reset_n;
  logic tx_reset_n;
  logic axi_reset_n;
  logic dux_reset_n;

  fxu_reset_sync u_rx_reset_sync (
    .clock       (rx_clock),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  fxu_reset_sync u_tx_reset_sync (
    .clock       (tx_clock),
    .reset_in_n  (tx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_reset_n)
  );

  fxu_reset_sync u_axi_reset_sync (
    .clock       (axi_clock),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  fxu_reset_sync u_dux_reset_sync (
    .clock       (dux_clock),
    .reset_in_n  (dux_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (dux_reset_n)
  );

  // FIFO RESET HANDSHAKES
  logic fwd_flush_rx;
  logic fwd_flush_tx;
  logic ext_flush_rx;
  logic ext_flush_dux;

  fxu_fifo_reset u_fwd_fifo_reset (
    .a_clock       (rx_clock),
    .a_raw_reset_n (rx_rst_n),
    .a_reset_n     (rx_reset_n),
    .b_clock       (tx_clock),
    .b_raw_reset_n (tx_rst_n),
    .b_reset_n     (tx_reset_n),
    .test_mode     (test_mode),
    .a_flush       (fwd_flush_rx),
    .b_flush       (fwd_flush_tx)
  );

  fxu_fifo_reset u_ext_fifo_reset (
    .a_clock       (rx_clock),
    .a_raw_reset_n (rx_rst_n),
    .a_reset_n     (rx_reset_n),
    .b_clock       (dux_clock),
    .b_raw_reset_n (dux_rst_n),
    .b_reset_n     (dux_reset_n),
    .test_mode     (test_mode),
    .a_flush       (ext_flush_rx),
    .b_flush       (ext_flush_dux)
  );

  // FORWARD FIFO
  logic         fwd_wr_en;
  logic [8:0]   fwd_wr_addr;
  logic [127:0] fwd_wr_data;
  logic [9:0]   fwd_wptr_gray;
  logic         fwd_rd_en;
  logic [8:0]   fwd_rd_addr;
  logic [127:0] fwd_rd_data;
  logic [9:0]   fwd_rptr_gray;
  logic [8:0]   fwd_map_rd_addr;
  logic         fwd_map_start;
  logic [1:0]   fwd_map_start_col;
  logic         fwd_map_end;
  logic [3:0]   fwd_map_end_lane;
  logic         fwd_map_bad;

  fxu_sram_fwd u_fwd_sram (
    .wr_clock (rx_clock),
    .wr_en    (fwd_wr_en),
    .wr_addr  (fwd_wr_addr),
    .wr_data  (fwd_wr_data),
    .rd_clock (tx_clock),
    .rd_en    (fwd_rd_en),
    .rd_addr  (fwd_rd_addr),
    .rd_data  (fwd_rd_data)
  );

  // EXTRACT FIFO
  logic         ext_wr_en;
  logic [7:0]   ext_wr_addr;
  logic [127:0] ext_wr_data;
  logic [8:0]   ext_wptr_gray;
  logic         ext_rd_en;
  logic [7:0]   ext_rd_addr;
  logic [127:0] ext_rd_data;
  logic [8:0]   ext_rptr_gray;
  logic [7:0]   ext_map_rd_addr;
  logic         ext_map_end;
  logic         ext_map_error;

  fxu_sram_ext u_ext_sram (
    .wr_clock (rx_clock),
    .wr_en    (ext_wr_en),
    .wr_addr  (ext_wr_addr),
    .wr_data  (ext_wr_data),
    .rd_clock (dux_clock),
    .rd_en    (ext_rd_en),
    .rd_addr  (ext_rd_addr),
    .rd_data  (ext_rd_data)
  );

  // CONFIGURATION AND EVENTS
  logic [8:0]  cfg_rx_hop_delay;
  logic [3:0]  cfg_rx_hop_advance;
  logic [2:0]  cfg_rx_numerology;
  logic        cfg_rx_default_forward;
  logic        cfg_rx_default_local;
  logic        match_load;
  logic [5:0]  match_load_index;
  logic        match_load_valid;
  logic [15:0] match_load_value;
  logic [15:0] match_load_mask;
  logic        match_load_forward;
  logic        match_load_local;
  logic [8:0]  cfg_tx_hop_delay;
  logic        event_rx_frame;
  logic        event_rx_bad_fcs;
  logic        event_rx_runt;
  logic        event_rx_error;
  logic        event_fwd_frame;
  logic        event_ext_message;
  logic        event_ext_drop;
  logic        event_column_delete;
  logic        event_fwd_overflow;
  logic        event_tx_frame;
  logic        event_idle_insert;

  // RECEIVE PATH
  fxu_rx_path #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_rx_path (
    .rx_clock               (rx_clock),
    .rx_reset_n             (rx_reset_n),
    .rx_data                (rx_data),
    .rx_ctrl                (rx_ctrl),
    .fwd_wr_en              (fwd_wr_en),
    .fwd_wr_addr            (fwd_wr_addr),
    .fwd_wr_data            (fwd_wr_data),
    .fwd_wptr_gray          (fwd_wptr_gray),
    .fwd_rptr_gray          (fwd_rptr_gray),
    .fwd_map_rd_addr        (fwd_map_rd_addr),
    .fwd_map_start          (fwd_map_start),
    .fwd_map_start_col      (fwd_map_start_col),
    .fwd_map_end            (fwd_map_end),
    .fwd_map_end_lane       (fwd_map_end_lane),
    .fwd_map_bad            (fwd_map_bad),
    .fwd_flush_rx           (fwd_flush_rx),
    .ext_wr_en              (ext_wr_en),
    .ext_wr_addr            (ext_wr_addr),
    .ext_wr_data            (ext_wr_data),
    .ext_wptr_gray          (ext_wptr_gray),
    .ext_rptr_gray          (ext_rptr_gray),
    .ext_map_rd_addr        (ext_map_rd_addr),
    .ext_map_end            (ext_map_end),
    .ext_map_error          (ext_map_error),
    .ext_flush_rx           (ext_flush_rx),
    .cfg_rx_hop_delay       (cfg_rx_hop_delay),
    .cfg_rx_hop_advance     (cfg_rx_hop_advance),
    .cfg_rx_numerology      (cfg_rx_numerology),
    .cfg_rx_default_forward (cfg_rx_default_forward),
    .cfg_rx_default_local   (cfg_rx_default_local),
    .match_load             (match_load),
    .match_load_index       (match_load_index),
    .match_load_valid       (match_load_valid),
    .match_load_value       (match_load_value),
    .match_load_mask        (match_load_mask),
    .match_load_forward     (match_load_forward),
    .match_load_local       (match_load_local),
    .event_rx_frame         (event_rx_frame),
    .event_rx_bad_fcs       (event_rx_bad_fcs),
    .event_rx_runt          (event_rx_runt),
    .event_rx_error         (event_rx_error),
    .event_fwd_frame        (event_fwd_frame),
    .event_ext_message      (event_ext_message),
    .event_ext_drop         (event_ext_drop),
    .event_column_delete    (event_column_delete),
    .event_fwd_overflow     (event_fwd_overflow)
  );

  // TRANSMIT PATH
  fxu_tx_path u_tx_path (
    .tx_clock          (tx_clock),
    .tx_reset_n        (tx_reset_n),
    .tx_data           (tx_data),
    .tx_ctrl           (tx_ctrl),
    .fwd_rd_en         (fwd_rd_en),
    .fwd_rd_addr       (fwd_rd_addr),
    .fwd_rd_data       (fwd_rd_data),
    .fwd_rptr_gray     (fwd_rptr_gray),
    .fwd_wptr_gray     (fwd_wptr_gray),
    .fwd_map_rd_addr   (fwd_map_rd_addr),
    .fwd_map_start     (fwd_map_start),
    .fwd_map_start_col (fwd_map_start_col),
    .fwd_map_end       (fwd_map_end),
    .fwd_map_end_lane  (fwd_map_end_lane),
    .fwd_map_bad       (fwd_map_bad),
    .fwd_flush_tx      (fwd_flush_tx),
    .cfg_tx_hop_delay  (cfg_tx_hop_delay),
    .event_tx_frame    (event_tx_frame),
    .event_idle_insert (event_idle_insert)
  );

  // EXTRACT READER
  fxu_ext_reader u_ext_reader (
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

  // CONTROL
  fxu_control #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_control (
    .axi_clock              (axi_clock),
    .axi_reset_n            (axi_reset_n),
    .rx_clock               (rx_clock),
    .rx_reset_n             (rx_reset_n),
    .tx_clock               (tx_clock),
    .tx_reset_n             (tx_reset_n),
    .dux_reset_n            (dux_reset_n),
    .rx_raw_reset_n         (rx_rst_n),
    .tx_raw_reset_n         (tx_rst_n),
    .dux_raw_reset_n        (dux_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .axi_awaddr             (axi_awaddr),
    .axi_awprot             (axi_awprot),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_bresp              (axi_bresp),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_araddr             (axi_araddr),
    .axi_arprot             (axi_arprot),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .cfg_rx_hop_delay       (cfg_rx_hop_delay),
    .cfg_rx_hop_advance     (cfg_rx_hop_advance),
    .cfg_rx_numerology      (cfg_rx_numerology),
    .cfg_rx_default_forward (cfg_rx_default_forward),
    .cfg_rx_default_local   (cfg_rx_default_local),
    .match_load             (match_load),
    .match_load_index       (match_load_index),
    .match_load_valid       (match_load_valid),
    .match_load_value       (match_load_value),
    .match_load_mask        (match_load_mask),
    .match_load_forward     (match_load_forward),
    .match_load_local       (match_load_local),
    .cfg_tx_hop_delay       (cfg_tx_hop_delay),
    .event_rx_frame         (event_rx_frame),
    .event_rx_bad_fcs       (event_rx_bad_fcs),
    .event_rx_runt          (event_rx_runt),
    .event_rx_error         (event_rx_error),
    .event_fwd_frame        (event_fwd_frame),
    .event_ext_message      (event_ext_message),
    .event_ext_drop         (event_ext_drop),
    .event_column_delete    (event_column_delete),
    .event_fwd_overflow     (event_fwd_overflow),
    .event_tx_frame         (event_tx_frame),
    .event_idle_insert      (event_idle_insert)
  );

  // SCAN
  // The chains are stitched after synthesis, so the outputs stand tied low here.
  assign scan_out = 8'h00;

endmodule
