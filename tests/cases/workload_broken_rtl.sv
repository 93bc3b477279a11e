// Top level with a missing semicolon, so the testbench build stops.
module dunlin_fxu (
  input  logic rx_clk,
  output logic tx_clk_out
);
  assign tx_clk_out = rx_clk
endmodule
