// AXI4-Lite register slave with staging, commit hold registers and counter read requests.
module fxu_axi_regs #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic        axi_clock,
  input  logic        axi_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rx_raw_reset_n,
  input  logic        tx_raw_reset_n,
  input  logic        dux_raw_reset_n,
  input  logic        rx_reset_n,            // each domain's own reset, after its synchronizer
  input  logic        tx_reset_n,
  input  logic        dux_reset_n,

  input  logic [11:2] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:2] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        rx_timing_request_n,
  output logic [17:0] rx_timing_hold,        // hop delay, advance, numerology, forward, local
  input  logic        rx_timing_acknowledge,
  output logic        tx_timing_request_n,
  output logic [8:0]  tx_timing_hold,
  input  logic        tx_timing_acknowledge,
  output logic        match_request_n,
  output logic [5:0]  match_hold_index,
  output logic        match_hold_valid,
  output logic [15:0] match_hold_value,
  output logic [15:0] match_hold_mask,
  output logic        match_hold_forward,
  output logic        match_hold_local,
  input  logic        match_acknowledge,

  output logic        rx_counter_request_n,
  output logic [3:0]  rx_counter_select,
  input  logic        rx_counter_acknowledge,
  input  logic [31:0] rx_counter_copy,
  output logic        tx_counter_request_n,
  output logic        tx_counter_select,
  input  logic        tx_counter_acknowledge,
  input  logic [31:0] tx_counter_copy
);

  // REGISTER MAP (word addresses)
  localparam logic [11:2] ID_ADDRESS             = 10'h000;
  localparam logic [11:2] BUILD_ADDRESS          = 10'h001;
  localparam logic [11:2] STATUS_ADDRESS         = 10'h002;
  localparam logic [11:2] HOP_DELAY_ADDRESS      = 10'h004;
  localparam logic [11:2] CPLANE_ADDRESS         = 10'h005;
  localparam logic [11:2] DEFAULT_ACTION_ADDRESS = 10'h006;
  localparam logic [11:2] COMMIT_ADDRESS         = 10'h007;
  localparam logic [11:2] MATCH_INDEX_ADDRESS    = 10'h008;
  localparam logic [11:2] MATCH_VALUE_ADDRESS    = 10'h009;
  localparam logic [11:2] MATCH_ACTION_ADDRESS   = 10'h00A;
  localparam logic [11:2] RX_COUNTER_FIRST       = 10'h010;
  localparam logic [11:2] RX_COUNTER_LAST        = 10'h018;
  localparam logic [11:2] TX_COUNTER_FIRST       = 10'h019;
  localparam logic [11:2] TX_COUNTER_LAST        = 10'h01A;

  localparam logic [31:0] ID_VALUE = 32'h4446_5855;
  localparam logic [8:0]  HOP_DELAY_MINIMUM = 9'd16;
  localparam logic [8:0]  HOP_DELAY_MAXIMUM = 9'd469;
  localparam logic [3:0]  HOP_ADVANCE_MAXIMUM = 4'd13;
  localparam logic [2:0]  NUMEROLOGY_MAXIMUM = 3'd4;
  localparam logic [7:0]  MATCH_ENTRIES_VALUE = 8'(MATCH_ENTRIES);

  // DESTINATION RESETS
  // Each destination's raw reset is caught in axi_clock by a reset
  // synchronizer, so a pulse of any width is seen. The domain's own reset
  // is sampled as well, because it stays asserted while that domain's clock
  // is stopped, long after the raw reset is released. The domain counts as
  // running only once both agree, two axi_clock cycles later. The handshake
  // registers toward a destination are reset only while both axi and that
  // destination are in reset (power-up), never by an axi reset alone, so a
  // commit in flight completes across an axi reset.
  logic rx_caught_n;
  logic tx_caught_n;
  logic dux_caught_n;
  logic rx_link_reset_n;
  logic tx_link_reset_n;
  logic dux_link_reset_n;
  logic rx_released;
  logic tx_released;
  logic dux_released;
  logic rx_running;
  logic tx_running;
  logic dux_running;

  fxu_reset_sync u_rx_catch (
    .clock       (axi_clock),
    .reset_in_n  (rx_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_caught_n)
  );

  fxu_reset_sync u_tx_catch (
    .clock       (axi_clock),
    .reset_in_n  (tx_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_caught_n)
  );

  fxu_reset_sync u_dux_catch (
    .clock       (axi_clock),
    .reset_in_n  (dux_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (dux_caught_n)
  );

  fxu_reset_sync u_rx_link_reset (
    .clock       (axi_clock),
    .reset_in_n  (axi_reset_n | rx_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_link_reset_n)
  );

  fxu_reset_sync u_tx_link_reset (
    .clock       (axi_clock),
    .reset_in_n  (axi_reset_n | tx_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (tx_link_reset_n)
  );

  fxu_reset_sync u_dux_link_reset (
    .clock       (axi_clock),
    .reset_in_n  (axi_reset_n | dux_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (dux_link_reset_n)
  );

  fxu_sync u_rx_released_sync (
    .clock    (axi_clock),
    .reset_n  (rx_link_reset_n),
    .async_in (rx_reset_n),
    .sync_out (rx_released)
  );

  fxu_sync u_tx_released_sync (
    .clock    (axi_clock),
    .reset_n  (tx_link_reset_n),
    .async_in (tx_reset_n),
    .sync_out (tx_released)
  );

  fxu_sync u_dux_released_sync (
    .clock    (axi_clock),
    .reset_n  (dux_link_reset_n),
    .async_in (dux_reset_n),
    .sync_out (dux_released)
  );

  fxu_sync u_rx_running_sync (
    .clock    (axi_clock),
    .reset_n  (rx_link_reset_n),
    .async_in (rx_caught_n & rx_released),
    .sync_out (rx_running)
  );

  fxu_sync u_tx_running_sync (
    .clock    (axi_clock),
    .reset_n  (tx_link_reset_n),
    .async_in (tx_caught_n & tx_released),
    .sync_out (tx_running)
  );

  fxu_sync u_dux_running_sync (
    .clock    (axi_clock),
    .reset_n  (dux_link_reset_n),
    .async_in (dux_caught_n & dux_released),
    .sync_out (dux_running)
  );

  // ACKNOWLEDGE SYNCHRONIZERS
  logic rx_timing_acknowledged;
  logic match_acknowledged;
  logic rx_counter_acknowledged;
  logic tx_timing_acknowledged;
  logic tx_counter_acknowledged;

  fxu_sync #(
    .WIDTH (3)
  ) u_rx_acknowledge_sync (
    .clock    (axi_clock),
    .reset_n  (rx_link_reset_n),
    .async_in ({rx_counter_acknowledge, match_acknowledge, rx_timing_acknowledge}),
    .sync_out ({rx_counter_acknowledged, match_acknowledged, rx_timing_acknowledged})
  );

  fxu_sync #(
    .WIDTH (2)
  ) u_tx_acknowledge_sync (
    .clock    (axi_clock),
    .reset_n  (tx_link_reset_n),
    .async_in ({tx_counter_acknowledge, tx_timing_acknowledge}),
    .sync_out ({tx_counter_acknowledged, tx_timing_acknowledged})
  );

  // WRITE CHANNELS
  logic        write_address_held;
  logic [11:2] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response_done;

  assign write_response_done = axi_bvalid & axi_bready;
  assign axi_awready = axi_reset_n & ~write_address_held;
  assign axi_wready = axi_reset_n & ~write_data_held;
  assign axi_bresp = 2'b00;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_address_held <= 1'b0;
      write_address <= '0;
    end else if (write_response_done) begin
      write_address_held <= 1'b0;
    end else if (axi_awvalid && axi_awready) begin
      write_address_held <= 1'b1;
      write_address <= axi_awaddr;
    end
  end

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_data_held <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
    end else if (write_response_done) begin
      write_data_held <= 1'b0;
    end else if (axi_wvalid && axi_wready) begin
      write_data_held <= 1'b1;
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // COMMIT DECISION
  // A channel is free when its last handshake has returned to idle, or when
  // its destination is in reset, in which case the commit is abandoned there.
  logic write_pending;
  logic commit_write;
  logic timing_commit;
  logic match_commit;
  logic match_index_valid;
  logic rx_timing_free;
  logic tx_timing_free;
  logic match_free;
  logic commit_wait;
  logic write_fire;
  logic rx_timing_start;
  logic tx_timing_start;
  logic match_start;
  logic [5:0] match_index;

  assign write_pending = write_address_held & write_data_held & ~axi_bvalid;
  assign commit_write = write_pending & (write_address == COMMIT_ADDRESS) & write_strobe[0];
  assign timing_commit = commit_write & write_data[0];
  assign match_commit = commit_write & write_data[1];
  assign match_index_valid = {2'b00, match_index} < MATCH_ENTRIES_VALUE;

  assign rx_timing_free = (rx_timing_request_n & ~rx_timing_acknowledged) | ~rx_running;
  assign tx_timing_free = (tx_timing_request_n & ~tx_timing_acknowledged) | ~tx_running;
  assign match_free = (match_request_n & ~match_acknowledged) | ~rx_running;
  assign commit_wait = (timing_commit & ~(rx_timing_free & tx_timing_free)) | (match_commit & ~match_free);
  assign write_fire = write_pending & ~commit_wait;

  assign rx_timing_start = write_fire & timing_commit & rx_running;
  assign tx_timing_start = write_fire & timing_commit & tx_running;
  assign match_start = write_fire & match_commit & rx_running & match_index_valid;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_bvalid <= 1'b0;
    end else if (write_fire) begin
      axi_bvalid <= 1'b1;
    end else if (write_response_done) begin
      axi_bvalid <= 1'b0;
    end
  end

  // STAGING
  logic       staging_write;
  logic       staging_clock;
  logic [8:0] hop_delay;
  logic [3:0] hop_advance;
  logic [2:0] numerology;
  logic       default_forward;
  logic       default_local;
  logic [15:0] match_value;
  logic [15:0] match_mask;
  logic       match_forward;
  logic       match_local;
  logic       match_valid;
  logic [8:0] hop_delay_written;
  logic [8:0] hop_delay_clamped;
  logic [3:0] hop_advance_clamped;
  logic [2:0] numerology_clamped;

  assign staging_write = write_fire & (write_address >= HOP_DELAY_ADDRESS) & (write_address <= MATCH_ACTION_ADDRESS) & (write_address != COMMIT_ADDRESS);

  // HOP_DELAY spans two byte lanes, so it is merged before the clamp
  assign hop_delay_written[7:0] = write_strobe[0] ? write_data[7:0] : hop_delay[7:0];
  assign hop_delay_written[8] = write_strobe[1] ? write_data[8] : hop_delay[8];
  assign hop_delay_clamped = (hop_delay_written < HOP_DELAY_MINIMUM) ? HOP_DELAY_MINIMUM
                           : (hop_delay_written > HOP_DELAY_MAXIMUM) ? HOP_DELAY_MAXIMUM
                           : hop_delay_written;
  assign hop_advance_clamped = (write_data[3:0] > HOP_ADVANCE_MAXIMUM) ? HOP_ADVANCE_MAXIMUM : write_data[3:0];
  assign numerology_clamped = (write_data[10:8] > NUMEROLOGY_MAXIMUM) ? NUMEROLOGY_MAXIMUM : write_data[10:8];

  // Every gated bank is also clocked while its reset is asserted. The reset
  // is asynchronous, but a simulation that starts with it already low sees no
  // reset edge and would leave the bank at its initial value.
  fxu_clock_gate u_staging_gate (
    .clock       (axi_clock),
    .enable      (staging_write | ~axi_reset_n),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      hop_delay <= HOP_DELAY_MINIMUM;
      hop_advance <= '0;
      numerology <= '0;
      default_forward <= 1'b1;
      default_local <= 1'b0;
      match_index <= '0;
      match_value <= '0;
      match_mask <= '0;
      match_forward <= 1'b0;
      match_local <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      case (write_address)
        HOP_DELAY_ADDRESS: begin
          hop_delay <= hop_delay_clamped;
        end
        CPLANE_ADDRESS: begin
          if (write_strobe[0]) hop_advance <= hop_advance_clamped;
          if (write_strobe[1]) numerology <= numerology_clamped;
        end
        DEFAULT_ACTION_ADDRESS: begin
          if (write_strobe[0]) default_forward <= write_data[0];
          if (write_strobe[0]) default_local <= write_data[1];
        end
        MATCH_INDEX_ADDRESS: begin
          if (write_strobe[0]) match_index <= write_data[5:0];
        end
        MATCH_VALUE_ADDRESS: begin
          if (write_strobe[0]) match_value[7:0] <= write_data[7:0];
          if (write_strobe[1]) match_value[15:8] <= write_data[15:8];
          if (write_strobe[2]) match_mask[7:0] <= write_data[23:16];
          if (write_strobe[3]) match_mask[15:8] <= write_data[31:24];
        end
        MATCH_ACTION_ADDRESS: begin
          if (write_strobe[0]) match_forward <= write_data[0];
          if (write_strobe[0]) match_local <= write_data[1];
          if (write_strobe[3]) match_valid <= write_data[31];
        end
        default: begin
        end
      endcase
    end
  end

  // COMMIT CHANNELS
  // A request is held for at least three axi_clock cycles before an
  // acknowledge can end it, and the next one is raised only after the
  // acknowledge has fallen. The destination acts within four of its own
  // 12.8 ns cycles of a rise it sees, so the hold registers and the counter
  // select never change while a destination may still sample them, even when
  // an acknowledge arrives early from a destination that was just reset.
  logic [1:0] rx_timing_age;
  logic [1:0] tx_timing_age;
  logic [1:0] match_age;
  logic       rx_timing_done;
  logic       tx_timing_done;
  logic       match_done;

  assign rx_timing_done = ~rx_timing_request_n & rx_timing_age[1] & rx_timing_acknowledged;
  assign tx_timing_done = ~tx_timing_request_n & tx_timing_age[1] & tx_timing_acknowledged;
  assign match_done = ~match_request_n & match_age[1] & match_acknowledged;

  always_ff @(posedge axi_clock or negedge rx_link_reset_n) begin
    if (!rx_link_reset_n) begin
      rx_timing_request_n <= 1'b1;
      rx_timing_age <= '0;
    end else if (rx_timing_start) begin
      rx_timing_request_n <= 1'b0;
      rx_timing_age <= '0;
    end else if (rx_timing_done) begin
      rx_timing_request_n <= 1'b1;
    end else begin
      rx_timing_age <= {rx_timing_age[0], ~rx_timing_request_n};
    end
  end

  always_ff @(posedge axi_clock or negedge tx_link_reset_n) begin
    if (!tx_link_reset_n) begin
      tx_timing_request_n <= 1'b1;
      tx_timing_age <= '0;
    end else if (tx_timing_start) begin
      tx_timing_request_n <= 1'b0;
      tx_timing_age <= '0;
    end else if (tx_timing_done) begin
      tx_timing_request_n <= 1'b1;
    end else begin
      tx_timing_age <= {tx_timing_age[0], ~tx_timing_request_n};
    end
  end

  always_ff @(posedge axi_clock or negedge rx_link_reset_n) begin
    if (!rx_link_reset_n) begin
      match_request_n <= 1'b1;
      match_age <= '0;
    end else if (match_start) begin
      match_request_n <= 1'b0;
      match_age <= '0;
    end else if (match_done) begin
      match_request_n <= 1'b1;
    end else begin
      match_age <= {match_age[0], ~match_request_n};
    end
  end

  // HOLD REGISTERS
  logic rx_timing_hold_clock;
  logic tx_timing_hold_clock;
  logic match_hold_clock;

  fxu_clock_gate u_rx_timing_hold_gate (
    .clock       (axi_clock),
    .enable      (rx_timing_start | ~rx_link_reset_n),
    .test_enable (scan_en),
    .gated_clock (rx_timing_hold_clock)
  );

  fxu_clock_gate u_tx_timing_hold_gate (
    .clock       (axi_clock),
    .enable      (tx_timing_start | ~tx_link_reset_n),
    .test_enable (scan_en),
    .gated_clock (tx_timing_hold_clock)
  );

  fxu_clock_gate u_match_hold_gate (
    .clock       (axi_clock),
    .enable      (match_start | ~rx_link_reset_n),
    .test_enable (scan_en),
    .gated_clock (match_hold_clock)
  );

  always_ff @(posedge rx_timing_hold_clock or negedge rx_link_reset_n) begin
    if (!rx_link_reset_n) begin
      rx_timing_hold <= {HOP_DELAY_MINIMUM, 4'd0, 3'd0, 1'b1, 1'b0};
    end else begin
      rx_timing_hold <= {hop_delay, hop_advance, numerology, default_forward, default_local};
    end
  end

  always_ff @(posedge tx_timing_hold_clock or negedge tx_link_reset_n) begin
    if (!tx_link_reset_n) begin
      tx_timing_hold <= HOP_DELAY_MINIMUM;
    end else begin
      tx_timing_hold <= hop_delay;
    end
  end

  always_ff @(posedge match_hold_clock or negedge rx_link_reset_n) begin
    if (!rx_link_reset_n) begin
      match_hold_index <= '0;
      match_hold_valid <= 1'b0;
      match_hold_value <= '0;
      match_hold_mask <= '0;
      match_hold_forward <= 1'b0;
      match_hold_local <= 1'b0;
    end else begin
      match_hold_index <= match_index;
      match_hold_valid <= match_valid;
      match_hold_value <= match_value;
      match_hold_mask <= match_mask;
      match_hold_forward <= match_forward;
      match_hold_local <= match_local;
    end
  end

  // READ CHANNEL
  logic        read_address_held;
  logic [11:2] read_address;
  logic        read_waiting;
  logic        rx_counter_read;
  logic        tx_counter_read;
  logic        register_read;
  logic        read_response_done;

  assign read_response_done = axi_rvalid & axi_rready;
  assign axi_arready = axi_reset_n & ~read_address_held;
  assign axi_rresp = 2'b00;
  assign read_waiting = read_address_held & ~axi_rvalid;
  assign rx_counter_read = read_waiting & (read_address >= RX_COUNTER_FIRST) & (read_address <= RX_COUNTER_LAST);
  assign tx_counter_read = read_waiting & (read_address >= TX_COUNTER_FIRST) & (read_address <= TX_COUNTER_LAST);
  assign register_read = read_waiting & ~rx_counter_read & ~tx_counter_read;

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_address_held <= 1'b0;
      read_address <= '0;
    end else if (read_response_done) begin
      read_address_held <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      read_address_held <= 1'b1;
      read_address <= axi_araddr;
    end
  end

  // COUNTER CHANNELS
  // The counter select is the held read address, which stays put until the
  // response has moved. A read whose domain is seen in reset returns 0.
  logic [1:0] rx_counter_age;
  logic [1:0] tx_counter_age;
  logic       rx_counter_start;
  logic       tx_counter_start;
  logic       rx_counter_done;
  logic       tx_counter_done;
  logic       rx_counter_capture;
  logic       tx_counter_capture;
  logic       counter_skip;

  assign rx_counter_select = read_address[5:2];
  assign tx_counter_select = read_address[3];

  assign rx_counter_start = rx_counter_read & rx_counter_request_n & ~rx_counter_acknowledged & rx_running;
  assign tx_counter_start = tx_counter_read & tx_counter_request_n & ~tx_counter_acknowledged & tx_running;
  assign rx_counter_done = ~rx_counter_request_n & rx_counter_age[1] & rx_counter_acknowledged;
  assign tx_counter_done = ~tx_counter_request_n & tx_counter_age[1] & tx_counter_acknowledged;
  assign rx_counter_capture = rx_counter_read & rx_counter_done;
  assign tx_counter_capture = tx_counter_read & tx_counter_done;
  assign counter_skip = (rx_counter_read & rx_counter_request_n & ~rx_running) | (tx_counter_read & tx_counter_request_n & ~tx_running);

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      rx_counter_request_n <= 1'b1;
      rx_counter_age <= '0;
    end else if (rx_counter_start) begin
      rx_counter_request_n <= 1'b0;
      rx_counter_age <= '0;
    end else if (rx_counter_done) begin
      rx_counter_request_n <= 1'b1;
    end else begin
      rx_counter_age <= {rx_counter_age[0], ~rx_counter_request_n};
    end
  end

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      tx_counter_request_n <= 1'b1;
      tx_counter_age <= '0;
    end else if (tx_counter_start) begin
      tx_counter_request_n <= 1'b0;
      tx_counter_age <= '0;
    end else if (tx_counter_done) begin
      tx_counter_request_n <= 1'b1;
    end else begin
      tx_counter_age <= {tx_counter_age[0], ~tx_counter_request_n};
    end
  end

  // READ DATA
  // A register read waits while a write takes effect, so that a write and a
  // read accepted together return the written value.
  logic        timing_busy;
  logic        match_busy;
  logic        register_capture;
  logic [31:0] register_value;

  assign timing_busy = ~rx_timing_request_n | ~tx_timing_request_n | timing_commit;
  assign match_busy = ~match_request_n | match_commit;
  assign register_capture = register_read & ~write_fire;

  always_comb begin
    case (read_address)
      ID_ADDRESS:             register_value = ID_VALUE;
      BUILD_ADDRESS:          register_value = {16'd0, 8'd16, MATCH_ENTRIES_VALUE};
      STATUS_ADDRESS:         register_value = {28'd0, timing_busy | match_busy, ~dux_running, ~tx_running, ~rx_running};
      HOP_DELAY_ADDRESS:      register_value = {23'd0, hop_delay};
      CPLANE_ADDRESS:         register_value = {21'd0, numerology, 4'd0, hop_advance};
      DEFAULT_ACTION_ADDRESS: register_value = {30'd0, default_local, default_forward};
      COMMIT_ADDRESS:         register_value = {30'd0, match_busy, timing_busy};
      MATCH_INDEX_ADDRESS:    register_value = {26'd0, match_index};
      MATCH_VALUE_ADDRESS:    register_value = {match_mask, match_value};
      MATCH_ACTION_ADDRESS:   register_value = {match_valid, 29'd0, match_local, match_forward};
      default:                register_value = '0;
    endcase
  end

  always_ff @(posedge axi_clock or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
    end else if (register_capture) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= register_value;
    end else if (rx_counter_capture) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= rx_counter_copy;
    end else if (tx_counter_capture) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= tx_counter_copy;
    end else if (counter_skip) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= '0;
    end else if (read_response_done) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
