// Control path: AXI registers, configuration shadows and event counters across the three domains.
module fxu_control #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic        axi_clock,
  input  logic        axi_reset_n,
  input  logic        rx_clock,
  input  logic        rx_reset_n,
  input  logic        tx_clock,
  input  logic        tx_reset_n,
  input  logic        dux_reset_n,
  input  logic        rx_raw_reset_n,
  input  logic        tx_raw_reset_n,
  input  logic        dux_raw_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AXI4-Lite (protection and address bits 1:0 are not decoded)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // rx configuration
  output logic [8:0]  cfg_rx_hop_delay,
  output logic [3:0]  cfg_rx_hop_advance,
  output logic [2:0]  cfg_rx_numerology,
  output logic        cfg_rx_default_forward,
  output logic        cfg_rx_default_local,
  output logic        match_load,
  output logic [5:0]  match_load_index,
  output logic        match_load_valid,
  output logic [15:0] match_load_value,
  output logic [15:0] match_load_mask,
  output logic        match_load_forward,
  output logic        match_load_local,

  // tx configuration
  output logic [8:0]  cfg_tx_hop_delay,

  // rx events
  input  logic        event_rx_frame,
  input  logic        event_rx_bad_fcs,
  input  logic        event_rx_runt,
  input  logic        event_rx_error,
  input  logic        event_fwd_frame,
  input  logic        event_ext_message,
  input  logic        event_ext_drop,
  input  logic        event_column_delete,
  input  logic        event_fwd_overflow,

  // tx events
  input  logic        event_tx_frame,
  input  logic        event_idle_insert
);

  logic        rx_timing_request_n;
  logic [17:0] rx_timing_hold;
  logic        rx_timing_acknowledge;
  logic        tx_timing_request_n;
  logic [8:0]  tx_timing_hold;
  logic        tx_timing_acknowledge;
  logic        match_request_n;
  logic        match_acknowledge;
  logic        rx_counter_request_n;
  logic [3:0]  rx_counter_select;
  logic        rx_counter_acknowledge;
  logic [31:0] rx_counter_copy;
  logic        tx_counter_request_n;
  logic        tx_counter_select;
  logic        tx_counter_acknowledge;
  logic [31:0] tx_counter_copy;

  // AXI DOMAIN
  fxu_axi_regs #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_axi_regs (
    .axi_clock              (axi_clock),
    .axi_reset_n            (axi_reset_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .rx_raw_reset_n         (rx_raw_reset_n),
    .tx_raw_reset_n         (tx_raw_reset_n),
    .dux_raw_reset_n        (dux_raw_reset_n),
    .rx_reset_n             (rx_reset_n),
    .tx_reset_n             (tx_reset_n),
    .dux_reset_n            (dux_reset_n),
    .axi_awaddr             (axi_awaddr[11:2]),
    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_bresp              (axi_bresp),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_araddr             (axi_araddr[11:2]),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .rx_timing_request_n    (rx_timing_request_n),
    .rx_timing_hold         (rx_timing_hold),
    .rx_timing_acknowledge  (rx_timing_acknowledge),
    .tx_timing_request_n    (tx_timing_request_n),
    .tx_timing_hold         (tx_timing_hold),
    .tx_timing_acknowledge  (tx_timing_acknowledge),
    .match_request_n        (match_request_n),
    .match_hold_index       (match_load_index),
    .match_hold_valid       (match_load_valid),
    .match_hold_value       (match_load_value),
    .match_hold_mask        (match_load_mask),
    .match_hold_forward     (match_load_forward),
    .match_hold_local       (match_load_local),
    .match_acknowledge      (match_acknowledge),
    .rx_counter_request_n   (rx_counter_request_n),
    .rx_counter_select      (rx_counter_select),
    .rx_counter_acknowledge (rx_counter_acknowledge),
    .rx_counter_copy        (rx_counter_copy),
    .tx_counter_request_n   (tx_counter_request_n),
    .tx_counter_select      (tx_counter_select),
    .tx_counter_acknowledge (tx_counter_acknowledge),
    .tx_counter_copy        (tx_counter_copy)
  );

  // RX DOMAIN
  fxu_config_rx u_config_rx (
    .clock                  (rx_clock),
    .reset_n                (rx_reset_n),
    .scan_en                (scan_en),
    .timing_request_n       (rx_timing_request_n),
    .timing_hold            (rx_timing_hold),
    .timing_acknowledge     (rx_timing_acknowledge),
    .match_request_n        (match_request_n),
    .match_acknowledge      (match_acknowledge),
    .cfg_rx_hop_delay       (cfg_rx_hop_delay),
    .cfg_rx_hop_advance     (cfg_rx_hop_advance),
    .cfg_rx_numerology      (cfg_rx_numerology),
    .cfg_rx_default_forward (cfg_rx_default_forward),
    .cfg_rx_default_local   (cfg_rx_default_local),
    .match_load             (match_load)
  );

  fxu_counter_bank #(
    .COUNTERS     (9),
    .SELECT_WIDTH (4)
  ) u_rx_counters (
    .clock       (rx_clock),
    .reset_n     (rx_reset_n),
    .scan_en     (scan_en),
    .events      ({event_fwd_overflow, event_column_delete, event_ext_drop, event_ext_message,
                   event_fwd_frame, event_rx_error, event_rx_runt, event_rx_bad_fcs, event_rx_frame}),
    .request_n   (rx_counter_request_n),
    .select      (rx_counter_select),
    .acknowledge (rx_counter_acknowledge),
    .copy        (rx_counter_copy)
  );

  // TX DOMAIN
  fxu_config_tx u_config_tx (
    .clock            (tx_clock),
    .reset_n          (tx_reset_n),
    .scan_en          (scan_en),
    .request_n        (tx_timing_request_n),
    .hold             (tx_timing_hold),
    .acknowledge      (tx_timing_acknowledge),
    .cfg_tx_hop_delay (cfg_tx_hop_delay)
  );

  fxu_counter_bank #(
    .COUNTERS     (2),
    .SELECT_WIDTH (1)
  ) u_tx_counters (
    .clock       (tx_clock),
    .reset_n     (tx_reset_n),
    .scan_en     (scan_en),
    .events      ({event_idle_insert, event_tx_frame}),
    .request_n   (tx_counter_request_n),
    .select      (tx_counter_select),
    .acknowledge (tx_counter_acknowledge),
    .copy        (tx_counter_copy)
  );

endmodule
