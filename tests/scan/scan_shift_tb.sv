// Shifts a flush pattern through every scan chain of the netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 64;     // bits compared on the longest chain
  localparam real SCAN_HALF = 25.0;

  // PORTS
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         dux_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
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

  always #6.4 rx_clk = ~rx_clk;
  always #6.4 tx_clk = ~tx_clk;
  always #12.8 axi_clk = ~axi_clk;
  always #8.138 dux_clk = ~dux_clk;

  dunlin_fxu dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (1'b1),
    .rx_data     (128'd0),
    .rx_ctrl     (16'd0),
    .tx_clk      (tx_clk),
    .tx_rst_n    (1'b1),
    .tx_data     (tx_data),
    .tx_ctrl     (tx_ctrl),
    .dux_clk     (dux_clk),
    .dux_rst_n   (1'b1),
    .ext_valid   (ext_valid),
    .ext_ready   (1'b0),
    .ext_data    (ext_data),
    .ext_start   (ext_start),
    .ext_end     (ext_end),
    .ext_error   (ext_error),
    .axi_clk     (axi_clk),
    .axi_rst_n   (1'b1),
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
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FLUSH PATTERN
  // A walking 1 and a walking 0 at a position that differs per chain, so a
  // shortened, lengthened or swapped chain moves or loses them, then 0011
  // repeats so a stuck or inverted bit shows.
  function automatic logic pattern(input int chain, input int shift);
    if (shift < 16) begin
      return shift == chain + 2;
    end
    if (shift < 32) begin
      return shift - 16 != chain + 2;
    end
    return ((shift - 32) >> 1) & 1;
  endfunction

  int length [CHAINS];
  logic invert [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int checked [CHAINS];
  int longest;
  int shifts;
  int value;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        value = -1;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = 0;
      end
      invert[chain] = value[0];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      checked[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + CHECKED_BITS;

    // Shift mode settles before the first scan clock
    #200;

    // SHIFT
    // scan_in changes in the low phase, and scan_out is sampled just before
    // each rising edge, where it holds the bit shifted in length edges ago.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      #(SCAN_HALF - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && shift >= length[chain]) begin
          expected = pattern(chain, shift - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
      end
      #1.0;
      scan_clk = 1'b1;
      #SCAN_HALF;
      scan_clk = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL chain %0d shift: no traced length", chain);
      end else if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d shift: %0d of %0d bits wrong after %0d shifts, first at shift %0d",
                 chain, mismatches[chain], checked[chain], length[chain], first_mismatch[chain]);
      end else begin
        $display("PASS chain %0d shift: %0d bits out after exactly %0d shifts", chain, checked[chain], length[chain]);
      end
    end
    $display("scan shift: %0d shifts, %0.1f us", shifts, $realtime / 1000.0);
    $finish;
  end

endmodule
