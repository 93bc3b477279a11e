// Transmit-side hop-delay shadow, loaded on commit requests.
module fxu_config_tx (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic       request_n,
  input  logic [8:0] hold,
  output logic       acknowledge,

  output logic [8:0] cfg_tx_hop_delay
);

  // REQUEST
  // Same handshake as on the receive side: a request raised before a reset is
  // acknowledged without a load once the reset ends.
  logic request_idle;
  logic request;
  logic load;

  fxu_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .async_in (request_n),
    .sync_out (request_idle)
  );

  assign request = ~request_idle;
  assign load = request & ~acknowledge;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request;
    end
  end

  // SHADOW
  logic shadow_clock;

  fxu_clock_gate u_shadow_gate (
    .clock       (clock),
    .enable      (load | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_tx_hop_delay <= 9'd16;
    end else begin
      cfg_tx_hop_delay <= hold;
    end
  end

endmodule
