// Counts the capture pulses that reach each clock domain after scan_en falls.
`timescale 1ns/1ps
`include "probes.svh"
module capture_tb;

  localparam int CAPTURES = 3;
  localparam int SHIFTS = 4;
  localparam int PROBES = 6;
  localparam int MAXIMUM_EDGES = 16;
  localparam real PERIOD = 12.8;
  localparam real SCAN_HALF = 25.0;
  localparam real WINDOW = 400.0;          // scan_en low, about 31 functional cycles
  localparam real TOLERANCE = 0.05;
  localparam real TX_OFFSET = 3.1;

  // PORTS
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         dux_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         reset_n = 1'b0;
  wire  [7:0]   scan_out;
  wire  [127:0] tx_data;
  wire  [15:0]  tx_ctrl;
  wire  [127:0] ext_data;
  wire          ext_valid;
  wire          ext_start;
  wire          ext_end;
  wire          ext_error;
  wire          axi_awready;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;

  // rx_clk and tx_clk are asynchronous, so tx_clk runs at another phase
  always #(PERIOD / 2) rx_clk = ~rx_clk;
  initial begin
    #TX_OFFSET;
    forever #(PERIOD / 2) tx_clk = ~tx_clk;
  end
  initial begin
    #TX_OFFSET;
    forever #PERIOD axi_clk = ~axi_clk;
  end
  always #8.138 dux_clk = ~dux_clk;

  dunlin_fxu dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (reset_n),
    .rx_data     (128'd0),
    .rx_ctrl     (16'd0),
    .tx_clk      (tx_clk),
    .tx_rst_n    (reset_n),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .dux_clk     (dux_clk),
    .dux_rst_n   (reset_n),
    .ext_valid   (ext_valid),
    .ext_ready   (1'b0),
    .ext_data    (ext_data),
    .ext_start   (ext_start),
    .ext_end     (ext_end),
    .ext_error   (ext_error),
    .axi_clk     (axi_clk),
    .axi_rst_n   (reset_n),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // PROBES
  // Each domain is seen at its selector's output and, for rx_clk and
  // tx_clk, also at the clock pin of a register behind the clock tree.
  wire [PROBES-1:0] probe = {`DUX_OUTPUT, `AXI_OUTPUT, `TX_REGISTER, `TX_OUTPUT, `RX_REGISTER, `RX_OUTPUT};

  localparam int IDLE = 0;
  localparam int SHIFTING = 1;
  localparam int CAPTURING = 2;
  int phase = IDLE;

  int  rises [PROBES];
  int  falls [PROBES];
  real rise_time [PROBES][MAXIMUM_EDGES];
  real fall_time [PROBES][MAXIMUM_EDGES];
  real scan_rise = -1.0;

  for (genvar index = 0; index < PROBES; index++) begin : g_probe
    always @(posedge probe[index]) begin
      if (phase != IDLE) begin
        if (rises[index] < MAXIMUM_EDGES) begin
          rise_time[index][rises[index]] = $realtime;
        end
        rises[index]++;
      end
    end
    always @(negedge probe[index]) begin
      if (phase != IDLE) begin
        if (falls[index] < MAXIMUM_EDGES) begin
          fall_time[index][falls[index]] = $realtime;
        end
        falls[index]++;
      end
    end
  end

  // A pulse belongs to a functional clock when it rises with that clock,
  // which rises at offset + PERIOD / 2 + k * PERIOD
  function automatic bit on_clock(input real time_ns, input real offset);
    real cycles;
    cycles = (time_ns - offset - PERIOD / 2) / PERIOD;
    return cycles - $floor(cycles + 0.5) < TOLERANCE / PERIOD && $floor(cycles + 0.5) - cycles < TOLERANCE / PERIOD;
  endfunction

  task automatic clear_edges();
    for (int index = 0; index < PROBES; index++) begin
      rises[index] = 0;
      falls[index] = 0;
    end
  endtask

  task automatic scan_pulse();
    scan_rise = $realtime;
    scan_clk = 1'b1;
    #SCAN_HALF;
    scan_clk = 1'b0;
    #SCAN_HALF;
  endtask

  // CHECKS
  int failures = 0;
  string names [PROBES] = '{"rx_clk output", "rx_clk register", "tx_clk output", "tx_clk register",
                             "axi_clk output", "dux_clk output"};
  int shift_rises [PROBES];
  real fall_at;
  real rise_at;

  // One row of the pulse table: times after the scan_en fall, in ns
  task automatic table_row(input int capture, input string domain, input int index);
    string pulse [2];
    string high [2];
    string spacing;
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      pulse[edge_index] = "        -";
      high[edge_index] = "      -";
      if (rises[index] > edge_index) begin
        pulse[edge_index] = $sformatf("%9.3f", rise_time[index][edge_index] - fall_at);
      end
      if (rises[index] > edge_index && falls[index] > edge_index) begin
        high[edge_index] = $sformatf("%7.3f", fall_time[index][edge_index] - rise_time[index][edge_index]);
      end
    end
    spacing = "       -";
    if (rises[index] > 1) begin
      spacing = $sformatf("%8.3f", rise_time[index][1] - rise_time[index][0]);
    end
    $display("TABLE %7d  %s %12.3f %s %s %s %s %s %6d", capture, domain, fall_at, pulse[0], pulse[1],
             spacing, high[0], high[1], rises[index] > 2 ? rises[index] - 2 : 0);
  endtask

  // rx_clk and tx_clk: exactly two whole functional pulses, 12.8 ns apart,
  // the same at the selector and at the register
  task automatic check_functional(input int capture, input int output_probe, input string domain, input real offset);
    int register_probe;
    int misaligned;
    string problem;
    real spacing;
    real width_1;
    real width_2;
    register_probe = output_probe + 1;
    problem = "";
    spacing = 0.0;
    width_1 = 0.0;
    width_2 = 0.0;
    for (int index = output_probe; index <= register_probe; index++) begin
      if (shift_rises[index] != SHIFTS) begin
        problem = {problem, $sformatf(" %0d shift pulses at the %s;", shift_rises[index], names[index])};
      end
      if (rises[index] != 2 || falls[index] != 2) begin
        problem = {problem, $sformatf(" %0d pulses at the %s;", rises[index], names[index])};
      end
      misaligned = 0;
      for (int edge_index = 0; edge_index < rises[index] && edge_index < MAXIMUM_EDGES; edge_index++) begin
        misaligned += !on_clock(rise_time[index][edge_index], offset);
      end
      if (misaligned != 0) begin
        problem = {problem, $sformatf(" %0d pulses off the %s edges at the %s;", misaligned, domain, names[index])};
      end
    end
    if (problem == "") begin
      spacing = rise_time[register_probe][1] - rise_time[register_probe][0];
      width_1 = fall_time[register_probe][0] - rise_time[register_probe][0];
      width_2 = fall_time[register_probe][1] - rise_time[register_probe][1];
      if (spacing < PERIOD - TOLERANCE || spacing > PERIOD + TOLERANCE) begin
        problem = {problem, $sformatf(" pulses %0.3f ns apart;", spacing)};
      end
      if (width_1 < PERIOD / 2 - TOLERANCE || width_2 < PERIOD / 2 - TOLERANCE) begin
        problem = {problem, $sformatf(" clipped pulse, %0.3f and %0.3f ns high;", width_1, width_2)};
      end
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (rise_time[output_probe][edge_index] != rise_time[register_probe][edge_index]) begin
          problem = {problem, " output and register pulses differ;"};
        end
      end
    end
    table_row(capture, domain, register_probe);
    report(capture, domain, problem, "2 functional pulses, 12.8 ns apart, none later");
  endtask

  // axi_clk and dux_clk: the single scan_clk capture pulse
  task automatic check_scan(input int capture, input int index, input string domain);
    string problem;
    problem = "";
    if (shift_rises[index] != SHIFTS) begin
      problem = {problem, $sformatf(" %0d shift pulses;", shift_rises[index])};
    end
    if (rises[index] != 1) begin
      problem = {problem, $sformatf(" %0d pulses;", rises[index])};
    end else if (rise_time[index][0] - scan_rise > TOLERANCE) begin
      problem = {problem, " pulse off the scan_clk edge;"};
    end
    report(capture, domain, problem, "1 scan_clk pulse");
  endtask

  task automatic report(input int capture, input string domain, input string problem, input string good);
    if (problem == "") begin
      $display("PASS capture %0d %s: %s", capture, domain, good);
    end else begin
      $display("FAIL capture %0d %s:%s", capture, domain, problem);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    #100;
    reset_n = 1'b1;
    #100;
    $display("TABLE times in ns, pulse_1 and pulse_2 counted from the scan_en fall, at the register probe");
    $display("TABLE capture  domain scan_en_fall   pulse_1   pulse_2  spacing  high_1  high_2  later");
    for (int capture = 1; capture <= CAPTURES; capture++) begin
      clear_edges();
      phase = SHIFTING;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        scan_pulse();
      end
      phase = IDLE;
      for (int index = 0; index < PROBES; index++) begin
        shift_rises[index] = rises[index];
      end

      // scan_en falls at a different phase of the functional clocks each time
      #(1.7 * capture);
      clear_edges();
      phase = CAPTURING;
      scan_en = 1'b0;
      fall_at = $realtime;
      #(WINDOW - 2 * SCAN_HALF);
      scan_pulse();
      scan_en = 1'b1;
      phase = IDLE;
      #20;

      check_functional(capture, 0, "rx_clk", 0.0);
      check_functional(capture, 2, "tx_clk", TX_OFFSET);
      check_scan(capture, 4, "axi_clk");
      check_scan(capture, 5, "dux_clk");
    end
    $display("capture: %0d captures, %0d failures", CAPTURES, failures);
    $finish;
  end

endmodule
