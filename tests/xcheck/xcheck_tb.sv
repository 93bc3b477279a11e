// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real RESET_AT = 20.0;
  localparam real CHECK_FROM = 120.0;      // 100 ns after reset, over three cycles of every clock
  localparam real RUN = 8000.0;            // 312 axi_clk cycles
  localparam int OUTPUTS = 13;

  // PORTS
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         dux_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rx_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         dux_rst_n = 1'b1;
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

  // Idle words on the receive side, as a PCS sends between frames
  localparam logic [127:0] IDLE_DATA = {16{8'h07}};

  always #6.4 rx_clk = ~rx_clk;
  initial begin
    #2.3;
    forever #6.4 tx_clk = ~tx_clk;
  end
  initial begin
    #2.3;
    forever #12.8 axi_clk = ~axi_clk;
  end
  always #8.138 dux_clk = ~dux_clk;
  always #25 scan_clk = ~scan_clk;

  dunlin_fxu dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (IDLE_DATA),
    .rx_ctrl     (16'hffff),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .dux_clk     (dux_clk),
    .dux_rst_n   (dux_rst_n),
    .ext_valid   (ext_valid),
    .ext_ready   (1'b1),
    .ext_data    (ext_data),
    .ext_start   (ext_start),
    .ext_end     (ext_end),
    .ext_error   (ext_error),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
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
    .axi_bready  (1'b1),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  string names [OUTPUTS] = '{"tx_ctrl", "ext_valid", "ext_start", "ext_end", "ext_error", "axi_awready",
                             "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid", "axi_bresp",
                             "axi_rresp", "scan_out"};
  int  unknown [OUTPUTS];
  logic [15:0] last_unknown [OUTPUTS];
  int  last_width [OUTPUTS];
  real first_unknown [OUTPUTS];
  int  edges [4];
  bit  checking = 1'b0;

  function automatic bit has_unknown(input logic [15:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string bit_string(input logic [15:0] value, input int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      text = {text, value[bit_index] === 1'b0 ? "0" : value[bit_index] === 1'b1 ? "1" : value[bit_index] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  task automatic sample(input int clock);
    logic [15:0] value [OUTPUTS];
    int width [OUTPUTS];
    if (!checking) begin
      return;
    end
    edges[clock]++;
    value[0] = tx_ctrl;       width[0] = 16;
    value[1] = ext_valid;     width[1] = 1;
    value[2] = ext_start;     width[2] = 1;
    value[3] = ext_end;       width[3] = 1;
    value[4] = ext_error;     width[4] = 1;
    value[5] = axi_awready;   width[5] = 1;
    value[6] = axi_wready;    width[6] = 1;
    value[7] = axi_bvalid;    width[7] = 1;
    value[8] = axi_arready;   width[8] = 1;
    value[9] = axi_rvalid;    width[9] = 1;
    value[10] = axi_bresp;    width[10] = 2;
    value[11] = axi_rresp;    width[11] = 2;
    value[12] = scan_out;     width[12] = 8;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (has_unknown(value[index], width[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown[index]++;
        last_unknown[index] = value[index];
        last_width[index] = width[index];
      end
    end
  endtask

  // Outputs are sampled at every rising edge of every functional clock,
  // before the registers behind them change.
  always @(posedge rx_clk) sample(0);
  always @(posedge tx_clk) sample(1);
  always @(posedge axi_clk) sample(2);
  always @(posedge dux_clk) sample(3);

  // SEQUENCE
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    for (int clock = 0; clock < 4; clock++) begin
      edges[clock] = 0;
    end

    #RESET_AT;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    dux_rst_n = 1'b0;
    #(CHECK_FROM - RESET_AT);
    checking = 1'b1;

    // Releases are spread so that each meets its synchronizer on its own
    #100;
    rx_rst_n = 1'b1;
    #17.1;
    tx_rst_n = 1'b1;
    #23.3;
    axi_rst_n = 1'b1;
    #31.7;
    dux_rst_n = 1'b1;
    #(RUN - CHECK_FROM - 172.1);

    // RESULTS
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s: known at every edge", names[index]);
      end else begin
        $display("FAIL %s: unknown at %0d edges, first at %0.1f ns, last %s", names[index], unknown[index],
                 first_unknown[index], bit_string(last_unknown[index], last_width[index]));
      end
    end
    $display("xcheck: rx_clk %0d, tx_clk %0d, axi_clk %0d, dux_clk %0d edges checked from %0.1f ns to %0.1f ns",
             edges[0], edges[1], edges[2], edges[3], CHECK_FROM, $realtime);
    $finish;
  end

endmodule
