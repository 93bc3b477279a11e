// Reset synchronizer, asserted asynchronously and released after two flops.
module fxu_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic meta;
  logic released;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the port reset drives the domain directly so scan controls it
  assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
