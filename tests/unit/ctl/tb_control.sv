// Control path unit bench: AXI protocol, staging, commits, counter reads, resets of each domain and stopped clocks.
`timescale 1ns/1ps
module tb_control;

  localparam int MATCH_ENTRIES = 32;
  localparam int TIMEOUT = 400;

  int seed = 1;
  int stress_runs = 400;
  int errors = 0;

  // CLOCKS
  // tx_clk and axi_clk rise together, rx_clk runs 50 ppm slow at its own phase.
  // rx_clk and tx_clk can be stopped low.
  real rx_half = 6.40032;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic dux_clk = 1'b0;
  logic rx_run = 1'b1;
  logic tx_run = 1'b1;
  logic dux_run = 1'b1;

  initial begin
    #2.3;
    forever begin
      rx_clk = rx_run;
      #(rx_half);
      rx_clk = 1'b0;
      #(rx_half);
    end
  end

  initial begin
    forever begin
      #6.4 tx_clk = tx_run;
      #6.4 tx_clk = 1'b0;
    end
  end

  initial begin
    #1.1;
    forever begin
      #8.138 dux_clk = dux_run;
      #8.138 dux_clk = 1'b0;
    end
  end

  initial begin
    #6.4;
    forever begin
      axi_clk = 1'b1;
      #12.8 axi_clk = 1'b0;
      #12.8;
    end
  end

  // RESETS
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic dux_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rx_reset_n;
  logic tx_reset_n;
  logic axi_reset_n;
  logic dux_reset_n;

  fxu_reset_sync u_rx_reset (.clock(rx_clk), .reset_in_n(rx_rst_n), .test_mode(test_mode), .reset_out_n(rx_reset_n));
  fxu_reset_sync u_tx_reset (.clock(tx_clk), .reset_in_n(tx_rst_n), .test_mode(test_mode), .reset_out_n(tx_reset_n));
  fxu_reset_sync u_axi_reset (.clock(axi_clk), .reset_in_n(axi_rst_n), .test_mode(test_mode), .reset_out_n(axi_reset_n));
  fxu_reset_sync u_dux_reset (.clock(dux_clk), .reset_in_n(dux_rst_n), .test_mode(test_mode), .reset_out_n(dux_reset_n));

  // DUT
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic [8:0]  cfg_rx_hop_delay;
  logic [3:0]  cfg_rx_hop_advance;
  logic [2:0]  cfg_rx_numerology;
  logic        cfg_rx_default_forward;
  logic        cfg_rx_default_local;
  logic        match_load;
  logic [5:0]  match_load_index;
  logic        match_load_valid;
  logic [15:0] match_load_value;
  logic [15:0] match_load_mask;
  logic        match_load_forward;
  logic        match_load_local;
  logic [8:0]  cfg_tx_hop_delay;
  logic [8:0]  rx_events = '0;
  logic [1:0]  tx_events = '0;

  fxu_control #(
    .MATCH_ENTRIES (MATCH_ENTRIES)
  ) u_dut (
    .axi_clock              (axi_clk),
    .axi_reset_n            (axi_reset_n),
    .rx_clock               (rx_clk),
    .rx_reset_n             (rx_reset_n),
    .tx_clock               (tx_clk),
    .tx_reset_n             (tx_reset_n),
    .dux_reset_n            (dux_reset_n),
    .rx_raw_reset_n         (rx_rst_n),
    .tx_raw_reset_n         (tx_rst_n),
    .dux_raw_reset_n        (dux_rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .axi_awaddr             (awaddr),
    .axi_awprot             (3'b000),
    .axi_awvalid            (awvalid),
    .axi_awready            (awready),
    .axi_wdata              (wdata),
    .axi_wstrb              (wstrb),
    .axi_wvalid             (wvalid),
    .axi_wready             (wready),
    .axi_bresp              (bresp),
    .axi_bvalid             (bvalid),
    .axi_bready             (bready),
    .axi_araddr             (araddr),
    .axi_arprot             (3'b000),
    .axi_arvalid            (arvalid),
    .axi_arready            (arready),
    .axi_rdata              (rdata),
    .axi_rresp              (rresp),
    .axi_rvalid             (rvalid),
    .axi_rready             (rready),
    .cfg_rx_hop_delay       (cfg_rx_hop_delay),
    .cfg_rx_hop_advance     (cfg_rx_hop_advance),
    .cfg_rx_numerology      (cfg_rx_numerology),
    .cfg_rx_default_forward (cfg_rx_default_forward),
    .cfg_rx_default_local   (cfg_rx_default_local),
    .match_load             (match_load),
    .match_load_index       (match_load_index),
    .match_load_valid       (match_load_valid),
    .match_load_value       (match_load_value),
    .match_load_mask        (match_load_mask),
    .match_load_forward     (match_load_forward),
    .match_load_local       (match_load_local),
    .cfg_tx_hop_delay       (cfg_tx_hop_delay),
    .event_rx_frame         (rx_events[0]),
    .event_rx_bad_fcs       (rx_events[1]),
    .event_rx_runt          (rx_events[2]),
    .event_rx_error         (rx_events[3]),
    .event_fwd_frame        (rx_events[4]),
    .event_ext_message      (rx_events[5]),
    .event_ext_drop         (rx_events[6]),
    .event_column_delete    (rx_events[7]),
    .event_fwd_overflow     (rx_events[8]),
    .event_tx_frame         (tx_events[0]),
    .event_idle_insert      (tx_events[1])
  );

  // ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] BUILD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HOP_DELAY = 12'h010;
  localparam logic [11:0] CPLANE = 12'h014;
  localparam logic [11:0] DEFAULT_ACTION = 12'h018;
  localparam logic [11:0] COMMIT = 12'h01C;
  localparam logic [11:0] MATCH_INDEX = 12'h020;
  localparam logic [11:0] MATCH_VALUE = 12'h024;
  localparam logic [11:0] MATCH_ACTION = 12'h028;
  localparam logic [11:0] RX_FRAMES = 12'h040;
  localparam logic [11:0] TX_FRAMES = 12'h064;

  localparam logic [17:0] RX_RESET_TUPLE = {9'd16, 4'd0, 3'd0, 1'b1, 1'b0};

  // CYCLE COUNT AND PROTOCOL CHECKS
  int axi_cycle = 0;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  always @(posedge axi_clk) begin
    if (!axi_reset_n && (awready || wready || arready || bvalid || rvalid)) begin
      $display("ERROR %0t: a ready or valid output is high during axi reset", $time);
      errors++;
    end
    if (bvalid && bresp != 2'b00) begin
      $display("ERROR %0t: bresp %b", $time, bresp);
      errors++;
    end
    if (rvalid && rresp != 2'b00) begin
      $display("ERROR %0t: rresp %b", $time, rresp);
      errors++;
    end
  end

  // Once raised, a response holds until it moves
  logic        bvalid_last = 1'b0;
  logic        rvalid_last = 1'b0;
  logic        bready_last = 1'b0;
  logic        rready_last = 1'b0;
  logic [31:0] rdata_last = '0;
  always @(posedge axi_clk) begin
    if (axi_reset_n && bvalid_last && !bready_last && !bvalid) begin
      $display("ERROR %0t: bvalid dropped before the response moved", $time);
      errors++;
    end
    if (axi_reset_n && rvalid_last && !rready_last && (!rvalid || rdata != rdata_last)) begin
      $display("ERROR %0t: rvalid or rdata changed before the response moved", $time);
      errors++;
    end
    bvalid_last <= bvalid;
    rvalid_last <= rvalid;
    bready_last <= bready;
    rready_last <= rready;
    rdata_last <= rdata;
  end

  // COMMITTED VALUES
  // Every value a shadow takes must be its reset value or a complete committed value.
  logic [17:0] rx_allowed [0:4095];
  logic [8:0]  tx_allowed [0:4095];
  logic [40:0] match_allowed [0:4095];
  int rx_allowed_count = 0;
  int tx_allowed_count = 0;
  int match_allowed_count = 0;
  int match_loads = 0;
  int rx_shadow_changes = 0;
  int tx_shadow_changes = 0;
  logic [40:0] last_match_entry = '0;

  function automatic bit rx_tuple_allowed(input logic [17:0] tuple);
    if (tuple == RX_RESET_TUPLE) return 1'b1;
    for (int index = 0; index < rx_allowed_count; index++) begin
      if (rx_allowed[index] == tuple) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit tx_value_allowed(input logic [8:0] value);
    if (value == 9'd16) return 1'b1;
    for (int index = 0; index < tx_allowed_count; index++) begin
      if (tx_allowed[index] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit match_entry_allowed(input logic [40:0] entry);
    for (int index = 0; index < match_allowed_count; index++) begin
      if (match_allowed[index] == entry) return 1'b1;
    end
    return 1'b0;
  endfunction

  logic [17:0] rx_tuple;
  logic [17:0] rx_tuple_last = RX_RESET_TUPLE;
  logic [8:0]  tx_value_last = 9'd16;
  logic [40:0] match_entry;
  logic [40:0] match_entry_previous_cycle = '0;
  logic        match_load_last = 1'b0;

  assign rx_tuple = {cfg_rx_hop_delay, cfg_rx_hop_advance, cfg_rx_numerology, cfg_rx_default_forward, cfg_rx_default_local};
  assign match_entry = {match_load_index, match_load_valid, match_load_value, match_load_mask, match_load_forward, match_load_local};

  always @(posedge rx_clk) begin
    if (rx_tuple !== rx_tuple_last) begin
      rx_shadow_changes++;
      if (!rx_tuple_allowed(rx_tuple)) begin
        $display("ERROR %0t: rx shadows took %h, never committed", $time, rx_tuple);
        errors++;
      end
    end
    rx_tuple_last <= rx_tuple;
    if (match_load) begin
      match_loads++;
      last_match_entry = match_entry;
      if (match_load_last) begin
        $display("ERROR %0t: match_load high for two cycles", $time);
        errors++;
      end
      if (match_entry !== match_entry_previous_cycle) begin
        $display("ERROR %0t: match bundle changed in the cycle before match_load", $time);
        errors++;
      end
      if (!match_entry_allowed(match_entry)) begin
        $display("ERROR %0t: match_load with entry %h, never committed", $time, match_entry);
        errors++;
      end
    end
    if (match_load_last && match_entry !== match_entry_previous_cycle) begin
      $display("ERROR %0t: match bundle changed in the cycle after match_load", $time);
      errors++;
    end
    match_load_last <= match_load;
    match_entry_previous_cycle <= match_entry;
  end

  always @(posedge tx_clk) begin
    if (cfg_tx_hop_delay !== tx_value_last) begin
      tx_shadow_changes++;
      if (!tx_value_allowed(cfg_tx_hop_delay)) begin
        $display("ERROR %0t: tx shadow took %0d, never committed", $time, cfg_tx_hop_delay);
        errors++;
      end
    end
    tx_value_last <= cfg_tx_hop_delay;
  end

  // EVENTS AND COUNTER MODEL
  bit events_on = 1'b0;
  int unsigned rx_model [0:8];
  int unsigned tx_model [0:1];

  always @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      for (int index = 0; index < 9; index++) rx_model[index] <= 0;
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (rx_events[index]) rx_model[index] <= rx_model[index] + 1;
      end
    end
  end

  always @(posedge tx_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      for (int index = 0; index < 2; index++) tx_model[index] <= 0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (tx_events[index]) tx_model[index] <= tx_model[index] + 1;
      end
    end
  end

  // counter i counts about one cycle in i + 1, so the counters keep apart
  always @(posedge rx_clk) begin
    #1;
    for (int index = 0; index < 9; index++) begin
      rx_events[index] <= events_on && (random() % (index + 1) == 0);
    end
  end

  always @(posedge tx_clk) begin
    #1;
    tx_events <= events_on ? 2'(random()) : 2'd0;
  end

  function automatic int unsigned random();
    return $unsigned($random(seed));
  endfunction

  function automatic int unsigned counter_model(input logic [11:0] address);
    if (address >= TX_FRAMES) return tx_model[(address - TX_FRAMES) >> 2];
    return rx_model[(address - RX_FRAMES) >> 2];
  endfunction

  // AXI MASTER
  int aw_edge;
  int w_edge;
  int b_edge;
  int ar_edge;
  int r_edge;
  bit axi_abort = 1'b0;

  task automatic send_aw(input logic [11:0] address, input int delay);
    int waited;
    repeat (delay + 1) @(posedge axi_clk);
    #1;
    awaddr = address;
    awvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (axi_abort) break;
      if (awready) begin
        @(posedge axi_clk);
        aw_edge = axi_cycle;
        #1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %0t: AW not accepted", $time);
        errors++;
        break;
      end
    end
    awvalid = 1'b0;
    awaddr = 'x;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int waited;
    repeat (delay + 1) @(posedge axi_clk);
    #1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (axi_abort) break;
      if (wready) begin
        @(posedge axi_clk);
        w_edge = axi_cycle;
        #1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %0t: W not accepted", $time);
        errors++;
        break;
      end
    end
    wvalid = 1'b0;
    wdata = 'x;
  endtask

  task automatic take_b();
    int waited;
    bready = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (axi_abort) break;
      if (bvalid) begin
        @(posedge axi_clk);
        b_edge = axi_cycle;
        #1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %0t: no write response", $time);
        errors++;
        break;
      end
    end
    bready = 1'b0;
  endtask

  // order 0: AW and W together, 1: AW ahead of W, 2: W ahead of AW
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order, input int gap);
    fork
      send_aw(address, order == 2 ? gap : 0);
      send_w(data, strobe, order == 1 ? gap : 0);
    join
    take_b();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (axi_abort) break;
      if (arready) begin
        @(posedge axi_clk);
        ar_edge = axi_cycle;
        #1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %0t: AR not accepted", $time);
        errors++;
        break;
      end
    end
    arvalid = 1'b0;
    araddr = 'x;
    rready = 1'b1;
    waited = 0;
    forever begin
      @(negedge axi_clk);
      if (axi_abort) break;
      if (rvalid) begin
        data = rdata;
        @(posedge axi_clk);
        r_edge = axi_cycle;
        #1;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        $display("ERROR %0t: no read response from %h", $time, address);
        errors++;
        break;
      end
    end
    rready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hF, 0, 0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $display("ERROR %0t: %s: read %h from %h, expected %h", $time, what, data, address, expected);
      errors++;
    end
  endtask

  // STAGING MODEL
  logic [8:0]  model_hop = 9'd16;
  logic [3:0]  model_advance = 4'd0;
  logic [2:0]  model_numerology = 3'd0;
  logic        model_forward = 1'b1;
  logic        model_local = 1'b0;
  logic [5:0]  model_index = 6'd0;
  logic [15:0] model_value = 16'd0;
  logic [15:0] model_mask = 16'd0;
  logic [2:0]  model_action = 3'd0;   // valid, local, forward

  task automatic model_reset();
    model_hop = 9'd16;
    model_advance = 4'd0;
    model_numerology = 3'd0;
    model_forward = 1'b1;
    model_local = 1'b0;
    model_index = 6'd0;
    model_value = 16'd0;
    model_mask = 16'd0;
    model_action = 3'd0;
  endtask

  function automatic logic [17:0] model_rx_tuple();
    return {model_hop, model_advance, model_numerology, model_forward, model_local};
  endfunction

  function automatic logic [40:0] model_match_entry();
    return {model_index, model_action[2], model_value, model_mask, model_action[0], model_action[1]};
  endfunction

  task automatic note_commit(input logic [1:0] kinds);
    if (kinds[0]) begin
      rx_allowed[rx_allowed_count] = model_rx_tuple();
      rx_allowed_count++;
      tx_allowed[tx_allowed_count] = model_hop;
      tx_allowed_count++;
    end
    if (kinds[1]) begin
      match_allowed[match_allowed_count] = model_match_entry();
      match_allowed_count++;
    end
  endtask

  task automatic commit(input logic [1:0] kinds);
    note_commit(kinds);
    write(COMMIT, {30'd0, kinds});
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      axi_read(COMMIT, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 100);
    if (polls >= 100) begin
      $display("ERROR %0t: commit busy for ever", $time);
      errors++;
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge axi_clk);
  endtask

  function automatic logic [8:0] clamp_hop(input logic [8:0] value);
    if (value < 16) return 9'd16;
    if (value > 469) return 9'd469;
    return value;
  endfunction

  task automatic check_shadows(input string what);
    if (rx_tuple !== model_rx_tuple()) begin
      $display("ERROR %0t: %s: rx shadows %h, expected %h", $time, what, rx_tuple, model_rx_tuple());
      errors++;
    end
    if (cfg_tx_hop_delay !== model_hop) begin
      $display("ERROR %0t: %s: tx shadow %0d, expected %0d", $time, what, cfg_tx_hop_delay, model_hop);
      errors++;
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    if ((^{awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, rx_tuple, cfg_tx_hop_delay, match_load, match_entry}) === 1'bx) begin
      $display("ERROR %0t: an output is unknown after reset", $time);
      errors++;
    end
    expect_read(ID, 32'h44465855, "ID");
    expect_read(BUILD, {16'd0, 8'd16, 8'(MATCH_ENTRIES)}, "BUILD");
    expect_read(STATUS, 32'd0, "STATUS after reset");
    expect_read(HOP_DELAY, 32'd16, "HOP_DELAY reset");
    expect_read(CPLANE, 32'd0, "CPLANE reset");
    expect_read(DEFAULT_ACTION, 32'd1, "DEFAULT_ACTION reset");
    expect_read(COMMIT, 32'd0, "COMMIT reset");
    expect_read(MATCH_INDEX, 32'd0, "MATCH_INDEX reset");
    expect_read(MATCH_VALUE, 32'd0, "MATCH_VALUE reset");
    expect_read(MATCH_ACTION, 32'd0, "MATCH_ACTION reset");
    expect_read(12'h00C, 32'd0, "reserved 0x00C");
    expect_read(12'h02C, 32'd0, "reserved 0x02C");
    expect_read(12'h06C, 32'd0, "unmapped 0x06C");
    expect_read(12'hFFC, 32'd0, "unmapped 0xFFC");
    expect_read(RX_FRAMES, 32'd0, "RX_FRAMES reset");
    expect_read(TX_FRAMES + 4, 32'd0, "IDLE_INSERTS reset");
    check_shadows("shadows after reset");
  endtask

  task automatic test_orders_and_timing();
    // bvalid rises in the cycle after both channels are held
    for (int order = 0; order < 3; order++) begin
      for (int gap = 0; gap < 4; gap++) begin
        fork
          send_aw(MATCH_VALUE, order == 2 ? gap : 0);
          send_w(32'h1234_0000 + order * 16 + gap, 4'hF, order == 1 ? gap : 0);
        join
        take_b();
        if (b_edge != ((aw_edge > w_edge) ? aw_edge : w_edge) + 2) begin
          $display("ERROR %0t: order %0d gap %0d: AW at %0d, W at %0d, B at %0d", $time, order, gap, aw_edge, w_edge, b_edge);
          errors++;
        end
        model_value = 16'h0000 + order * 16 + gap;
        model_mask = 16'h1234;
        expect_read(MATCH_VALUE, {model_mask, model_value}, "write order");
        if (r_edge != ar_edge + 2) begin
          $display("ERROR %0t: register read took %0d cycles", $time, r_edge - ar_edge);
          errors++;
        end
      end
    end

    // writes to read-only and unmapped addresses change nothing
    write(ID, 32'hFFFF_FFFF);
    write(BUILD, 32'hFFFF_FFFF);
    write(12'h0FC, 32'hFFFF_FFFF);
    write(12'h044, 32'hFFFF_FFFF);
    expect_read(ID, 32'h44465855, "ID after write");
    expect_read(BUILD, {16'd0, 8'd16, 8'(MATCH_ENTRIES)}, "BUILD after write");
    expect_read(12'h0FC, 32'd0, "unmapped after write");
    expect_read(12'h044, 32'd0, "counter after write");

    // address bits 1:0 are ignored
    write(HOP_DELAY | 12'h003, 32'd77);
    model_hop = 9'd77;
    expect_read(HOP_DELAY | 12'h002, 32'd77, "address bits 1:0");
  endtask

  logic [8:0] hop_edges [0:5] = '{9'd15, 9'd16, 9'd17, 9'd468, 9'd469, 9'd470};

  task automatic test_clamping();
    for (int value = 0; value < 512; value += 1 + value / 8) begin
      write(HOP_DELAY, value);
      expect_read(HOP_DELAY, {23'd0, clamp_hop(9'(value))}, "HOP_DELAY clamp");
    end
    foreach (hop_edges[index]) begin
      write(HOP_DELAY, {23'd0, hop_edges[index]});
      expect_read(HOP_DELAY, {23'd0, clamp_hop(hop_edges[index])}, "HOP_DELAY clamp edge");
    end
    write(HOP_DELAY, 32'hFFFF_FE00 | 32'd100);
    expect_read(HOP_DELAY, 32'd100, "HOP_DELAY reserved bits");
    model_hop = 9'd100;
    for (int advance = 0; advance < 16; advance++) begin
      for (int mu = 0; mu < 8; mu += 3) begin
        write(CPLANE, 32'hFFFF_F8F0 | (mu << 8) | advance);
        expect_read(CPLANE, ((mu > 4 ? 4 : mu) << 8) | (advance > 13 ? 13 : advance), "CPLANE clamp");
      end
    end
    write(CPLANE, 32'h0000_0207);
    model_advance = 4'd7;
    model_numerology = 3'd2;
    write(DEFAULT_ACTION, 32'hFFFF_FFFE);
    expect_read(DEFAULT_ACTION, 32'd2, "DEFAULT_ACTION reserved bits");
    write(DEFAULT_ACTION, 32'd1);
    write(MATCH_INDEX, 32'hFFFF_FFFF);
    expect_read(MATCH_INDEX, 32'd63, "MATCH_INDEX field");
    write(MATCH_ACTION, 32'hFFFF_FFFF);
    expect_read(MATCH_ACTION, 32'h8000_0003, "MATCH_ACTION fields");
    write(MATCH_ACTION, 32'd0);
    write(MATCH_INDEX, 32'd0);
  endtask

  task automatic test_strobes();
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] expected;
      write(MATCH_VALUE, 32'h0000_0000);
      axi_write(MATCH_VALUE, 32'hA1B2_C3D4, strobe[3:0], strobe % 3, strobe % 2);
      expected = 32'd0;
      if (strobe[0]) expected[7:0] = 8'hD4;
      if (strobe[1]) expected[15:8] = 8'hC3;
      if (strobe[2]) expected[23:16] = 8'hB2;
      if (strobe[3]) expected[31:24] = 8'hA1;
      expect_read(MATCH_VALUE, expected, "MATCH_VALUE strobes");
    end

    // HOP_DELAY is merged across its two lanes, then clamped
    write(HOP_DELAY, 32'd200);
    axi_write(HOP_DELAY, 32'h0000_01FF, 4'b0001, 0, 0);
    expect_read(HOP_DELAY, 32'd255, "HOP_DELAY low lane");
    axi_write(HOP_DELAY, 32'h0000_0100, 4'b0010, 0, 0);
    expect_read(HOP_DELAY, 32'd469, "HOP_DELAY high lane clamped");
    axi_write(HOP_DELAY, 32'h0000_0005, 4'b0001, 0, 0);
    expect_read(HOP_DELAY, 32'd261, "HOP_DELAY low lane kept high bit");
    write(HOP_DELAY, 32'd300);
    axi_write(HOP_DELAY, 32'h0000_0000, 4'b0010, 0, 0);
    expect_read(HOP_DELAY, 32'd44, "HOP_DELAY high lane cleared");
    axi_write(HOP_DELAY, 32'h0000_0001, 4'b1100, 0, 0);
    expect_read(HOP_DELAY, 32'd44, "HOP_DELAY unused lanes");
    axi_write(CPLANE, 32'h0000_0309, 4'b0010, 1, 1);
    expect_read(CPLANE, 32'h0000_0307, "CPLANE numerology lane only");
    axi_write(CPLANE, 32'h0000_0005, 4'b0001, 2, 1);
    expect_read(CPLANE, 32'h0000_0305, "CPLANE advance lane only");
    axi_write(MATCH_ACTION, 32'h8000_0003, 4'b1000, 0, 0);
    expect_read(MATCH_ACTION, 32'h8000_0000, "MATCH_ACTION valid lane");
    axi_write(COMMIT, 32'h0000_0003, 4'b1110, 0, 0);
    expect_read(COMMIT, 32'd0, "COMMIT without lane 0");

    write(HOP_DELAY, {23'd0, model_hop});
    write(CPLANE, {21'd0, model_numerology, 4'd0, model_advance});
    write(MATCH_VALUE, {model_mask, model_value});
    write(MATCH_ACTION, 32'd0);
  endtask

  task automatic test_write_first();
    logic [31:0] data;
    // AW, W and AR of one register in the same cycle
    for (int round = 0; round < 4; round++) begin
      model_value = 16'h0100 + round;
      fork
        axi_write(MATCH_VALUE, {model_mask, model_value}, 4'hF, 0, 0);
        axi_read(MATCH_VALUE, data);
      join
      if (data !== {model_mask, model_value}) begin
        $display("ERROR %0t: read beside a write returned %h, expected %h", $time, data, {model_mask, model_value});
        errors++;
      end
      if (ar_edge != aw_edge) begin
        $display("ERROR %0t: write and read were not accepted together", $time);
        errors++;
      end
    end
  endtask

  task automatic test_back_to_back();
    logic [31:0] data;
    int start;
    start = axi_cycle;
    for (int index = 0; index < 16; index++) begin
      fork
        axi_write(MATCH_INDEX, index, 4'hF, index % 3, 0);
        axi_read(MATCH_INDEX, data);
      join
    end
    expect_read(MATCH_INDEX, 32'd15, "back-to-back last write");
    $display("INFO back-to-back: 16 writes and 16 reads in %0d axi cycles", axi_cycle - start);
    model_index = 6'd15;
  endtask

  task automatic test_timing_commit();
    int start;
    int busy_cycles;
    logic [31:0] data;
    model_hop = 9'd100;
    model_advance = 4'd5;
    model_numerology = 3'd2;
    model_forward = 1'b0;
    model_local = 1'b1;
    write(HOP_DELAY, 32'd100);
    write(CPLANE, 32'h0000_0205);
    write(DEFAULT_ACTION, 32'd2);
    note_commit(2'b01);
    write(COMMIT, 32'd1);
    start = b_edge;
    expect_read(STATUS, 32'd8, "STATUS busy after commit");
    wait_idle();
    busy_cycles = r_edge - start;
    $display("INFO timing commit: busy seen clear %0d axi cycles after the write response", busy_cycles);
    check_shadows("timing commit");
    expect_read(STATUS, 32'd0, "STATUS idle after commit");
  endtask

  task automatic test_match_commit();
    int loads;
    model_index = 6'd3;
    model_value = 16'hBEEF;
    model_mask = 16'hF0F0;
    model_action = 3'b101;
    write(MATCH_INDEX, 32'd3);
    write(MATCH_VALUE, 32'hF0F0_BEEF);
    write(MATCH_ACTION, 32'h8000_0001);
    loads = match_loads;
    commit(2'b10);
    wait_idle();
    settle(2);
    if (match_loads != loads + 1 || last_match_entry !== model_match_entry()) begin
      $display("ERROR %0t: match commit gave %0d loads, entry %h, expected %h", $time, match_loads - loads, last_match_entry, model_match_entry());
      errors++;
    end

    // Index beyond the table: acknowledged, nothing loaded
    model_index = 6'd40;
    write(MATCH_INDEX, 32'd40);
    expect_read(MATCH_INDEX, 32'd40, "MATCH_INDEX out of range is stored");
    loads = match_loads;
    commit(2'b10);
    wait_idle();
    settle(10);
    if (match_loads != loads) begin
      $display("ERROR %0t: match commit to index 40 loaded the table", $time);
      errors++;
    end

    // Both kinds in one write
    model_index = 6'd31;
    model_hop = 9'd469;
    write(MATCH_INDEX, 32'd31);
    write(HOP_DELAY, 32'd469);
    loads = match_loads;
    commit(2'b11);
    wait_idle();
    settle(2);
    if (match_loads != loads + 1 || last_match_entry !== model_match_entry()) begin
      $display("ERROR %0t: combined commit: %0d loads, entry %h", $time, match_loads - loads, last_match_entry);
      errors++;
    end
    check_shadows("combined commit");
  endtask

  task automatic test_commit_while_busy();
    int first_b;
    int held;
    int changes;
    changes = rx_shadow_changes;
    model_hop = 9'd120;
    write(HOP_DELAY, 32'd120);
    commit(2'b01);
    commit(2'b01);
    held = b_edge - ((aw_edge > w_edge) ? aw_edge : w_edge);
    $display("INFO commit while busy: second COMMIT held %0d cycles longer than a plain write", held - 2);
    if (held < 4) begin
      $display("ERROR %0t: back-to-back COMMIT was not held", $time);
      errors++;
    end
    first_b = b_edge;
    model_hop = 9'd121;
    write(HOP_DELAY, 32'd121);
    note_commit(2'b01);
    fork
      write(COMMIT, 32'd1);
      begin
        // the held COMMIT reads busy while it waits
        repeat (3) @(posedge axi_clk);
        expect_read(COMMIT, 32'd1, "COMMIT busy while held");
      end
    join
    $display("INFO commit while busy: second response %0d cycles after the first", b_edge - first_b);
    if (b_edge - first_b < 6) begin
      $display("ERROR %0t: second COMMIT was not held", $time);
      errors++;
    end
    wait_idle();
    check_shadows("commit while busy");
    if (rx_shadow_changes != changes + 2) begin
      $display("ERROR %0t: %0d rx shadow changes for two commits", $time, rx_shadow_changes - changes);
      errors++;
    end

    // a held match COMMIT beside a free timing kind
    model_index = 6'd5;
    write(MATCH_INDEX, 32'd5);
    commit(2'b10);
    first_b = b_edge;
    model_index = 6'd6;
    write(MATCH_INDEX, 32'd6);
    commit(2'b10);
    commit(2'b10);
    held = b_edge - ((aw_edge > w_edge) ? aw_edge : w_edge);
    if (held < 4) begin
      $display("ERROR %0t: second match COMMIT was not held", $time);
      errors++;
    end
    wait_idle();
    settle(2);
    if (last_match_entry !== model_match_entry()) begin
      $display("ERROR %0t: held match commit loaded %h", $time, last_match_entry);
      errors++;
    end
  endtask

  task automatic axi_reset_pulse(input int cycles);
    @(posedge axi_clk);
    #3;
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #3;
    axi_rst_n = 1'b1;
    @(posedge axi_reset_n);
    model_reset();
  endtask

  task automatic test_axi_reset_during_commit();
    logic [17:0] committed;
    int delay;
    for (delay = 0; delay < 6; delay++) begin
      model_hop = 9'd300 + delay;
      model_advance = 4'd9;
      model_numerology = 3'd3;
      model_forward = 1'b1;
      model_local = 1'b1;
      model_index = 6'd7 + delay;
      model_value = 16'h5A5A;
      model_mask = 16'hFFFF;
      model_action = 3'b111;
      write(HOP_DELAY, 32'd300 + delay);
      write(CPLANE, 32'h0000_0309);
      write(DEFAULT_ACTION, 32'd3);
      write(MATCH_INDEX, 32'd7 + delay);
      write(MATCH_VALUE, 32'hFFFF_5A5A);
      write(MATCH_ACTION, 32'h8000_0003);
      committed = model_rx_tuple();
      note_commit(2'b11);
      write(COMMIT, 32'd3);
      repeat (delay) @(posedge axi_clk);
      axi_reset_pulse(2 + delay);
      settle(20);
      if (rx_tuple !== committed || cfg_tx_hop_delay !== committed[17:9]) begin
        $display("ERROR %0t: axi reset %0d cycles after commit: rx %h, tx %0d, expected %h", $time, delay, rx_tuple, cfg_tx_hop_delay, committed);
        errors++;
      end
      if (last_match_entry !== match_allowed[match_allowed_count - 1]) begin
        $display("ERROR %0t: axi reset during match commit: entry %h", $time, last_match_entry);
        errors++;
      end
      expect_read(HOP_DELAY, 32'd16, "staging after axi reset");
      expect_read(MATCH_ACTION, 32'd0, "match staging after axi reset");
      expect_read(COMMIT, 32'd0, "commit idle after axi reset");
    end
  endtask

  task automatic test_axi_reset_mid_transfer();
    logic [31:0] data;
    logic [17:0] old_tuple;
    logic [17:0] new_tuple;
    for (int delay = 0; delay < 4; delay++) begin
      old_tuple = rx_tuple;
      model_hop = 9'd250 + delay;
      write(HOP_DELAY, 32'd250 + delay);
      new_tuple = model_rx_tuple();
      note_commit(2'b01);
      fork
        axi_write(COMMIT, 32'd1, 4'hF, delay % 3, 1);
        begin
          // reset around the cycle in which the write takes effect
          wait (wvalid && wready);
          repeat (delay) @(posedge axi_clk);
          #2;
          axi_abort = 1'b1;
          axi_rst_n = 1'b0;
        end
      join
      awvalid = 1'b0;
      wvalid = 1'b0;
      bready = 1'b0;
      repeat (3) @(posedge axi_clk);
      #3;
      axi_rst_n = 1'b1;
      @(posedge axi_reset_n);
      axi_abort = 1'b0;
      model_reset();
      settle(20);
      if (rx_tuple !== old_tuple && rx_tuple !== new_tuple) begin
        $display("ERROR %0t: axi reset %0d cycles into a COMMIT write left %h", $time, delay, rx_tuple);
        errors++;
      end
      expect_read(COMMIT, 32'd0, "commit idle after a reset mid-write");
    end

    // a counter read cut by an axi reset leaves the channel usable
    events_on = 1'b1;
    for (int delay = 0; delay < 6; delay++) begin
      fork
        axi_read(RX_FRAMES + 4 * delay, data);
        begin
          wait (arvalid && arready);
          repeat (delay) @(posedge axi_clk);
          #2;
          axi_abort = 1'b1;
          axi_rst_n = 1'b0;
        end
      join
      arvalid = 1'b0;
      rready = 1'b0;
      repeat (2) @(posedge axi_clk);
      #3;
      axi_rst_n = 1'b1;
      @(posedge axi_reset_n);
      axi_abort = 1'b0;
      model_reset();
      check_counter_read(RX_FRAMES + 4 * delay);
      check_counter_read(TX_FRAMES + 4 * (delay % 2));
    end
    events_on = 1'b0;
    settle(4);
  endtask

  task automatic test_first_access_after_axi_reset();
    logic [31:0] data;
    @(posedge axi_clk);
    #3;
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    #3;
    axi_rst_n = 1'b1;
    model_reset();
    // valid raised right after the release edge, accepted at the next one
    @(posedge axi_reset_n);
    #1;
    awaddr = MATCH_INDEX;
    awvalid = 1'b1;
    wdata = 32'd9;
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = STATUS;
    arvalid = 1'b1;
    @(negedge axi_clk);
    if (!awready || !wready || !arready) begin
      $display("ERROR %0t: not ready in the first cycle after axi reset", $time);
      errors++;
    end
    @(posedge axi_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    rready = 1'b1;
    @(negedge axi_clk);
    if (rvalid) begin
      $display("ERROR %0t: read response in the cycle of acceptance", $time);
      errors++;
    end
    // one more cycle while the write beside it takes effect
    @(negedge axi_clk);
    @(negedge axi_clk);
    if (!rvalid || rdata !== 32'd0) begin
      $display("ERROR %0t: STATUS read in the first cycle after axi reset: valid %b data %h", $time, rvalid, rdata);
      errors++;
    end
    @(posedge axi_clk);
    #1;
    rready = 1'b0;
    take_b();
    model_index = 6'd9;
    expect_read(MATCH_INDEX, 32'd9, "first write after axi reset");
  endtask

  task automatic test_status();
    logic [31:0] data;
    rx_rst_n = 1'b0;
    settle(6);
    expect_read(STATUS, 32'd1, "STATUS rx in reset");
    tx_rst_n = 1'b0;
    settle(6);
    expect_read(STATUS, 32'd3, "STATUS rx and tx in reset");
    dux_rst_n = 1'b0;
    settle(6);
    expect_read(STATUS, 32'd7, "STATUS all in reset");
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    settle(8);
    expect_read(STATUS, 32'd4, "STATUS dux in reset");
    dux_rst_n = 1'b1;
    settle(8);
    expect_read(STATUS, 32'd0, "STATUS none in reset");
    // a short pulse is still seen
    #3 dux_rst_n = 1'b0;
    #1 dux_rst_n = 1'b1;
    axi_read(STATUS, data);
    axi_read(STATUS, data);
    settle(10);
    expect_read(STATUS, 32'd0, "STATUS after pulse");
  endtask

  task automatic test_destination_reset();
    logic [31:0] data;
    int start;
    int loads;
    // Commit while rx is held in reset: rx is abandoned, tx loads
    rx_rst_n = 1'b0;
    settle(6);
    model_hop = 9'd222;
    write(HOP_DELAY, 32'd222);
    start = axi_cycle;
    commit(2'b01);
    if (b_edge - start > 8) begin
      $display("ERROR %0t: commit toward rx in reset took %0d cycles", $time, b_edge - start);
      errors++;
    end
    wait_idle();
    settle(4);
    if (rx_tuple !== RX_RESET_TUPLE || cfg_tx_hop_delay !== 9'd222) begin
      $display("ERROR %0t: commit with rx in reset: rx %h tx %0d", $time, rx_tuple, cfg_tx_hop_delay);
      errors++;
    end
    loads = match_loads;
    commit(2'b10);
    expect_read(COMMIT, 32'd0, "match commit toward rx in reset abandoned");
    expect_read(RX_FRAMES, 32'd0, "counter read with rx in reset");
    rx_rst_n = 1'b1;
    settle(8);
    if (match_loads != loads) begin
      $display("ERROR %0t: abandoned match commit was loaded after the reset", $time);
      errors++;
    end
    commit(2'b01);
    wait_idle();
    check_shadows("commit after rx reset");

    // rx reset in the middle of a commit, at several offsets and widths
    for (int offset = 0; offset < 24; offset++) begin
      model_hop = 9'd400 + offset;
      write(HOP_DELAY, 32'd400 + offset);
      commit(2'b01);
      #(offset * 3.1);
      rx_rst_n = 1'b0;
      #(0.5 + (offset % 4) * 9.0);
      rx_rst_n = 1'b1;
      wait_idle();
      settle(12);
      if (rx_tuple !== RX_RESET_TUPLE && rx_tuple !== model_rx_tuple()) begin
        $display("ERROR %0t: rx reset at %0d during commit left %h", $time, offset, rx_tuple);
        errors++;
      end
      if (cfg_tx_hop_delay !== model_hop) begin
        $display("ERROR %0t: tx shadow %0d after rx reset during commit", $time, cfg_tx_hop_delay);
        errors++;
      end
      commit(2'b01);
      wait_idle();
      check_shadows("commit after a short rx reset");
    end

    // a long rx reset just after a COMMIT: busy clears while rx is still in reset
    model_hop = 9'd444;
    write(HOP_DELAY, 32'd444);
    commit(2'b11);
    #7 rx_rst_n = 1'b0;
    wait_idle();
    expect_read(STATUS, 32'd1, "STATUS during a long rx reset after a commit");
    fork
      check_counter_read(RX_FRAMES + 8);
      #40 rx_rst_n = 1'b1;
    join
    settle(8);
    commit(2'b01);
    wait_idle();
    check_shadows("commit after a long rx reset");

    // tx held in reset: the timing commit still loads rx
    tx_rst_n = 1'b0;
    settle(6);
    model_hop = 9'd333;
    write(HOP_DELAY, 32'd333);
    commit(2'b01);
    wait_idle();
    if (rx_tuple !== model_rx_tuple() || cfg_tx_hop_delay !== 9'd16) begin
      $display("ERROR %0t: commit with tx in reset: rx %h tx %0d", $time, rx_tuple, cfg_tx_hop_delay);
      errors++;
    end
    expect_read(TX_FRAMES, 32'd0, "tx counter read with tx in reset");
    tx_rst_n = 1'b1;
    settle(8);
    commit(2'b01);
    wait_idle();
    check_shadows("commit after tx reset");
  endtask

  // A domain whose clock is stopped stays in its own reset after the raw
  // reset is released, at power-up or later. STATUS must show it, and a
  // counter read or commit toward it must be answered at once.
  task automatic test_stopped_clock(input int side, input bit power_up);
    logic [31:0] data;
    logic [31:0] stopped_bit;
    logic [11:0] counter;
    string       what;
    int          start;
    int          polls;
    what = $sformatf("%s clock stopped%s", side == 0 ? "rx" : "tx", power_up ? " at power-up" : "");
    stopped_bit = side == 0 ? 32'd1 : 32'd2;
    counter = side == 0 ? RX_FRAMES : TX_FRAMES;
    if (side == 0) rx_run = 1'b0; else tx_run = 1'b0;
    settle(4);

    if (power_up) begin
      rx_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      dux_rst_n = 1'b0;
      #200;
      // released in a different order for each side
      if (side == 0) begin
        rx_rst_n = 1'b1;
        #37 dux_rst_n = 1'b1;
        #51 axi_rst_n = 1'b1;
        #13 tx_rst_n = 1'b1;
      end else begin
        axi_rst_n = 1'b1;
        #29 tx_rst_n = 1'b1;
        #5 rx_rst_n = 1'b1;
        #61 dux_rst_n = 1'b1;
      end
      model_reset();
      wait (axi_reset_n);
    end else begin
      if (side == 0) rx_rst_n = 1'b0; else tx_rst_n = 1'b0;
      #256;
      if (side == 0) rx_rst_n = 1'b1; else tx_rst_n = 1'b1;
    end

    // power-up steps: STATUS, four cycles, a counter read, HOP_DELAY and COMMIT
    settle(12);
    expect_read(STATUS, stopped_bit, {what, ": STATUS"});
    settle(4);
    axi_read(counter, data);
    if (data !== 32'd0 || r_edge - ar_edge > 12) begin
      $display("ERROR %0t: %s: counter read %h after %0d cycles", $time, what, data, r_edge - ar_edge);
      errors++;
    end
    expect_read(STATUS, stopped_bit, {what, ": STATUS after the counter read"});
    model_hop = 9'd40;
    write(HOP_DELAY, 32'd40);
    start = axi_cycle;
    commit(2'b01);
    if (b_edge - start > 8) begin
      $display("ERROR %0t: %s: commit answered after %0d cycles", $time, what, b_edge - start);
      errors++;
    end
    settle(50);
    expect_read(COMMIT, 32'd0, {what, ": commit abandoned"});
    start = axi_cycle;
    commit(2'b01);
    if (b_edge - start > 8) begin
      $display("ERROR %0t: %s: second commit answered after %0d cycles", $time, what, b_edge - start);
      errors++;
    end
    wait_idle();
    settle(4);
    if (side == 0 && (rx_tuple !== RX_RESET_TUPLE || cfg_tx_hop_delay !== 9'd40)) begin
      $display("ERROR %0t: %s: rx %h tx %0d", $time, what, rx_tuple, cfg_tx_hop_delay);
      errors++;
    end
    if (side == 1 && (rx_tuple !== model_rx_tuple() || cfg_tx_hop_delay !== 9'd16)) begin
      $display("ERROR %0t: %s: rx %h tx %0d", $time, what, rx_tuple, cfg_tx_hop_delay);
      errors++;
    end

    // the clock starts: STATUS clears and a commit loads both sides
    if (side == 0) rx_run = 1'b1; else tx_run = 1'b1;
    polls = 0;
    do begin
      axi_read(STATUS, data);
      polls++;
    end while (data[2:0] != 3'b000 && polls < 20);
    if (data[2:0] != 3'b000) begin
      $display("ERROR %0t: %s: STATUS %h after the clock started", $time, what, data);
      errors++;
    end
    settle(4);
    commit(2'b01);
    wait_idle();
    settle(4);
    check_shadows({what, ": commit after the clock started"});
  endtask

  // dux has no register behind the slave, only its STATUS bit
  task automatic test_dux_stopped();
    logic [31:0] data;
    int          polls;
    dux_run = 1'b0;
    settle(4);
    dux_rst_n = 1'b0;
    #1 dux_rst_n = 1'b1;
    settle(12);
    expect_read(STATUS, 32'd4, "dux clock stopped: STATUS");
    model_hop = 9'd55;
    write(HOP_DELAY, 32'd55);
    commit(2'b01);
    wait_idle();
    settle(4);
    check_shadows("dux clock stopped: commit");
    dux_run = 1'b1;
    polls = 0;
    do begin
      axi_read(STATUS, data);
      polls++;
    end while (data[2:0] != 3'b000 && polls < 20);
    if (data[2:0] != 3'b000) begin
      $display("ERROR %0t: dux clock stopped: STATUS %h after the clock started", $time, data);
      errors++;
    end
  endtask

  task automatic check_counter_read(input logic [11:0] address);
    logic [31:0] data;
    int unsigned low;
    int unsigned high;
    int unsigned value;
    bit done;
    done = 1'b0;
    low = 32'hFFFF_FFFF;
    high = 0;
    fork
      axi_read(address, data);
      begin
        // track the model from acceptance to response
        @(posedge arvalid);
        wait (arvalid && arready);
        forever begin
          @(posedge axi_clk);
          value = counter_model(address);
          if (value < low) low = value;
          if (value > high) high = value;
          if (rvalid && rready) break;
        end
      end
    join
    if (data != 0 && (data < low || data > high)) begin
      $display("ERROR %0t: counter %h read %0d, model %0d to %0d", $time, address, data, low, high);
      errors++;
    end
    if (r_edge - ar_edge > 12) begin
      $display("ERROR %0t: counter read took %0d cycles", $time, r_edge - ar_edge);
      errors++;
    end
  endtask

  task automatic test_counters();
    int slowest;
    events_on = 1'b1;
    slowest = 0;
    for (int round = 0; round < 60; round++) begin
      logic [11:0] address;
      address = RX_FRAMES + 4 * (random() % 11);
      check_counter_read(address);
      if (r_edge - ar_edge > slowest) slowest = r_edge - ar_edge;
    end
    $display("INFO counter reads: longest %0d axi cycles from acceptance to response", slowest);
    events_on = 1'b0;
    settle(4);
    for (int index = 0; index < 11; index++) begin
      logic [31:0] expected;
      expected = counter_model(RX_FRAMES + 4 * index);
      if (expected == 0) begin
        $display("ERROR: counter %0d never counted", index);
        errors++;
      end
      expect_read(RX_FRAMES + 4 * index, expected, "counter at rest");
    end
    // counters are cleared by their own domain's reset only
    axi_reset_pulse(2);
    expect_read(RX_FRAMES, counter_model(RX_FRAMES), "counter after axi reset");
    rx_rst_n = 1'b0;
    #20 rx_rst_n = 1'b1;
    settle(10);
    expect_read(RX_FRAMES, 32'd0, "counter after rx reset");

    // a reset of the counter's domain while the read is in flight
    events_on = 1'b1;
    for (int delay = 0; delay < 8; delay++) begin
      check_counter_read(RX_FRAMES + 4 * (8 - delay));
      fork
        check_counter_read(RX_FRAMES + 4 * delay);
        begin
          wait (arvalid && arready);
          #(delay * 11.0 + 1.0);
          rx_rst_n = 1'b0;
          #(30.0 + delay * 40.0);
          rx_rst_n = 1'b1;
        end
      join
      settle(8);
    end
    events_on = 1'b0;
    settle(4);
    expect_read(TX_FRAMES, counter_model(TX_FRAMES), "tx counter after rx reset");
  endtask

  task automatic test_stress();
    logic [31:0] data;
    events_on = 1'b1;
    for (int run = 0; run < stress_runs; run++) begin
      int choice;
      choice = random() % 8;
      fork
        begin
          case (choice)
            0: begin
              model_hop = clamp_hop(9'(random()));
              write(HOP_DELAY, {23'd0, model_hop});
            end
            1: begin
              model_advance = 4'(random() % 14);
              model_numerology = 3'(random() % 5);
              write(CPLANE, {21'd0, model_numerology, 4'd0, model_advance});
            end
            2: begin
              model_index = 6'(random() % 32);
              model_value = 16'(random());
              write(MATCH_INDEX, {26'd0, model_index});
              write(MATCH_VALUE, {model_mask, model_value});
            end
            3, 4: commit(2'(random() % 3 + 1));
            5: check_counter_read(RX_FRAMES + 4 * (random() % 11));
            6: axi_read(STATUS, data);
            default: commit(2'b11);
          endcase
        end
        begin
          // short and long resets of each destination at random times
          int which;
          real width;
          which = random() % 6;
          width = (random() % 2) ? 0.3 + (random() % 30) : 50.0 + (random() % 600);
          #(random() % 200);
          case (which)
            0: begin rx_rst_n = 1'b0; #(width); rx_rst_n = 1'b1; end
            1: begin tx_rst_n = 1'b0; #(width); tx_rst_n = 1'b1; end
            2: begin dux_rst_n = 1'b0; #(width); dux_rst_n = 1'b1; end
            default: begin end
          endcase
        end
      join
    end
    events_on = 1'b0;
    settle(20);
    // quiet again: a final commit must land exactly
    commit(2'b11);
    wait_idle();
    settle(4);
    check_shadows("final commit after stress");
    if (last_match_entry !== model_match_entry()) begin
      $display("ERROR %0t: final match commit loaded %h, expected %h", $time, last_match_entry, model_match_entry());
      errors++;
    end
    $display("INFO stress: %0d runs, %0d rx and %0d tx shadow changes, %0d match loads", stress_runs, rx_shadow_changes, tx_shadow_changes, match_loads);
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("INFO seed %0d", seed);
    if ($value$plusargs("stress=%d", stress_runs)) $display("INFO %0d stress runs", stress_runs);
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_control.vcd");
      $dumpvars(0, tb_control);
    end
    #1;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    dux_rst_n = 1'b0;
    #100;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    dux_rst_n = 1'b1;
    @(posedge axi_reset_n);
    settle(6);

    test_reset_values();
    test_orders_and_timing();
    test_clamping();
    test_strobes();
    test_write_first();
    test_back_to_back();
    test_timing_commit();
    test_match_commit();
    test_commit_while_busy();
    test_axi_reset_during_commit();
    test_axi_reset_mid_transfer();
    test_first_access_after_axi_reset();
    test_status();
    test_destination_reset();
    test_stopped_clock(0, 1'b0);
    test_stopped_clock(1, 1'b0);
    test_stopped_clock(0, 1'b1);
    test_stopped_clock(1, 1'b1);
    test_dux_stopped();
    test_counters();
    test_stress();

    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_control: time-out");
    $finish;
  end

endmodule
