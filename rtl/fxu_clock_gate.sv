// Latch-based clock gate on the kit's integrated gating cell.
module fxu_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .GATE (enable),
    .SCE  (test_enable),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
