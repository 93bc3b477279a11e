// Receive-side configuration shadows and the match-table load strobe, loaded on commit requests.
module fxu_config_rx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        timing_request_n,
  input  logic [17:0] timing_hold,
  output logic        timing_acknowledge,
  input  logic        match_request_n,
  output logic        match_acknowledge,

  output logic [8:0]  cfg_rx_hop_delay,
  output logic [3:0]  cfg_rx_hop_advance,
  output logic [2:0]  cfg_rx_numerology,
  output logic        cfg_rx_default_forward,
  output logic        cfg_rx_default_local,
  output logic        match_load
);

  // REQUESTS
  // The synchronizers clear to "requested" and the acknowledges reset high, so
  // after a reset a request is taken only once it has been seen low. A request
  // still raised from before the reset is acknowledged without a load.
  logic [1:0] request_idle;
  logic [1:0] request;
  logic [1:0] acknowledge;
  logic [1:0] load;

  fxu_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in ({match_request_n, timing_request_n}),
    .sync_out (request_idle)
  );

  assign request = ~request_idle;
  assign load = request & ~acknowledge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 2'b11;
    end else begin
      acknowledge <= request;
    end
  end

  assign timing_acknowledge = acknowledge[0];
  assign match_acknowledge = acknowledge[1];
  assign match_load = load[1];

  // TIMING SHADOWS
  logic shadow_clock;

  fxu_clock_gate u_shadow_gate (
    .clock       (clock),
    .enable      (load[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rx_hop_delay <= 9'd16;
      cfg_rx_hop_advance <= '0;
      cfg_rx_numerology <= '0;
      cfg_rx_default_forward <= 1'b1;
      cfg_rx_default_local <= 1'b0;
    end else begin
      {cfg_rx_hop_delay, cfg_rx_hop_advance, cfg_rx_numerology, cfg_rx_default_forward, cfg_rx_default_local} <= timing_hold;
    end
  end

endmodule
