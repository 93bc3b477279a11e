// Event counters of one clock domain, copied into a hold register on request from the AXI side.
module fxu_counter_bank #(
  parameter int COUNTERS = 9,
  parameter int SELECT_WIDTH = 4
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [COUNTERS-1:0]     events,

  input  logic                    request_n,
  input  logic [SELECT_WIDTH-1:0] select,
  output logic                    acknowledge,
  output logic [31:0]             copy
);

  // COUNTERS
  logic [COUNTERS-1:0][31:0] count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (events[index]) count[index] <= count[index] + 32'd1;
      end
    end
  end

  // COPY REQUEST
  // The acknowledge resets high and stays high until the request is seen low,
  // so a read that meets a reset of this domain gets the cleared copy, 0.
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

  // COPY
  logic [31:0] selected;
  logic        copy_clock;

  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (select == SELECT_WIDTH'(index)) selected = count[index];
    end
  end

  fxu_clock_gate u_copy_gate (
    .clock       (clock),
    .enable      (load | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge reset_n) begin
    if (!reset_n) begin
      copy <= '0;
    end else begin
      copy <= selected;
    end
  end

endmodule
