// On-chip clock controller: functional clock, scan clock, or two capture pulses.
module fxu_occ (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic scan_en,
  input  logic reset_n,
  output logic clock_out
);

  logic scan_en_sync;
  logic scan_en_last;
  logic [1:0] pulses_left;
  logic pulse_enable;
  logic pulse_clock;
  logic scan_clock_out;

  // PULSE CONTROLLER
  fxu_sync u_scan_en_sync (
    .clock    (functional_clock),
    .reset_n  (reset_n),
    .async_in (scan_en),
    .sync_out (scan_en_sync)
  );

  // A fall of scan_en loads two pulses. The enable changes after a rising
  // edge and the gate's latch takes it while the clock is low, so each enabled
  // cycle passes one whole pulse.
  always_ff @(posedge functional_clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_en_last <= 1'b0;
      pulses_left <= 2'd0;
    end else begin
      scan_en_last <= scan_en_sync;
      if (scan_en_last && !scan_en_sync) begin
        pulses_left <= 2'd2;
      end else if (pulses_left != 2'd0) begin
        pulses_left <= pulses_left - 2'd1;
      end
    end
  end

  assign pulse_enable = pulses_left != 2'd0;

  // CLOCK SELECTION
  fxu_clock_gate u_pulse_gate (
    .clock       (functional_clock),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clock (pulse_clock)
  );

  fxu_clock_mux u_scan_mux (
    .clock_0   (pulse_clock),
    .clock_1   (scan_clock),
    .select    (scan_en),
    .clock_out (scan_clock_out)
  );

  fxu_clock_mux u_test_mux (
    .clock_0   (functional_clock),
    .clock_1   (scan_clock_out),
    .select    (test_mode),
    .clock_out (clock_out)
  );

endmodule
