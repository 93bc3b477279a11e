`timescale 1ns/1ps
// Self-checking top-level testbench of dunlin_fxu.

import fxu_model_pkg::*;

// TRAFFIC RECORDS
class tb_frame;
  int          id;
  byte unsigned body[$];       // after /S/: preamble, then frame data up to /T/
  bit          control[$];     // lanes sent as control characters
  bit          cut;            // ended by the next /S/ instead of /T/
  bit          lane_zero;      // starts in lane 0
  int          start_lane;
  bit          extract_tolerant;   // may be cut or dropped by a full extract FIFO
  realtime     rx_time;
endclass

class tb_forward_item;
  tb_frame     frame;
  byte unsigned image[$];
  byte unsigned alternative[$];
  bit          has_alternative;
  bit          optional;       // may be missing
  bit          may_abort;      // may end with the abort word
  bit          may_truncate;   // may stop with idles
  bit          may_lose;       // lost words in a full FIFO: may go missing, or leave cut or with a bad FCS
  bit          counted;
  int          latency_low;
  int          latency_high;
  bit          settling;       // sampled after a hop-delay change, before the new delay was seen
endclass

class tb_extract_item;
  tb_frame     frame;
  byte unsigned message[$];
  bit          error;
  bit          exact;
  bit          optional;
  bit          may_cut;        // may end early with an error
  bit          may_reset_word; // may end with the zero word of an rx reset
  bit          counted;
endclass

module dunlin_fxu_tb;

  // PORTS
  logic         rx_clk = 0;
  logic         rx_rst_n = 0;
  logic [127:0] rx_data = '0;
  logic [15:0]  rx_ctrl = '0;
  logic         tx_clk = 0;
  logic         tx_rst_n = 0;
  wire  [127:0] tx_data;
  wire  [15:0]  tx_ctrl;
  logic         dux_clk = 0;
  logic         dux_rst_n = 0;
  wire          ext_valid;
  logic         ext_ready = 0;
  wire  [127:0] ext_data;
  wire          ext_start;
  wire          ext_end;
  wire          ext_error;
  logic         axi_clk = 0;
  logic         axi_rst_n = 0;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_awvalid = 0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 0;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 0;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  dunlin_fxu dut (.*);

  // CLOCKS
  // Clocks and resets are driven by module processes: Verilator does not
  // carry a value written from a class method through the kit's UDP cells
  // (clock muxes and gates).
  real rx_period = 12.8;
  real tx_period = 12.8;
  real dux_period = 16.276;
  real scan_period = 50.0;
  real rx_phase = 1.0;
  real dux_phase = 1.0;
  bit  clocks_run = 0;
  bit  rx_clock_stopped = 0;
  bit  dux_clock_stopped = 0;

  initial begin
    realtime edge_time;
    wait (clocks_run);
    edge_time = rx_phase;
    forever begin
      #(edge_time - $realtime);
      if (!rx_clock_stopped)
        rx_clk = 1;
      #(edge_time + rx_period / 2.0 - $realtime);
      rx_clk = 0;
      edge_time += rx_period;
    end
  end

  // axi_clk rises with every other rising edge of tx_clk, and stops with it
  // unless axi_clock_free is set. tx_fall_ticks counts the falling edges that
  // tx_clk has or would have, for sampling the AXI port while tx_clk stops.
  bit  tx_clock_stopped = 0;
  bit  axi_clock_free = 0;
  int  tx_fall_ticks = 0;

  initial begin
    realtime edge_time;
    wait (clocks_run);
    edge_time = tx_period;
    forever begin
      #(edge_time - $realtime);
      if (!tx_clock_stopped)
        tx_clk = 1;
      if (!tx_clock_stopped || axi_clock_free)
        axi_clk = !axi_clk;
      #(edge_time + tx_period / 2.0 - $realtime);
      tx_clk = 0;
      tx_fall_ticks++;
      edge_time += tx_period;
    end
  end

  initial begin
    realtime edge_time;
    wait (clocks_run);
    edge_time = dux_phase;
    forever begin
      #(edge_time - $realtime);
      if (!dux_clock_stopped)
        dux_clk = 1;
      #(edge_time + dux_period / 2.0 - $realtime);
      dux_clk = 0;
      edge_time += dux_period;
    end
  end

  initial begin
    wait (clocks_run);
    forever begin
      #(scan_period / 2.0);
      scan_clk = !scan_clk;
    end
  end

  // INPUTS
  // The other inputs are copied from variables that the class writes, for the same reason.
  logic [127:0]  rx_data_drive = '0;
  logic [15:0]   rx_ctrl_drive = '0;
  logic          ext_ready_drive = '0;
  logic [11:0]   axi_awaddr_drive = '0;
  logic [2:0]    axi_awprot_drive = '0;
  logic          axi_awvalid_drive = '0;
  logic [31:0]   axi_wdata_drive = '0;
  logic [3:0]    axi_wstrb_drive = '0;
  logic          axi_wvalid_drive = '0;
  logic          axi_bready_drive = '0;
  logic [11:0]   axi_araddr_drive = '0;
  logic [2:0]    axi_arprot_drive = '0;
  logic          axi_arvalid_drive = '0;
  logic          axi_rready_drive = '0;
  int   input_changes = 0;          // keeps each copy a process of its own

  always @(rx_data_drive, rx_ctrl_drive) begin
    rx_data = rx_data_drive;
    rx_ctrl = rx_ctrl_drive;
    input_changes++;
  end

  always @(ext_ready_drive) begin
    ext_ready = ext_ready_drive;
    input_changes++;
  end

  always @(axi_awaddr_drive, axi_awprot_drive, axi_awvalid_drive, axi_wdata_drive, axi_wstrb_drive,
           axi_wvalid_drive, axi_bready_drive, axi_araddr_drive, axi_arprot_drive, axi_arvalid_drive,
           axi_rready_drive) begin
    axi_awaddr = axi_awaddr_drive;
    axi_awprot = axi_awprot_drive;
    axi_awvalid = axi_awvalid_drive;
    axi_wdata = axi_wdata_drive;
    axi_wstrb = axi_wstrb_drive;
    axi_wvalid = axi_wvalid_drive;
    axi_bready = axi_bready_drive;
    axi_araddr = axi_araddr_drive;
    axi_arprot = axi_arprot_drive;
    axi_arvalid = axi_arvalid_drive;
    axi_rready = axi_rready_drive;
    input_changes++;
  end

  logic scan_en_drive = 0;
  logic test_mode_drive = 0;

  always @(scan_en_drive, test_mode_drive) begin
    scan_en = scan_en_drive;
    test_mode = test_mode_drive;
    input_changes++;
  end

  // RESETS
  logic rx_reset_drive = 0;
  logic tx_reset_drive = 0;
  logic dux_reset_drive = 0;
  logic axi_reset_drive = 0;
  int   reset_changes = 0;          // as input_changes

  always @(rx_reset_drive) begin
    rx_rst_n = rx_reset_drive;
    reset_changes++;
  end

  always @(tx_reset_drive) begin
    tx_rst_n = tx_reset_drive;
    reset_changes++;
  end

  always @(dux_reset_drive) begin
    dux_rst_n = dux_reset_drive;
    reset_changes++;
  end

  always @(axi_reset_drive) begin
    axi_rst_n = axi_reset_drive;
    reset_changes++;
  end

  class tb_bench;

    // REGISTER MAP
    localparam bit [11:0] REG_ID             = 12'h000;
    localparam bit [11:0] REG_BUILD          = 12'h004;
    localparam bit [11:0] REG_STATUS         = 12'h008;
    localparam bit [11:0] REG_HOP_DELAY      = 12'h010;
    localparam bit [11:0] REG_CPLANE         = 12'h014;
    localparam bit [11:0] REG_DEFAULT_ACTION = 12'h018;
    localparam bit [11:0] REG_COMMIT         = 12'h01C;
    localparam bit [11:0] REG_MATCH_INDEX    = 12'h020;
    localparam bit [11:0] REG_MATCH_VALUE    = 12'h024;
    localparam bit [11:0] REG_MATCH_ACTION   = 12'h028;
    localparam bit [31:0] ID_VALUE           = 32'h44465855;

    localparam int COUNTER_RX_FRAMES      = 0;
    localparam int COUNTER_RX_BAD_FCS     = 1;
    localparam int COUNTER_RX_RUNTS       = 2;
    localparam int COUNTER_RX_ERRORS      = 3;
    localparam int COUNTER_FWD_FRAMES     = 4;
    localparam int COUNTER_EXT_MESSAGES   = 5;
    localparam int COUNTER_EXT_DROPS      = 6;
    localparam int COUNTER_COLUMN_DELETES = 7;
    localparam int COUNTER_FWD_OVERFLOWS  = 8;
    localparam int COUNTER_TX_FRAMES      = 9;
    localparam int COUNTER_IDLE_INSERTS   = 10;
    localparam int COUNTERS               = 11;

    function bit [11:0] counter_address(int counter);
        return 12'h040 + 12'(4 * counter);
    endfunction

    function string counter_name(int counter);
        case (counter)
        COUNTER_RX_FRAMES:      return "RX_FRAMES";
        COUNTER_RX_BAD_FCS:     return "RX_BAD_FCS";
        COUNTER_RX_RUNTS:       return "RX_RUNTS";
        COUNTER_RX_ERRORS:      return "RX_ERRORS";
        COUNTER_FWD_FRAMES:     return "FWD_FRAMES";
        COUNTER_EXT_MESSAGES:   return "EXT_MESSAGES";
        COUNTER_EXT_DROPS:      return "EXT_DROPS";
        COUNTER_COLUMN_DELETES: return "COLUMN_DELETES";
        COUNTER_FWD_OVERFLOWS:  return "FWD_OVERFLOWS";
        COUNTER_TX_FRAMES:      return "TX_FRAMES";
        default:                return "IDLE_INSERTS";
      endcase
    endfunction

    // RUN SETTINGS
    string    test_name = "workload";
    int       seed = 0;
    real      period_ns = 12.8;
    real      rx_ppm = 0.0;
    real      length_scale = 1.0;
    bit       offset_clock = 0;
    int       watchdog_us = 400;
    int       entry_count = 32;

    // RESULTS
    int       error_count = 0;
    string    first_error = "";
    bit       checking = 0;

    function void fail(string message);
      error_count++;
      if (error_count == 1)
        first_error = message;
      if (error_count <= 30)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
        $display("%0.1f ns: %s", $realtime, message);
    endfunction

    // RANDOM NUMBERS
    // The bench keeps its own generator, so a run repeats whatever seeds the simulator uses.
    bit [63:0] random_state = 64'h9E3779B97F4A7C15;

    function void random_seed(int value);
      random_state = 64'h9E3779B97F4A7C15 ^ (64'(value) * 64'hBF58476D1CE4E5B9);
      if (random_state == 0)
        random_state = 1;
      repeat (4) void'(random_word());
    endfunction

    function bit [31:0] random_word();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int random_range(int low, int high);
        if (high <= low)
        return low;
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit random_chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    task rx_cycles(int count);
        repeat (count) @(posedge rx_clk);
    endtask

    task tx_cycles(int count);
        repeat (count) @(posedge tx_clk);
    endtask

    task dux_cycles(int count);
        repeat (count) @(posedge dux_clk);
    endtask

    function int to_cycles(realtime span);
        return $rtoi(span / period_ns + 0.5);
    endfunction

    // FRAMES

    int frame_count = 0;

    function tb_frame new_frame();
      tb_frame frame = new();
      frame.id = frame_count++;
      frame.cut = 0;
      frame.lane_zero = 0;
      frame.start_lane = 0;
      frame.extract_tolerant = 0;
      frame.rx_time = 0;
      return frame;
    endfunction

    // data runs from the destination address to the byte before the FCS.
    function void finish_frame(tb_frame frame, ref byte unsigned data[$], input bit good_check);
      bit [31:0] check;
      for (int index = 0; index < 6; index++)
        frame.body.push_back(8'h55);
      frame.body.push_back(8'hD5);
      foreach (data[index])
        frame.body.push_back(data[index]);
      check = frame_check(frame.body, PREAMBLE_BYTES, data.size());
      if (!good_check)
        check ^= 32'h0000_0100 << random_range(0, 23);
      for (int index = 0; index < 4; index++)
        frame.body.push_back(check[8 * index +: 8]);
      frame.control.delete();
      foreach (frame.body[index])
        frame.control.push_back(0);
    endfunction

    function void push_header(ref byte unsigned data[$], input int tags, input bit [15:0] ethertype);
      data.push_back(8'h02);
      data.push_back(8'h00);
      data.push_back(8'h5E);
      data.push_back(8'h10);
      data.push_back(8'h00);
      data.push_back(8'h01);
      data.push_back(8'h02);
      data.push_back(8'h00);
      data.push_back(8'h5E);
      data.push_back(8'h20);
      data.push_back(8'(random_word()));
      data.push_back(8'(random_word()));
      for (int tag = 0; tag < tags; tag++) begin
        bit [15:0] tpid = tag == 0 && tags == 2 ? 16'h88A8 : random_chance(50) ? 16'h8100 : 16'h88A8;
        if (tag == 2)
          tpid = 16'h8100;
        data.push_back(tpid[15:8]);
        data.push_back(tpid[7:0]);
        data.push_back(8'(random_range(0, 15)));
        data.push_back(8'(random_word()));
      end
      data.push_back(ethertype[15:8]);
      data.push_back(ethertype[7:0]);
    endfunction

    // An eCPRI frame of 4 + payload_size message bytes, padded to length bytes
    // with its FCS. time_reference gives frameId, subframe, slot and symbol for
    // a real-time control message when use_time is set.
    function tb_frame ecpri_frame(int message_type, bit [15:0] eaxc, int payload_size, int tags = 0,
                                            int length = 64, bit good_check = 1, bit use_time = 0,
                                            bit [23:0] time_reference = 0);
      tb_frame frame = new_frame();
      byte unsigned data[$];
      push_header(data, tags, ETHERTYPE_ECPRI);
      data.push_back(8'h10);
      data.push_back(8'(message_type));
      data.push_back(8'(payload_size >> 8));
      data.push_back(8'(payload_size));
      for (int index = 0; index < payload_size; index++) begin
        if (index == 0)
          data.push_back(eaxc[15:8]);
        else if (index == 1)
          data.push_back(eaxc[7:0]);
        else if (index == 4 && use_time)
          data.push_back(8'h10);
        else if (index >= 5 && index <= 7 && use_time)
          data.push_back(time_reference[8 * (7 - index) +: 8]);
        else
          data.push_back(8'(random_word()));
      end
      while (data.size() + 4 < length)
        data.push_back(8'h00);
      finish_frame(frame, data, good_check);
      return frame;
    endfunction

    function tb_frame plain_frame(int length, bit [15:0] ethertype = 16'h0800, int tags = 0,
                                            bit good_check = 1);
      tb_frame frame = new_frame();
      byte unsigned data[$];
      push_header(data, tags, ethertype);
      while (data.size() + 4 < length)
        data.push_back(8'(random_word()));
      finish_frame(frame, data, good_check);
      return frame;
    endfunction

    // Keeps the first length bytes of frame data, with a new FCS in the last four.
    function tb_frame truncated_frame(tb_frame frame, int length);
      byte unsigned data[$];
      for (int index = 0; index < length - 4; index++)
        data.push_back(frame.body[PREAMBLE_BYTES + index]);
      frame.body.delete();
      finish_frame(frame, data, 1);
      return frame;
    endfunction

    // frameId, then subframeId and slotId and startSymbolId packed as on the line.
    function bit [23:0] time_fields(int frame_id, int subframe, int slot, int symbol);
        return {8'(frame_id), 4'(subframe), 4'(slot >> 2), 2'(slot), 6'(symbol)};
    endfunction

    function void set_control(tb_frame frame, int index, byte unsigned value);
      frame.body[index] = value;
      frame.control[index] = 1;
    endfunction

    function int line_bytes(tb_frame frame);
        return 1 + frame.body.size() + 12;
    endfunction

    // CONFIGURATION MODEL
    fxu_config config_rx;          // rx shadows as the bench expects them
    fxu_config config_rx_previous; // shadows before the commit in flight
    fxu_config staged;             // AXI staging registers
    bit        commit_window = 0;
    int        tx_hop_delay = HOP_DELAY_MIN;
    int        hop_envelope_low = HOP_DELAY_MIN;    // delays in force since the last settled one
    int        hop_envelope_high = HOP_DELAY_MIN;
    bit        hop_settled = 1;
    bit        hop_commit_pending = 0;
    realtime   hop_change_time = 0;
    realtime   hop_commit_time = 0;
    realtime   hop_deadline = 0;                   // 0 until known
    realtime   hop_raise_until = 0;
    bit        hop_raise_gap_seen = 0;
    int        hop_raise_cycles = 0;
    int        hop_deletions_needed = 0;
    int        hop_deletable_words = 0;
    int        hop_exact_frames = 0;               // frames held to the new window since the change
    realtime   rx_recovery_until = 0;
    realtime   tx_recovery_until = 0;
    realtime   dux_recovery_until = 0;

    // EXPECTED TRAFFIC
    tb_forward_item forward_expected[$];
    tb_extract_item extract_expected[$];

    int unsigned counter_low[COUNTERS];
    int unsigned counter_high[COUNTERS];
    int unsigned tx_frames_seen = 0;
    int          forwarded_frames = 0;
    int          aborted_frames = 0;
    int          truncated_frames = 0;
    int          extracted_messages = 0;
    int          optional_lost = 0;
    int          latency_max = 0;
    int          latency_min = 1 << 30;
    int          extract_losses = 0;     // messages expected intact but cut or missing
    int          extract_tolerant_lost = 0;
    int          tolerant_delivered = 0;
    int          extract_cut = 0;           // delivered early with ext_error
    int          reset_word_messages = 0;   // ended by the zero word of an rx reset
    int          damaged_frames = 0;        // may_lose frames that left cut or with a bad FCS
    bit          extract_blocked = 0;       // local frames sampled now must never reach ext
    tb_extract_item extract_forbidden[$];
    int          blocked_messages = 0;

    function void count_certain(int counter, bit condition = 1);
        if (condition) begin
        counter_low[counter]++;
        counter_high[counter]++;
      end
    endfunction

    function void count_possible(int counter, bit condition = 1);
        if (condition)
        counter_high[counter]++;
    endfunction

    function void clear_rx_counters();
        for (int counter = COUNTER_RX_FRAMES; counter <= COUNTER_FWD_OVERFLOWS; counter++) begin
        counter_low[counter] = 0;
        counter_high[counter] = 0;
      end
    endfunction

    function bit same_bytes(ref byte unsigned left[$], ref byte unsigned right[$]);
        if (left.size() != right.size())
        return 0;
      foreach (left[index])
        if (left[index] != right[index])
          return 0;
      return 1;
    endfunction

    function bit prefix_of(ref byte unsigned part[$], ref byte unsigned whole[$], input int count);
        if (count > part.size() || count > whole.size())
        return 0;
      for (int index = 0; index < count; index++)
        if (part[index] != whole[index])
          return 0;
      return 1;
    endfunction

    function void latency_bounds(tb_forward_item item, realtime sample_time);
      item.settling = !hop_settled && (hop_deadline == 0 || sample_time < hop_deadline);
      if (item.settling) begin
        item.latency_low = latency_low(hop_envelope_low);
        item.latency_high = latency_high(hop_envelope_high, offset_clock);
      end else begin
        item.latency_low = latency_low(tx_hop_delay);
        item.latency_high = latency_high(tx_hop_delay, offset_clock);
      end
    endfunction

    // A frame's /S/ word was sampled: derive what must leave at tx and ext.
    function void register_frame(tb_frame frame, realtime sample_time);
      verdict_t       verdict;
      frame_info_t    info;
      frame_info_t    info_previous;
      bit             dual;
      bit             forward_optional;
      bit             extract_optional;
      bit             check_unsure;
      message_flags_t flags;
      int             length = frame.body.size() - PREAMBLE_BYTES;

      frame.rx_time = sample_time;
      verdict = judge(frame.body, frame.control, frame.cut);
      info = classify(frame.body, PREAMBLE_BYTES, length, config_rx);
      dual = commit_window;
      info_previous = info;
      if (dual)
        info_previous = classify(frame.body, PREAMBLE_BYTES, length, config_rx_previous);
      forward_optional = sample_time < rx_recovery_until || sample_time < tx_recovery_until;
      extract_optional = sample_time < rx_recovery_until || sample_time < dux_recovery_until;

      // rx counters
      // A frame under four bytes always counts as a bad FCS and a cut frame
      // never does, so only a control character leaves the FCS verdict open.
      check_unsure = 0;
      foreach (frame.control[index])
        if (frame.control[index])
          check_unsure = 1;
      if (length < 4 || frame.cut)
        check_unsure = 0;
      if (sample_time < rx_recovery_until) begin
        count_possible(COUNTER_RX_FRAMES);
        count_possible(COUNTER_RX_BAD_FCS, verdict.bad_check || check_unsure);
        count_possible(COUNTER_RX_RUNTS, verdict.runt);
        count_possible(COUNTER_RX_ERRORS, verdict.error);
      end else begin
        count_certain(COUNTER_RX_FRAMES);
        if (check_unsure)
          count_possible(COUNTER_RX_BAD_FCS, !frame.cut);
        else
          count_certain(COUNTER_RX_BAD_FCS, verdict.bad_check);
        count_certain(COUNTER_RX_RUNTS, verdict.runt);
        count_certain(COUNTER_RX_ERRORS, verdict.error);
      end

      // forward
      if (info.forward || info_previous.forward) begin
        tb_forward_item item = new();
        item.frame = frame;
        item.has_alternative = 0;
        item.optional = forward_optional;
        item.may_abort = 0;
        item.may_truncate = 0;
        item.may_lose = 0;
        if (info.forward)
          item.image = forward_image(frame.body, info, verdict.bad, frame.cut, config_rx.advance, config_rx.numerology);
        else
          item.image = forward_image(frame.body, info_previous, verdict.bad, frame.cut, config_rx_previous.advance,
                                     config_rx_previous.numerology);
        if (info.forward != info_previous.forward)
          item.optional = 1;
        else if (dual) begin
          item.alternative = forward_image(frame.body, info_previous, verdict.bad, frame.cut,
                                           config_rx_previous.advance, config_rx_previous.numerology);
          item.has_alternative = !same_bytes(item.image, item.alternative);
        end
        item.counted = !item.optional;
        if (item.optional)
          count_possible(COUNTER_FWD_FRAMES);
        else
          count_certain(COUNTER_FWD_FRAMES);
        latency_bounds(item, sample_time);
        forward_expected.push_back(item);
      end

      // extract
      if ((info.has_eaxc && info.extract) || (info_previous.has_eaxc && info_previous.extract)) begin
        tb_extract_item item = new();
        item.frame = frame;
        item.message = extract_image(frame.body, info, verdict.bad, frame.cut, flags);
        item.error = flags.error;
        item.exact = flags.exact;
        item.optional = extract_optional || info.extract != info_previous.extract || frame.extract_tolerant;
        item.may_cut = frame.extract_tolerant;
        item.may_reset_word = 0;
        item.counted = !item.optional;
        if (extract_blocked) begin
          item.counted = 0;
          count_possible(COUNTER_EXT_MESSAGES);
          count_possible(COUNTER_EXT_DROPS);
          extract_forbidden.push_back(item);
          blocked_messages++;
        end else begin
          if (item.optional)
            count_possible(COUNTER_EXT_MESSAGES);
          else
            count_certain(COUNTER_EXT_MESSAGES);
          count_possible(COUNTER_EXT_DROPS, frame.extract_tolerant);
          extract_expected.push_back(item);
        end
      end
    endfunction

    // LINE DRIVER
    bit [8:0] line_lanes[$];
    longint   line_position = 0;
    longint   line_word = 0;
    longint   start_words[$];
    tb_frame  start_frames[$];
    int       rx_start_lanes[4] = '{0, 0, 0, 0};

    function void line_push(bit control, byte unsigned value);
      line_lanes.push_back({control, value});
      line_position++;
    endfunction

    function void append_frame(tb_frame frame, int gap);
      int alignment = frame.lane_zero ? 16 : 4;
      while (line_position % alignment != 0)
        line_push(1, CHAR_IDLE);
      // A cut frame's data must end on a column so that the next /S/ follows it.
      if (frame.cut)
        while ((line_position + 1 + frame.body.size()) % 4 != 0) begin
          frame.body.push_back(8'(random_word()));
          frame.control.push_back(0);
        end
      start_words.push_back(line_position / 16);
      start_frames.push_back(frame);
      frame.start_lane = int'(line_position % 16);
      line_push(1, CHAR_START);
      foreach (frame.body[index])
        line_push(frame.control[index], frame.body[index]);
      if (!frame.cut) begin
        line_push(1, CHAR_TERMINATE);
        repeat (gap - 1)
          line_push(1, CHAR_IDLE);
      end
    endfunction

    task line_wait_room();
        while (line_lanes.size() > 64)
        @(posedge rx_clk);
    endtask

    task send_frame(tb_frame frame, int gap = 12);
      line_wait_room();
      append_frame(frame, gap);
    endtask

    task send_idle_words(int count);
      line_wait_room();
      repeat (16 * count)
        line_push(1, CHAR_IDLE);
    endtask

    task line_drain();
        while (line_lanes.size() > 0)
        @(posedge rx_clk);
      rx_cycles(2);
    endtask

    // Gaps on the line, as the settling of a hop-delay change depends on them.
    bit line_inside = 0;
    int line_gap = 0;             // gap bytes so far, /T/ included

    function void line_gaps(bit [15:0] control, bit [127:0] data);
      bit deletable = 0;
      for (int column = 0; column < 4; column++) begin
        bit idle_column = 1;
        for (int lane = 4 * column; lane < 4 * column + 4; lane++)
          if (!control[lane] || data[8 * lane +: 8] != CHAR_IDLE)
            idle_column = 0;
        if (idle_column && !line_inside && line_gap >= 5)
          deletable = 1;
        for (int lane = 4 * column; lane < 4 * column + 4; lane++) begin
          byte unsigned value = data[8 * lane +: 8];
          if (control[lane] && value == CHAR_START) begin
            line_inside = 1;
            line_gap = 0;
          end else if (line_inside && control[lane] && value == CHAR_TERMINATE) begin
            line_inside = 0;
            line_gap = 1;
          end else if (!line_inside)
            line_gap++;
        end
      end
      if (hop_settled || hop_commit_pending || hop_deletions_needed < 0)
        return;
      if (deletable)
        hop_deletable_words++;
      if (!hop_raise_gap_seen && !line_inside && line_gap >= 36) begin
        hop_raise_gap_seen = 1;
        hop_raise_until = $realtime + (hop_raise_cycles + hop_envelope_high + 2 + 32) * tx_period;
      end
      hop_deadline_update();
    endfunction

    bit rx_frozen = 0;            // frames sent now must not be received

    task run_rx_driver();
      tb_frame sampled[$];
      forever begin
        @(posedge rx_clk);
        foreach (sampled[index]) begin
          if (rx_rst_n === 1'b1 && checking && !rx_frozen) begin
            register_frame(sampled[index], $realtime);
            rx_start_lanes[sampled[index].start_lane / 4]++;
          end
        end
        sampled.delete();
        #1;
        while (line_lanes.size() < 16)
          line_push(1, CHAR_IDLE);
        for (int lane = 0; lane < 16; lane++) begin
          bit [8:0] value = line_lanes.pop_front();
          rx_ctrl_drive[lane] = value[8];
          rx_data_drive[8 * lane +: 8] = value[7:0];
        end
        line_gaps(rx_ctrl_drive, rx_data_drive);
        while (start_words.size() > 0 && start_words[0] == line_word) begin
          void'(start_words.pop_front());
          sampled.push_back(start_frames.pop_front());
        end
        line_word++;
      end
    endtask

    // TRANSMIT MONITOR
    bit           tx_inside = 0;
    byte unsigned tx_image[$];
    realtime      tx_start_time = 0;
    int           tx_gap = 0;
    bit           tx_gap_known = 0;
    bit           tx_previous_cut = 0;
    longint       tx_cycle = 0;
    longint       tx_busy_words = 0;
    longint       tx_start_cycle = 0;
    longint       tx_start_busy = 0;
    int           tx_start_lanes[4] = '{0, 0, 0, 0};
    tb_frame      rate_first_frame;
    tb_frame      rate_last_frame;
    longint       rate_first_cycle = -1;
    longint       rate_first_busy = 0;
    longint       rate_last_cycle = -1;
    longint       rate_last_busy = 0;
    bit           latency_record = 0;

    function bit forward_matches(tb_forward_item item, ref byte unsigned image[$], input bit terminated,
                                           input int terminate_lane, output string kind);
      kind = "complete";
      if (terminated) begin
        if (same_bytes(image, item.image))
          return 1;
        if (item.has_alternative && same_bytes(image, item.alternative))
          return 1;
      end
      if (item.may_abort && terminated && terminate_lane == 4 && image.size() >= 4) begin
        byte unsigned sent[$] = image[0:image.size() - 5];
        bit [31:0] check = abort_check(sent);
        bit [31:0] seen = {image[image.size() - 1], image[image.size() - 2], image[image.size() - 3],
                           image[image.size() - 4]};
        kind = "aborted";
        if (seen == check && (prefix_of(sent, item.image, sent.size())
                              || (item.has_alternative && prefix_of(sent, item.alternative, sent.size()))))
          return 1;
      end
      if (item.may_truncate && !terminated) begin
        kind = "truncated";
        if (prefix_of(image, item.image, image.size())
            || (item.has_alternative && prefix_of(image, item.alternative, image.size())))
          return 1;
      end
      // Only the preamble is compared, because the frame may have kept no
      // more than its start word.
      if (item.may_lose && prefix_of(image, item.image, PREAMBLE_BYTES)) begin
        kind = "damaged";
        if (!terminated || !good_check(image))
          return 1;
      end
      return 0;
    endfunction

    function bit good_check(ref byte unsigned image[$]);
      bit [31:0] seen;
      int        size = image.size();
      if (size < PREAMBLE_BYTES + 4)
        return 0;
      seen = {image[size - 1], image[size - 2], image[size - 3], image[size - 4]};
      return seen == frame_check(image, PREAMBLE_BYTES, size - 4 - PREAMBLE_BYTES);
    endfunction

    function void accept_forward(tb_forward_item item, string kind);
      forwarded_frames++;
      if (kind == "aborted")
        aborted_frames++;
      if (kind == "truncated")
        truncated_frames++;
      if (kind == "damaged")
        damaged_frames++;
      tx_previous_cut = item.frame.cut;
      if (kind == "complete") begin
        int latency = to_cycles(tx_start_time - item.frame.rx_time);
        if (latency < item.latency_low || latency > item.latency_high)
          fail($sformatf("frame %0d latency %0d cycles, outside %0d..%0d (/S/ sampled at %0.1f ns)", item.frame.id,
                         latency, item.latency_low, item.latency_high, item.frame.rx_time));
        if (!item.optional)
          hop_seen(item, latency);
        if (latency_record && !item.optional) begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
      end
      if (item.frame == rate_first_frame) begin
        rate_first_cycle = tx_start_cycle;
        rate_first_busy = tx_start_busy;
      end
      if (item.frame == rate_last_frame) begin
        rate_last_cycle = tx_cycle;
        rate_last_busy = tx_busy_words;
      end
    endfunction

    // A frame that matches no expected frame near the head of the queue is
    // reported against the head, which is then dropped.
    function void deliver_forward(ref byte unsigned image[$], input bit terminated, input int terminate_lane);
      string kind;
      for (int ahead = 0; ahead < forward_expected.size() && ahead < 16; ahead++) begin
        if (forward_matches(forward_expected[ahead], image, terminated, terminate_lane, kind)) begin
          for (int index = 0; index < ahead; index++) begin
            tb_forward_item skipped = forward_expected.pop_front();
            if (skipped.optional)
              optional_lost++;
            else
              fail($sformatf("frame %0d of %0d bytes never left at tx", skipped.frame.id, skipped.image.size()));
          end
          accept_forward(forward_expected.pop_front(), kind);
          return;
        end
      end
      if (forward_expected.size() == 0) begin
        fail($sformatf("unexpected tx frame of %0d bytes", image.size()));
        return;
      end
      begin
        tb_forward_item item = forward_expected.pop_front();
        fail($sformatf("tx frame of %0d bytes (%s) does not match frame %0d of %0d bytes", image.size(),
                       !terminated ? "cut by idles" : good_check(image) ? "ended by /T/, good FCS"
                       : "ended by /T/, bad FCS", item.frame.id, item.image.size()));
        for (int index = 0; index < image.size() && index < item.image.size(); index++)
          if (image[index] != item.image[index]) begin
            fail($sformatf("frame %0d first differs at byte %0d after /S/: sent %02x, expected %02x",
                           item.frame.id, index + 1, image[index], item.image[index]));
            break;
          end
      end
    endfunction

    bit           capture_hold = 0;        // words are fed by test_capture

    task run_tx_monitor();
        forever begin
        @(negedge tx_clk);
        tx_cycle++;
        if (!checking || capture_hold)
          continue;
        if (tx_rst_n !== 1'b1) begin
          if (tx_ctrl !== 16'hFFFF || tx_data !== {16{CHAR_IDLE}})
            fail("tx_data is not idle during tx_rst_n");
          if (tx_inside)
            deliver_forward(tx_image, 0, 0);
          tx_inside = 0;
          tx_gap_known = 0;
          continue;
        end
        tx_word(tx_ctrl, tx_data);
      end
    endtask

    // A frame that lost its end in a full FIFO may run up to the next /S/.
    bit           start_may_cut = 0;

    function void tx_frame_start(int lane);
      if (lane % 4 != 0)
        fail($sformatf("/S/ in tx lane %0d", lane));
      else
        tx_start_lanes[lane / 4]++;
      if (tx_gap_known && tx_gap < (tx_previous_cut ? 4 : 5))
        fail($sformatf("tx gap of %0d bytes", tx_gap));
      tx_inside = 1;
      tx_image.delete();
      tx_start_time = $realtime - tx_period / 2.0;
      tx_start_cycle = tx_cycle;
      tx_start_busy = tx_busy_words - 1;
      tx_frames_seen++;
    endfunction

    function void tx_word(bit [15:0] word_ctrl, bit [127:0] word_data);
      if (word_ctrl !== 16'hFFFF || word_data !== {16{CHAR_IDLE}})
        tx_busy_words++;
      for (int lane = 0; lane < 16; lane++) begin
        bit           control = word_ctrl[lane];
        byte unsigned value = word_data[8 * lane +: 8];
        if (!tx_inside) begin
          if (control && value == CHAR_IDLE)
            tx_gap++;
          else if (control && value == CHAR_START)
            tx_frame_start(lane);
          else
            fail($sformatf("tx lane %0d holds %s %02x outside a frame", lane, control ? "control" : "data", value));
        end else begin
          if (!control)
            tx_image.push_back(value);
          else if (value == CHAR_TERMINATE) begin
            tx_inside = 0;
            tx_gap = 1;
            tx_gap_known = 1;
            deliver_forward(tx_image, 1, lane);
          end else if (value == CHAR_IDLE) begin
            tx_inside = 0;
            tx_gap = 1;
            tx_gap_known = 0;
            deliver_forward(tx_image, 0, lane);
          end else if (value == CHAR_START && lane % 4 == 0 && start_may_cut) begin
            tx_inside = 0;
            tx_gap_known = 0;
            deliver_forward(tx_image, 0, lane);
            tx_frame_start(lane);
          end else begin
            fail($sformatf("control %02x in tx lane %0d inside a frame", value, lane));
            tx_image.push_back(value);
          end
        end
      end
    endfunction

    // EXTRACT STREAM
    int           ready_percent = 100;      // chance of ext_ready high in a cycle
    bit           ready_hold_low = 0;
    bit           extract_inside = 0;
    byte unsigned extract_bytes[$];
    bit           extract_stalled = 0;
    bit           extract_reset_pulse = 0;
    bit [130:0]   extract_held = '0;
    bit           drain_active = 0;
    int           drain_words_expected = 0;
    int           drain_words = 0;
    realtime      drain_first = 0;
    realtime      drain_last = 0;

    task run_ext_ready();
        forever begin
        @(posedge dux_clk);
        #1;
        ext_ready_drive = !ready_hold_low && random_chance(ready_percent);
      end
    endtask

    function bit extract_matches(tb_extract_item item, ref byte unsigned bytes[$], input bit error,
                                           output string reason);
      int length = item.message.size();
      int words = bytes.size() / 16;
      int expected_words = words_of(length);
      reason = "";
      if (item.exact && !item.may_cut && !item.may_reset_word) begin
        if (words != expected_words)
          reason = $sformatf("%0d words, expected %0d", words, expected_words);
        else if (!prefix_of(bytes, item.message, length))
          reason = "bytes differ";
        else if (error != item.error)
          reason = $sformatf("ext_error %0d, expected %0d", error, item.error);
        return reason == "";
      end
      // A cut or reset message ends early with an error.
      if (!error) begin
        if (words == expected_words && prefix_of(bytes, item.message, length) && !item.error)
          return 1;
        reason = "ext_error clear on a message that may be cut";
        return 0;
      end
      if (words > expected_words + (item.may_reset_word ? 1 : 0)) begin
        reason = $sformatf("%0d words, at most %0d expected", words, expected_words);
        return 0;
      end
      if (item.may_reset_word && words > 0) begin
        bit zero = 1;
        for (int index = bytes.size() - 16; index < bytes.size(); index++)
          if (bytes[index] != 0)
            zero = 0;
        if (zero) begin
          int count = (words - 1) * 16 < length ? (words - 1) * 16 : length;
          if (prefix_of(bytes, item.message, count)) begin
            reset_word_messages++;
            return 1;
          end
        end
      end
      begin
        int count = bytes.size() < length ? bytes.size() : length;
        if (prefix_of(bytes, item.message, count))
          return 1;
      end
      reason = "bytes differ";
      return 0;
    endfunction

    function void accept_extract(tb_extract_item item, bit error);
      extracted_messages++;
      if (item.frame.extract_tolerant) begin
        if (error && !item.error) begin
          extract_tolerant_lost++;
          extract_cut++;
        end else
          tolerant_delivered++;
      end
    endfunction

    function void skip_extract(tb_extract_item item);
      if (item.frame.extract_tolerant)
        extract_tolerant_lost++;
      else if (item.optional)
        optional_lost++;
      else begin
        fail($sformatf("message of frame %0d never left at ext", item.frame.id));
        extract_losses++;
      end
    endfunction

    function void deliver_extract(ref byte unsigned bytes[$], input bit error);
      string reason;
      string head_reason;
      for (int ahead = 0; ahead < extract_expected.size() && ahead < 16; ahead++) begin
        if (extract_matches(extract_expected[ahead], bytes, error, reason)) begin
          for (int index = 0; index < ahead; index++)
            skip_extract(extract_expected.pop_front());
          accept_extract(extract_expected.pop_front(), error);
          return;
        end
        if (ahead == 0)
          head_reason = reason;
      end
      foreach (extract_forbidden[index])
        if (extract_matches(extract_forbidden[index], bytes, error, reason)) begin
          fail($sformatf("message of frame %0d reached ext, but the frame was sampled while the extract FIFO had to stay flushed",
                         extract_forbidden[index].frame.id));
          extract_forbidden.delete(index);
          return;
        end
      if (extract_expected.size() == 0) begin
        fail($sformatf("unexpected ext message of %0d words", bytes.size() / 16));
        return;
      end
      begin
        tb_extract_item item = extract_expected.pop_front();
        fail($sformatf("ext message of %0d words (error %0d) does not match frame %0d: %s", bytes.size() / 16,
                       error, item.frame.id, head_reason));
        extract_losses++;
      end
    endfunction

    task run_ext_monitor();
        forever begin
        @(negedge dux_clk);
        if (!checking)
          continue;
        if (dux_rst_n !== 1'b1) begin
          if (ext_valid !== 1'b0)
            fail("ext_valid high during dux_rst_n");
          extract_inside = 0;
          extract_stalled = 0;
          continue;
        end
        // a pulse between two samples also ends the message in progress
        if (extract_reset_pulse) begin
          extract_inside = 0;
          extract_stalled = 0;
          extract_reset_pulse = 0;
        end
        if (ext_valid === 1'b1) begin
          bit [130:0] current = {ext_start, ext_end, ext_error, ext_data};
          if (extract_stalled && current !== extract_held)
            fail("ext outputs changed while ext_ready was low");
          if (ext_error && !ext_end)
            fail("ext_error without ext_end");
          extract_stalled = !ext_ready;
          extract_held = current;
          if (ext_ready) begin
            if (drain_active) begin
              if (drain_words == 0)
                drain_first = $realtime;
              drain_words++;
              if (drain_words == drain_words_expected) begin
                drain_last = $realtime;
                drain_active = 0;
              end
            end
            if (ext_start) begin
              if (extract_inside)
                fail("ext_start inside a message");
              extract_inside = 1;
              extract_bytes.delete();
            end else if (!extract_inside)
              fail("ext word outside a message");
            if (extract_inside) begin
              for (int lane = 0; lane < 16; lane++)
                extract_bytes.push_back(ext_data[8 * lane +: 8]);
              if (ext_end) begin
                extract_inside = 0;
                deliver_extract(extract_bytes, ext_error);
              end
            end
          end
        end else begin
          if (extract_stalled)
            fail("ext_valid fell before its word moved");
          extract_stalled = 0;
        end
      end
    endtask

    // AXI MASTER
    int axi_timeout_cycles = 400;

    task axi_edge();
      @(posedge axi_clk);
      #1;
    endtask

    // Outputs are sampled a tx_clk cycle after the falling edge of axi_clk, far from both edges.
    task axi_sample();
        do
        @(tx_fall_ticks);
      while (axi_clk !== 1'b0);
    endtask

    task axi_clear();
      axi_awvalid_drive = 0;
      axi_wvalid_drive = 0;
      axi_arvalid_drive = 0;
      axi_bready_drive = 0;
      axi_rready_drive = 0;
    endtask

    // Several threads may use the port, one transaction at a time.
    bit axi_busy = 0;

    task axi_lock();
        while (axi_busy)
        @(posedge axi_clk);
      axi_busy = 1;
    endtask

    // order: 0 AW and W together, 1 AW first, 2 W first
    task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0,
                             int delay = 0);
      axi_lock();
      axi_write_locked(address, data, strobe, order, delay);
      axi_busy = 0;
    endtask

    task axi_read(bit [11:0] address, output bit [31:0] data);
      axi_lock();
      axi_read_locked(address, data);
      axi_busy = 0;
    endtask

    task axi_write_locked(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int order, int delay);
      bit aw_done = 0;
      bit w_done = 0;
      int cycles = 0;
      int waited = 0;
      axi_edge();
      if (order != 2) begin
        axi_awvalid_drive = 1;
        axi_awaddr_drive = address;
        axi_awprot_drive = 3'(random_range(0, 7));
      end
      if (order != 1) begin
        axi_wvalid_drive = 1;
        axi_wdata_drive = data;
        axi_wstrb_drive = strobe;
      end
      while (!(aw_done && w_done)) begin
        bit aw_fire;
        bit w_fire;
        axi_sample();
        aw_fire = axi_awvalid && axi_awready;
        w_fire = axi_wvalid && axi_wready;
        axi_edge();
        if (axi_rst_n !== 1'b1) begin
          axi_clear();
          return;
        end
        if (aw_fire) begin
          axi_awvalid_drive = 0;
          aw_done = 1;
        end
        if (w_fire) begin
          axi_wvalid_drive = 0;
          w_done = 1;
        end
        if ((order == 1 && aw_done && !w_done) || (order == 2 && w_done && !aw_done))
          waited++;
        if (order == 1 && aw_done && !w_done && !axi_wvalid && waited > delay) begin
          axi_wvalid_drive = 1;
          axi_wdata_drive = data;
          axi_wstrb_drive = strobe;
        end
        if (order == 2 && w_done && !aw_done && !axi_awvalid && waited > delay) begin
          axi_awvalid_drive = 1;
          axi_awaddr_drive = address;
        end
        if (++cycles > axi_timeout_cycles) begin
          fail($sformatf("AXI write to %03x not accepted", address));
          axi_clear();
          return;
        end
      end
      axi_bready_drive = 1;
      cycles = 0;
      do begin
        axi_sample();
        if (axi_rst_n !== 1'b1) begin
          axi_clear();
          return;
        end
        if (++cycles > axi_timeout_cycles) begin
          fail($sformatf("AXI write to %03x got no response", address));
          axi_clear();
          return;
        end
      end while (axi_bvalid !== 1'b1);
      if (axi_bresp !== 2'b00)
        fail($sformatf("AXI write to %03x answered %0d", address, axi_bresp));
      axi_edge();
      axi_bready_drive = 0;
    endtask

    task axi_read_locked(bit [11:0] address, output bit [31:0] data);
      int cycles = 0;
      data = 0;
      axi_edge();
      axi_arvalid_drive = 1;
      axi_araddr_drive = address;
      axi_arprot_drive = 3'(random_range(0, 7));
      forever begin
        bit fire;
        axi_sample();
        fire = axi_arvalid && axi_arready;
        axi_edge();
        if (axi_rst_n !== 1'b1) begin
          axi_clear();
          return;
        end
        if (fire) begin
          axi_arvalid_drive = 0;
          break;
        end
        if (++cycles > axi_timeout_cycles) begin
          fail($sformatf("AXI read of %03x not accepted", address));
          axi_clear();
          return;
        end
      end
      axi_rready_drive = 1;
      cycles = 0;
      do begin
        axi_sample();
        if (axi_rst_n !== 1'b1) begin
          axi_clear();
          return;
        end
        if (++cycles > axi_timeout_cycles) begin
          fail($sformatf("AXI read of %03x got no data", address));
          axi_clear();
          return;
        end
      end while (axi_rvalid !== 1'b1);
      data = axi_rdata;
      if (axi_rresp !== 2'b00)
        fail($sformatf("AXI read of %03x answered %0d", address, axi_rresp));
      axi_edge();
      axi_rready_drive = 0;
    endtask

    task expect_register(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      axi_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
    endtask

    // AXI port rules, checked in every cycle.
    bit        axi_b_stalled = 0;
    bit        axi_r_stalled = 0;
    bit [31:0] axi_r_held = 0;

    task run_axi_monitor();
        forever begin
        axi_sample();
        if (!checking)
          continue;
        if (axi_rst_n !== 1'b1) begin
          if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
              || axi_rvalid !== 1'b0)
            fail("AXI ready or valid high during axi_rst_n");
          axi_b_stalled = 0;
          axi_r_stalled = 0;
          continue;
        end
        if (axi_b_stalled && axi_bvalid !== 1'b1)
          fail("axi_bvalid fell before the response moved");
        if (axi_r_stalled && (axi_rvalid !== 1'b1 || axi_rdata !== axi_r_held))
          fail("axi_rvalid or axi_rdata changed before the response moved");
        axi_b_stalled = axi_bvalid === 1'b1 && !axi_bready;
        axi_r_stalled = axi_rvalid === 1'b1 && !axi_rready;
        axi_r_held = axi_rdata;
      end
    endtask

    // COMMITS
    realtime commit_done_time = 0;

    task wait_commit_idle(int kind_bit);
      bit [31:0] value;
      int        polls = 0;
      do begin
        axi_read(REG_COMMIT, value);
        if (++polls > 200) begin
          fail($sformatf("COMMIT bit %0d stays busy", kind_bit));
          break;
        end
      end while (value[kind_bit]);
    endtask

    task open_commit_window();
      config_rx_previous = config_rx.clone();
      commit_window = 1;
      rx_cycles(8);
    endtask

    task close_commit_window();
      rx_cycles(12);
      commit_window = 0;
    endtask

    // HOP-DELAY CHANGES
    // A frame already stored when H changes keeps its place, so idle words
    // inserted for a raise add to its latency: it is held only to the lowest
    // delay below and to its old bound plus the raise above. Frames sampled
    // after the change are held to the envelope until one of them leaves
    // within the new window, and exactly from then on, or from the deadline
    // that hop_commit_done sets, whichever comes first.
    function void hop_change(int hop_delay);
      int old_delay = tx_hop_delay;
      int raise;
      if (hop_delay == old_delay)
        return;
      note($sformatf("hop delay %0d -> %0d", old_delay, hop_delay));
      if (hop_settled) begin
        hop_envelope_low = old_delay;
        hop_envelope_high = old_delay;
      end
      raise = hop_delay > hop_envelope_low ? hop_delay - hop_envelope_low : 0;
      foreach (forward_expected[index]) begin
        tb_forward_item item = forward_expected[index];
        item.settling = 0;
        if (item.latency_low > latency_low(hop_delay))
          item.latency_low = latency_low(hop_delay);
        item.latency_high += raise;
      end
      if (hop_delay < hop_envelope_low)
        hop_envelope_low = hop_delay;
      if (hop_delay > hop_envelope_high)
        hop_envelope_high = hop_delay;
      tx_hop_delay = hop_delay;
      hop_settled = 0;
      hop_commit_pending = 1;
      hop_change_time = $realtime;
      hop_deadline = 0;
      hop_raise_until = 0;
      hop_raise_gap_seen = 0;
      hop_deletions_needed = -1;
      hop_exact_frames = 0;
    endfunction

    // A full forward FIFO leaves the latency up to 512 words above the hop
    // delay. Column deletion brings it back as it does for a lowering.
    function void hop_overflowed();
      note("forward FIFO full: frames are held to the hop delay again once the FIFO has drained");
      hop_envelope_low = tx_hop_delay;
      hop_envelope_high = tx_hop_delay + 512;
      hop_settled = 0;
      hop_change_time = $realtime;
      hop_deadline = 0;
      hop_exact_frames = 0;
      hop_commit_pending = 1;
      hop_commit_done();
    endfunction

    // Deadline of the change, counted from the commit's completion, when both
    // shadows hold the new delay:
    // - a raise by R is reached by inserting idle words, one per cycle, from
    //   the first word boundary outside a frame that the reader meets. Any gap
    //   of 36 bytes or more still holds one after the writer's deletions, and
    //   the reader meets it at most (old delay + 2) cycles after it arrives,
    //   so R + (highest delay + 2) + 32 cycles after that gap arrives the
    //   occupancy is at the threshold.
    // - a lowering by L needs 4L deleted columns, at most one per rx word. We
    //   count the rx words that hold a deletable column (all /I/, at least 5
    //   bytes of the gap before it) and allow 4L + 8 of them, plus 16 rx
    //   cycles for the writer's pipeline.
    function void hop_commit_done();
      if (!hop_commit_pending)
        return;
      hop_commit_pending = 0;
      hop_commit_time = $realtime;
      hop_raise_cycles = tx_hop_delay > hop_envelope_low ? tx_hop_delay - hop_envelope_low : 0;
      hop_deletions_needed = hop_envelope_high > tx_hop_delay ? 4 * (hop_envelope_high - tx_hop_delay) + 8 : 0;
      hop_deletable_words = 0;
      hop_raise_gap_seen = hop_raise_cycles == 0;
      hop_raise_until = $realtime;
      hop_deadline_update();
    endfunction

    function void hop_deadline_update();
      if (hop_settled || hop_commit_pending || hop_deadline != 0 || hop_deletions_needed < 0)
        return;
      if (!hop_raise_gap_seen || hop_deletable_words < hop_deletions_needed)
        return;
      hop_deadline = $realtime + 16 * rx_period;
      if (hop_deadline < hop_raise_until)
        hop_deadline = hop_raise_until;
      note($sformatf("hop delay %0d: every frame sampled from %0.1f ns on is held to %0d..%0d", tx_hop_delay,
                     hop_deadline, latency_low(tx_hop_delay), latency_high(tx_hop_delay, offset_clock)));
    endfunction

    // A frame sampled after the change left within the new window: the
    // occupancy has reached the new threshold.
    function void hop_seen(tb_forward_item item, int latency);
      if (item.frame.rx_time < hop_change_time)
        return;
      if (!item.settling) begin
        hop_exact_frames++;
        return;
      end
      if (hop_settled || latency < latency_low(tx_hop_delay) || latency > latency_high(tx_hop_delay, offset_clock))
        return;
      hop_settled = 1;
      hop_exact_frames++;
      note($sformatf("hop delay %0d reached by frame %0d, sampled %0.1f ns after the change", tx_hop_delay,
                     item.frame.id, item.frame.rx_time - hop_change_time));
      foreach (forward_expected[index])
        if (forward_expected[index].settling) begin
          forward_expected[index].settling = 0;
          forward_expected[index].latency_low = latency_low(tx_hop_delay);
          forward_expected[index].latency_high = latency_high(tx_hop_delay, offset_clock);
        end
    endfunction

    task stage_timing(int hop_delay, int advance, int numerology, bit forward, bit extract);
      axi_write(REG_HOP_DELAY, 32'(hop_delay));
      axi_write(REG_CPLANE, {21'b0, 3'(numerology), 4'b0, 4'(advance)});
      axi_write(REG_DEFAULT_ACTION, {30'b0, extract, forward});
      staged.hop_delay = clamp_hop_delay(hop_delay);
      staged.advance = clamp_advance(advance);
      staged.numerology = clamp_numerology(numerology);
      staged.default_forward = forward;
      staged.default_extract = extract;
    endtask

    function void apply_timing();
      config_rx.hop_delay = staged.hop_delay;
      config_rx.advance = staged.advance;
      config_rx.numerology = staged.numerology;
      config_rx.default_forward = staged.default_forward;
      config_rx.default_extract = staged.default_extract;
      hop_change(staged.hop_delay);
    endfunction

    task commit_timing(int hop_delay, int advance = 0, int numerology = 0, bit forward = 1,
                                 bit extract = 0);
      stage_timing(hop_delay, advance, numerology, forward, extract);
      open_commit_window();
      apply_timing();
      axi_write(REG_COMMIT, 32'h1);
      wait_commit_idle(0);
      commit_done_time = $realtime;
      hop_commit_done();
      close_commit_window();
    endtask

    int staged_index = 0;

    task stage_match(int index, bit valid, bit [15:0] value, bit [15:0] mask, bit forward, bit extract);
      axi_write(REG_MATCH_INDEX, 32'(index));
      axi_write(REG_MATCH_VALUE, {mask, value});
      axi_write(REG_MATCH_ACTION, {valid, 29'b0, extract, forward});
      staged_index = index & 63;
      staged.entries[staged_index] = '{valid: valid, value: value, mask: mask, forward: forward, extract: extract};
    endtask

    function void apply_match();
        if (staged_index < entry_count)
        config_rx.entries[staged_index] = staged.entries[staged_index];
    endfunction

    task commit_match(int index, bit valid, bit [15:0] value, bit [15:0] mask, bit forward, bit extract);
      stage_match(index, valid, value, mask, forward, extract);
      open_commit_window();
      apply_match();
      axi_write(REG_COMMIT, 32'h2);
      wait_commit_idle(1);
      commit_done_time = $realtime;
      close_commit_window();
    endtask

    // COUNTERS
    task read_counter(int counter, output bit [31:0] value);
        axi_read(counter_address(counter), value);
    endtask

    int unsigned overflow_low = 0;
    int unsigned overflow_high = 0;

    task check_counters(string when);
        for (int counter = 0; counter < COUNTERS; counter++) begin
        bit [31:0] value;
        read_counter(counter, value);
        if (counter == COUNTER_TX_FRAMES) begin
          if (value != tx_frames_seen)
            fail($sformatf("%s: TX_FRAMES %0d, %0d frames seen", when, value, tx_frames_seen));
        end else if (counter == COUNTER_FWD_OVERFLOWS) begin
          if (value < overflow_low || value > overflow_high)
            fail($sformatf("%s: FWD_OVERFLOWS %0d, expected %0d..%0d", when, value, overflow_low, overflow_high));
        end else if (counter != COUNTER_COLUMN_DELETES && counter != COUNTER_IDLE_INSERTS) begin
          if (value < counter_low[counter] || value > counter_high[counter])
            fail($sformatf("%s: %s %0d, expected %0d..%0d", when, counter_name(counter), value, counter_low[counter],
                           counter_high[counter]));
        end
        note($sformatf("%s %s = %0d", when, counter_name(counter), value));
      end
    endtask

    // RESETS
    // Drops what is queued for the line, so that the next frame starts at once.
    function void line_flush();
      line_lanes.delete();
      start_words.delete();
      start_frames.delete();
      line_position = line_word * 16;
    endfunction

    function void rx_reset_seen(realtime width);
      note($sformatf("rx_rst_n low for %0.1f ns", width));
      foreach (forward_expected[index]) begin
        forward_expected[index].optional = 1;
        forward_expected[index].may_abort = 1;
      end
      foreach (extract_expected[index]) begin
        extract_expected[index].optional = 1;
        extract_expected[index].may_reset_word = 1;
      end
      clear_rx_counters();
      config_rx.clear();
      config_rx_previous = config_rx.clone();
      rx_recovery_until = $realtime + width + 600.0;
    endfunction

    // A pulse shorter than a cycle lands anywhere. A longer one starts just
    // after a rising edge, and ends where a frame can start in the first cycle
    // after the release.
    task reset_rx_pulse(realtime width);
        if (width < rx_period) begin
        rx_reset_drive = 0;
        rx_reset_seen(width);
        #(width);
        rx_reset_drive = 1;
      end else begin
        tb_frame frame = plain_frame(100);
        @(posedge rx_clk);
        #0.5;
        rx_reset_drive = 0;
        rx_reset_seen(width);
        #(width - rx_period);
        @(posedge rx_clk);
        #0.5;
        line_flush();
        append_frame(frame, 12);
        rx_reset_drive = 1;
      end
      rx_recovery_until = $realtime + 600.0;
    endtask

    function void uncount_recent(int counter, realtime since, bit forward);
        if (forward) begin
        foreach (forward_expected[index])
          if (forward_expected[index].frame.rx_time > since && forward_expected[index].counted) begin
            forward_expected[index].counted = 0;
            counter_low[counter]--;
          end
      end else begin
        foreach (extract_expected[index])
          if (extract_expected[index].frame.rx_time > since && extract_expected[index].counted) begin
            extract_expected[index].counted = 0;
            counter_low[counter]--;
          end
      end
    endfunction

    task reset_tx_pulse(realtime width);
      tx_reset_drive = 0;
      note($sformatf("tx_rst_n low for %0.1f ns", width));
      foreach (forward_expected[index]) begin
        forward_expected[index].optional = 1;
        forward_expected[index].may_truncate = 1;
      end
      uncount_recent(COUNTER_FWD_FRAMES, $realtime - 12 * rx_period, 1);
      tx_hop_delay = HOP_DELAY_MIN;
      hop_settled = 1;
      hop_commit_pending = 0;
      hop_envelope_low = HOP_DELAY_MIN;
      hop_envelope_high = HOP_DELAY_MIN;
      tx_recovery_until = $realtime + width + 600.0;
      #(width);
      tx_reset_drive = 1;
      tx_frames_seen = 0;
      tx_recovery_until = $realtime + 600.0;
    endtask

    task reset_dux_pulse(realtime width);
      dux_reset_drive = 0;
      extract_reset_pulse = 1;
      note($sformatf("dux_rst_n low for %0.1f ns", width));
      foreach (extract_expected[index])
        extract_expected[index].optional = 1;
      uncount_recent(COUNTER_EXT_MESSAGES, $realtime - 12 * rx_period, 0);
      dux_recovery_until = $realtime + width + 600.0;
      #(width);
      dux_reset_drive = 1;
      dux_recovery_until = $realtime + 600.0;
    endtask

    function void clear_staging();
      staged.clear();
      staged_index = 0;
    endfunction

    // SETTLING
    task wait_quiet(int extra_words = 0);
      int limit;
      line_drain();
      tx_cycles(tx_hop_delay + 40 + extra_words);
      limit = 0;
      while ((forward_expected.size() > 0 || extract_expected.size() > 0) && limit < 4000) begin
        tx_cycles(10);
        limit += 10;
      end
    endtask

    task final_drain();
      ready_hold_low = 0;
      ready_percent = 100;
      wait_quiet(100);
      foreach (forward_expected[index])
        if (!forward_expected[index].optional)
          fail($sformatf("frame %0d never left at tx", forward_expected[index].frame.id));
      foreach (extract_expected[index])
        if (!extract_expected[index].optional) begin
          fail($sformatf("message of frame %0d never left at ext", extract_expected[index].frame.id));
          extract_losses++;
        end else if (extract_expected[index].frame.extract_tolerant)
          extract_tolerant_lost++;
      forward_expected.delete();
      extract_expected.delete();
    endtask

    // STANDARD TABLE
    localparam bit [15:0] STREAM_BOTH    = 16'h1000;
    localparam bit [15:0] STREAM_LOCAL   = 16'h2000;
    localparam bit [15:0] STREAM_FORWARD = 16'h3000;
    localparam bit [15:0] STREAM_DROP    = 16'h4000;
    localparam bit [15:0] STREAM_OTHER   = 16'h7000;

    task load_standard_table();
      commit_match(0, 1, STREAM_BOTH, 16'hF000, 1, 1);
      commit_match(1, 1, STREAM_LOCAL, 16'hF000, 0, 1);
      commit_match(2, 1, STREAM_FORWARD, 16'hF000, 1, 0);
      commit_match(3, 1, STREAM_DROP, 16'hF000, 0, 0);
    endtask

    function bit [15:0] stream(bit [15:0] base);
        return base | 16'(random_range(0, 12'hFFF));
    endfunction

    // TRAFFIC MIXES
    // A frame of the workload mix: local streams carry large messages.
    // With every_forwarded set, local streams are also forwarded.
    function tb_frame workload_frame(bit local_stream, int largest = 1518, bit every_forwarded = 0);
      int length;
      int message_type = random_chance(70) ? 0 : 2;
      int tags = random_range(0, 2);
      if (local_stream) begin
        length = random_chance(60) ? random_range(1000, largest) : random_range(64, 600);
        return ecpri_frame(message_type, stream(every_forwarded || random_chance(80) ? STREAM_BOTH : STREAM_LOCAL),
                           length - 22 - 4 * tags, tags, length, 1, message_type == 2,
                           time_fields(random_range(0, 255), random_range(0, 9), random_range(0, 1),
                                       random_range(0, 13)));
      end
      length = random_range(64, 400);
      case (random_range(0, 3))
        0:       return plain_frame(length, 16'h0800, tags);
        1:       return ecpri_frame(5, 16'h0000, length - 22 - 4 * tags, tags, length);
        default: return ecpri_frame(message_type, stream(STREAM_FORWARD), length - 22 - 4 * tags, tags, length, 1,
                                    message_type == 2, time_fields(random_range(0, 255), random_range(0, 9),
                                                                   random_range(0, 1), random_range(0, 13)));
      endcase
    endfunction

    // Sends frames at the minimum gap until about words line words are sent,
    // with local_percent of them on local streams.
    task send_mix(int words, int local_percent, bit mark_rate = 0, bit drops = 0,
                  int largest = 1518, bit every_forwarded = 0);
      longint local_bytes = 0;
      longint all_bytes = 0;
      tb_frame frame;
      while (all_bytes < 16 * longint'(words)) begin
        bit local_stream = local_bytes * 100 < all_bytes * local_percent + 1;
        frame = workload_frame(local_stream, largest, mark_rate || every_forwarded);
        if (drops && random_chance(10))
          frame = ecpri_frame(0, stream(random_chance(50) ? STREAM_DROP : STREAM_LOCAL), 100, random_range(0, 2), 128);
        if (mark_rate && rate_first_frame == null)
          rate_first_frame = frame;
        send_frame(frame);
        all_bytes += line_bytes(frame);
        if (local_stream)
          local_bytes += line_bytes(frame);
      end
      if (mark_rate)
        rate_last_frame = frame;
      note($sformatf("mix: %0d words, %0d%% on local streams", all_bytes / 16, local_bytes * 100 / all_bytes));
    endtask

    function tb_frame sparse_frame();
      int length = random_range(64, 1518);
      int tags = random_range(0, 2);
      case (random_range(0, 4))
        0:       return plain_frame(length, 16'h0800, tags);
        1:       return ecpri_frame(0, stream(STREAM_BOTH), length - 22 - 4 * tags, tags, length);
        2:       return ecpri_frame(2, stream(STREAM_FORWARD), 40, tags, length, 1, 1,
                                    time_fields(random_range(0, 255), random_range(0, 9), random_range(0, 1),
                                                random_range(0, 13)));
        3:       return ecpri_frame(0, stream(STREAM_LOCAL), length - 22 - 4 * tags, tags, length);
        default: return ecpri_frame(2, stream(STREAM_OTHER), 28, tags, 64, 1, 1, time_fields(7, 3, 1, 2));
      endcase
    endfunction

    task send_sparse(int count, int gap_low, int gap_high);
        repeat (count) begin
        send_frame(sparse_frame(), 16 * random_range(gap_low, gap_high) + random_range(0, 15));
      end
    endtask

    // TESTS
    task test_workload();
      int backlog_words = 0;
      commit_timing(HOP_DELAY_MIN, 2, 1);
      load_standard_table();
      latency_record = 1;

      // sustained forwarding at the minimum gap, 75% local, one jumbo message
      send_mix(int'(200 * length_scale), 25, 1);
      send_frame(ecpri_frame(0, stream(STREAM_BOTH), 8978, 0, 9000));
      send_mix(int'(3000 * length_scale), 75, 0, 0, 1518, 1);
      rate_last_frame = null;
      send_mix(int'(1500 * length_scale), 75, 0, 0, 1518, 1);
      begin
        tb_frame last;
        last = workload_frame(0);
        send_frame(last);
        rate_last_frame = last;
      end
      wait_quiet();

      // drain: a backlog builds while ext_ready is low
      ready_hold_low = 1;
      while (backlog_words < 190) begin
        tb_frame frame = ecpri_frame(0, stream(random_chance(50) ? STREAM_LOCAL : STREAM_BOTH), 200, random_range(0, 2),
                                     300);
        backlog_words += words_of(204);
        send_frame(frame);
        send_frame(workload_frame(0));
      end
      line_drain();
      rx_cycles(100);
      drain_words_expected = backlog_words;
      drain_words = 0;
      drain_active = 1;
      ready_hold_low = 0;
      wait_quiet();
      if (drain_active)
        fail($sformatf("drain saw %0d of %0d backlog words", drain_words, backlog_words));

      // mixed traffic with back-pressure and dropped streams
      ready_percent = 80;
      send_mix(int'(1000 * length_scale), 60, 0, 1);
      final_drain();
      check_counters("workload");
      begin
        int extract_cycles = $rtoi((drain_last - drain_first) / dux_period + 0.5) + 1;
        int forward_cycles = int'(rate_last_cycle - rate_first_cycle + 1);
        int forward_words = int'(rate_last_busy - rate_first_busy);
        if (rate_first_cycle < 0 || rate_last_cycle < 0) begin
          fail("rate window frames were not seen at tx");
          forward_cycles = 0;
          forward_words = 0;
        end
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE forward_words %0d", forward_words);
        $display("FIGURE forward_cycles %0d", forward_cycles);
        $display("FIGURE extract_words %0d", drain_words);
        $display("FIGURE extract_cycles %0d", extract_cycles);
        $display("FIGURE extract_drops %0d", extract_losses);
        note($sformatf("latency %0d..%0d cycles at H = %0d", latency_min, latency_max, HOP_DELAY_MIN));
      end
    endtask

    task test_ppm();
      bit [31:0] deletes;
      bit [31:0] inserts;
      int        pairs = int'(2500 * length_scale);
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      latency_record = 1;
      // 76-byte frames leave no whole idle word at the minimum gap.
      for (int index = 0; index < pairs; index++) begin
        send_frame(ecpri_frame(0, stream(STREAM_FORWARD), 58, 0, 76));
        send_frame(ecpri_frame(index % 3 == 0 ? 2 : 0, stream(STREAM_BOTH), 58, 0, 76, 1, index % 3 == 0,
                               time_fields(index, index % 10, 0, index % 14)));
      end
      send_mix(int'(8000 * length_scale), 70);
      final_drain();
      check_counters(test_name);
      read_counter(COUNTER_COLUMN_DELETES, deletes);
      read_counter(COUNTER_IDLE_INSERTS, inserts);
      note($sformatf("latency %0d..%0d cycles, %0d column deletions, %0d idle insertions", latency_min, latency_max,
                     deletes, inserts));
      if (rx_ppm > 0 && deletes < 3)
        fail($sformatf("only %0d column deletions at +100 ppm", deletes));
      if (rx_ppm < 0 && inserts < 1)
        fail("no idle insertion at -100 ppm");
    endtask

    task test_hop(int first_delay, int second_delay, int third_delay);
      commit_timing(first_delay);
      load_standard_table();
      ready_percent = 70;
      send_sparse(8, 30, 200);
      // a lone frame right behind a burst keeps the same delay
      ready_percent = 100;
      repeat (int'(20 * length_scale))
        send_frame(workload_frame(random_chance(30)));
      ready_percent = 70;
      send_sparse(6, 30, 200);
      wait_quiet();

      // change while frames are in flight
      send_frame(plain_frame(1500));
      tx_cycles(20);
      commit_timing(second_delay);
      send_sparse(12, 20, 150);
      send_frame(plain_frame(800));
      tx_cycles(10);
      commit_timing(third_delay);
      send_sparse(12, 20, 150);
      wait_quiet();
      rx_cycles(4 * 500);
      send_sparse(6, 20, 100);
      wait_quiet();
      hop_require_settled();

      // a lowering with enough gaps to finish, then frames at the new delay
      commit_timing(second_delay);
      send_sparse(16, 100, 200);
      send_sparse(6, 20, 100);
      final_drain();
      hop_require_settled();
      check_counters(test_name);
    endtask

    task hop_require_settled();
      if (!hop_settled && hop_deadline == 0)
        fail($sformatf("hop delay %0d: the deadline was never reached", tx_hop_delay));
      else if (hop_exact_frames < 3)
        fail($sformatf("hop delay %0d: only %0d frames were held to the new window", tx_hop_delay, hop_exact_frames));
    endtask

    // Waits until a long frame is half way through rx.
    task send_long_and_wait(bit [15:0] base = STREAM_BOTH);
      send_frame(ecpri_frame(0, stream(base), 1478, 0, 1500));
      while (line_lanes.size() > 700)
        @(posedge rx_clk);
    endtask

    task restore_configuration();
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
    endtask

    task test_reset_rx();
      realtime widths[3] = '{1.0, rx_period, 1000.0};
      bit [31:0] value;
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      send_mix(300, 60);
      foreach (widths[pulse]) begin
        send_long_and_wait();
        if (widths[pulse] > 100.0) begin
          fork
            reset_rx_pulse(widths[pulse]);
            begin
              // inside the reset: a frame is discarded, counters read 0, STATUS
              // shows it, and a commit is abandoned
              rx_cycles(20);
              send_frame(plain_frame(200));
              read_counter(COUNTER_RX_FRAMES, value);
              if (value != 0)
                fail($sformatf("RX_FRAMES reads %0d during rx_rst_n", value));
              axi_read(REG_STATUS, value);
              if (!value[0])
                fail($sformatf("STATUS %08x during rx_rst_n", value));
              axi_write(REG_COMMIT, 32'h1);
            end
          join
          wait_commit_idle(0);
        end else
          reset_rx_pulse(widths[pulse]);
        rx_cycles(100);
        // defaults hold until software loads the table again
        send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 100, 0, 128));
        send_frame(ecpri_frame(2, stream(STREAM_BOTH), 40, 1, 90, 1, 1, time_fields(1, 0, 0, 0)));
        send_mix(100, 50);
        line_drain();
        restore_configuration();
        send_mix(400, 60);
      end
      final_drain();
      axi_read(REG_STATUS, value);
      if (value[2:0] != 0)
        fail($sformatf("STATUS %08x after the resets", value));
      if (aborted_frames == 0)
        fail("no tx frame ended with the abort word");
      if (reset_word_messages == 0)
        fail("no ext message ended with the zero word of an rx reset");
      check_counters(test_name);
    endtask

    task test_reset_tx_dux();
      realtime widths[3] = '{1.0, tx_period, 1000.0};
      realtime dux_widths[3] = '{dux_period, 1000.0, 1.0};
      bit [31:0] value;
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      send_mix(300, 60);
      foreach (widths[pulse]) begin
        // the reset clears the tx shadow of H whatever was committed
        if (pulse == 2) begin
          commit_timing(HOP_DELAY_MIN + 24);
          send_mix(200, 60);
        end
        send_long_and_wait();
        if (widths[pulse] > 100.0)
          fork
            reset_tx_pulse(widths[pulse]);
            begin
              tx_cycles(20);
              axi_read(REG_STATUS, value);
              if (!value[1])
                fail($sformatf("STATUS %08x during tx_rst_n", value));
              read_counter(COUNTER_TX_FRAMES, value);
              if (value != 0)
                fail($sformatf("TX_FRAMES reads %0d during tx_rst_n", value));
            end
          join
        else
          reset_tx_pulse(widths[pulse]);
        send_mix(200, 60);
        commit_timing(HOP_DELAY_MIN);
        send_mix(300, 60);
      end
      wait_quiet();
      foreach (dux_widths[pulse]) begin
        send_long_and_wait(STREAM_LOCAL);
        dux_cycles(30);
        if (dux_widths[pulse] > 100.0)
          fork
            reset_dux_pulse(dux_widths[pulse]);
            begin
              dux_cycles(20);
              axi_read(REG_STATUS, value);
              if (!value[2])
                fail($sformatf("STATUS %08x during dux_rst_n", value));
            end
          join
        else
          reset_dux_pulse(dux_widths[pulse]);
        send_mix(500, 60);
      end
      final_drain();
      axi_read(REG_STATUS, value);
      if (value[2:0] != 0)
        fail($sformatf("STATUS %08x after the resets", value));
      if (truncated_frames == 0)
        fail("no tx frame was cut off by tx_rst_n");
      check_counters(test_name);
    endtask

    // axi_rst_n right after a COMMIT has been answered: the commit completes.
    task test_reset_axi();
      realtime   widths[3] = '{1.0, 2.0 * tx_period, 1000.0};
      bit [31:0] value;
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      ready_percent = 90;
      foreach (widths[pulse]) begin
        fork
          send_mix(600, 60);
          begin
            tx_cycles(100);
            if (pulse == 1) begin
              stage_timing(HOP_DELAY_MIN + 24, 0, 0, 1, 0);
              open_commit_window();
              apply_timing();
              axi_write(REG_COMMIT, 32'h1);
            end else begin
              stage_match(pulse == 0 ? 1 : 4, 1, pulse == 0 ? STREAM_LOCAL : STREAM_OTHER, 16'hF000, 1, 1);
              open_commit_window();
              apply_match();
              axi_write(REG_COMMIT, 32'h2);
            end
            axi_reset_drive = 0;
            note($sformatf("axi_rst_n low for %0.1f ns", widths[pulse]));
            #(widths[pulse]);
            axi_reset_drive = 1;
            clear_staging();
            // the first access after the release
            expect_register(REG_ID, ID_VALUE, "first read after axi_rst_n");
            expect_register(REG_HOP_DELAY, 32'(HOP_DELAY_MIN), "HOP_DELAY after axi_rst_n");
            expect_register(REG_MATCH_INDEX, 0, "MATCH_INDEX after axi_rst_n");
            expect_register(REG_DEFAULT_ACTION, 1, "DEFAULT_ACTION after axi_rst_n");
            tx_cycles(200);
            hop_commit_done();
            close_commit_window();
          end
        join
        // an access in flight when the reset comes is abandoned
        if (pulse == 2) begin
          fork
            axi_read(REG_ID, value);
            begin
              axi_edge();
              axi_reset_drive = 0;
              #(3.0);
              axi_reset_drive = 1;
            end
          join
          clear_staging();
          expect_register(REG_ID, ID_VALUE, "read after an abandoned access");
        end
        // streams whose entries the commits changed
        repeat (3) begin
          send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 100, random_range(0, 2), 130));
          send_frame(ecpri_frame(0, stream(STREAM_OTHER), 100, random_range(0, 2), 130));
        end
        send_mix(400, 60);
      end
      final_drain();
      check_counters(test_name);
    endtask

    task test_errors();
      tb_frame frame;
      int      cut_lost;
      bit [31:0] drops;
      commit_timing(HOP_DELAY_MIN, 3, 2);
      load_standard_table();

      // wrong FCS, forwarded and local
      send_frame(ecpri_frame(0, stream(STREAM_FORWARD), 300, 0, 330, 0));
      send_frame(ecpri_frame(0, stream(STREAM_BOTH), 300, 1, 330, 0));
      send_frame(ecpri_frame(2, stream(STREAM_BOTH), 60, 0, 90, 0, 1, time_fields(0, 0, 0, 1)));
      send_frame(plain_frame(500, 16'h0800, 0, 0));

      // runts
      send_frame(plain_frame(40));
      send_frame(ecpri_frame(0, stream(STREAM_BOTH), 20, 0, 60));
      send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 30, 2, 62));
      send_frame(plain_frame(17));

      // error characters
      frame = ecpri_frame(0, stream(STREAM_BOTH), 400, 0, 430);
      set_control(frame, 200, CHAR_ERROR);
      send_frame(frame);
      frame = plain_frame(300);
      set_control(frame, 100, CHAR_ERROR);
      send_frame(frame);
      frame = plain_frame(120);
      set_control(frame, 50, CHAR_START);
      send_frame(frame);
      frame = plain_frame(120);
      set_control(frame, 3, CHAR_START);
      send_frame(frame);
      frame = plain_frame(200);
      set_control(frame, 90, CHAR_IDLE);
      send_frame(frame);

      // Start before Terminate at the minimum gap
      repeat (2) begin
        frame = ecpri_frame(0, stream(STREAM_BOTH), 300, 0, 330);
        frame.cut = 1;
        send_frame(frame);
        send_frame(plain_frame(random_range(64, 200)));
        frame = plain_frame(random_range(100, 300));
        frame.cut = 1;
        send_frame(frame);
        frame = plain_frame(300);
        frame.cut = 1;
        send_frame(frame);
        send_frame(ecpri_frame(0, stream(STREAM_BOTH), 100, 0, 150));
      end

      // one-word fragments: /S/ in lane 0 and /T/ in lane 4, 10, 13 or 14
      for (int fragment = 0; fragment < 8; fragment++) begin
        int lengths[4] = '{2, 5, 6, -4};
        int body_bytes = PREAMBLE_BYTES + lengths[fragment % 4];
        send_frame(plain_frame(random_range(64, 100)));
        frame = new_frame();
        for (int index = 0; index < body_bytes; index++) begin
          frame.body.push_back(index < 6 ? 8'h55 : index == 6 ? 8'hD5 : 8'(random_word()));
          frame.control.push_back(0);
        end
        frame.lane_zero = 1;
        send_frame(frame);
        send_frame(ecpri_frame(0, stream(STREAM_BOTH), 100, 0, 150));
        send_frame(plain_frame(random_range(64, 100)));
      end

      // /S/ in a bad lane of a gap is ignored
      send_frame(plain_frame(100), 1);
      line_push(1, CHAR_IDLE);
      while (line_position % 4 != 2)
        line_push(1, CHAR_IDLE);
      line_push(1, CHAR_START);
      repeat (20)
        line_push(1, CHAR_IDLE);
      send_frame(plain_frame(100));
      send_mix(300, 50);
      wait_quiet();

      // Forward FIFO full: tx_clk stops half way through a frame and the
      // idle words behind it fill the FIFO. The words discarded are idle, so
      // the frame must leave intact once tx_clk runs again.
      begin
        int stop_cycles = 1000;
        send_frame(plain_frame(1500));
        line_drain();
        wait (tx_inside && tx_image.size() >= 600);
        tx_clock_stopped = 1;
        note("tx_clk stopped in the middle of a frame");
        rx_cycles(stop_cycles);
        tx_clock_stopped = 0;
        note("tx_clk running");
        overflow_low = 1;
        overflow_high = stop_cycles;
        hop_overflowed();
        send_sparse(24, 100, 120);
        wait_quiet();
        hop_require_settled();
      end

      // extract FIFO full
      ready_hold_low = 1;
      repeat (2)
        send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 1478, 0, 1500));
      repeat (3) begin
        frame = ecpri_frame(0, stream(STREAM_LOCAL), 1478, 0, 1500);
        frame.extract_tolerant = 1;
        send_frame(frame);
      end
      frame = ecpri_frame(0, stream(STREAM_BOTH), 400, 0, 430);
      frame.extract_tolerant = 1;
      send_frame(frame);
      line_drain();
      rx_cycles(50);
      ready_hold_low = 0;
      wait_quiet();
      send_mix(400, 60);
      final_drain();
      read_counter(COUNTER_EXT_DROPS, drops);
      note($sformatf("extract FIFO full: %0d messages cut, %0d dropped, %0d delivered, EXT_DROPS %0d", extract_cut,
                     extract_tolerant_lost - extract_cut, tolerant_delivered, drops));
      if (extract_cut != 1)
        fail($sformatf("%0d messages cut with ext_error when the extract FIFO filled, 1 expected", extract_cut));
      if (drops != extract_tolerant_lost)
        fail($sformatf("EXT_DROPS %0d, %0d messages cut or dropped", drops, extract_tolerant_lost));
      counter_low[COUNTER_EXT_DROPS] = drops;
      check_counters(test_name);
    endtask

    task test_tags();
      commit_timing(HOP_DELAY_MIN, 5, 3);
      load_standard_table();
      ready_percent = 60;
      for (int index = 0; index < int'(300 * length_scale); index++) begin
        int tags = index % 3;
        int length = 64 + random_range(0, 3) + (random_chance(20) ? random_range(0, 300) : 0);
        send_frame(ecpri_frame(random_chance(50) ? 0 : 2, stream(STREAM_FORWARD), length - 22 - 4 * tags, tags, length,
                               1, 1, time_fields(index, index % 10, index % 8, index % 14)));
        // local-only and dropped frames between forwarded ones
        case (random_range(0, 5))
          0: send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 40, 2, 66 + random_range(0, 3)));
          1: send_frame(ecpri_frame(2, stream(STREAM_LOCAL), 40, 2, 66, 1, 1, time_fields(0, 0, 0, 0)));
          2: send_frame(ecpri_frame(0, stream(STREAM_DROP), 40 + random_range(0, 50), random_range(0, 2), 64));
          3: send_frame(ecpri_frame(2, stream(STREAM_BOTH), 40, 2, 69, 1, 1, time_fields(0, 0, 0, 0)));
          4: send_frame(plain_frame(64 + random_range(0, 3), 16'h8100, 2));
          default: send_frame(ecpri_frame(0, stream(STREAM_LOCAL), 40, 1, 65));
        endcase
      end
      final_drain();
      for (int lane = 0; lane < 4; lane++)
        if (tx_start_lanes[lane] == 0)
          fail($sformatf("no tx frame started in lane %0d", 4 * lane));
      note($sformatf("start lanes 0/4/8/12: rx %0d %0d %0d %0d, tx %0d %0d %0d %0d", rx_start_lanes[0],
                     rx_start_lanes[1], rx_start_lanes[2], rx_start_lanes[3], tx_start_lanes[0], tx_start_lanes[1],
                     tx_start_lanes[2], tx_start_lanes[3]));
      check_counters(test_name);
    endtask

    task test_cplane();
      int advances[6] = '{0, 1, 3, 7, 13, 13};
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      ready_percent = 90;
      for (int numerology = 0; numerology <= 4; numerology++) begin
        foreach (advances[step]) begin
          int advance = advances[step];
          int slots = 1 << numerology;
          commit_timing(HOP_DELAY_MIN, advance, numerology, step % 2, step == 5);
          // borrow at every level, then fields out of range
          for (int symbol = 0; symbol < 14; symbol += (symbol < advance + 1 ? 1 : 5)) begin
            send_frame(ecpri_frame(2, stream(STREAM_BOTH), 40, random_range(0, 2), 64, 1, 1,
                                   time_fields(random_range(0, 255), random_range(0, 9), random_range(0, slots - 1),
                                               symbol)));
          end
          send_frame(ecpri_frame(2, stream(STREAM_FORWARD), 40, 0, 64, 1, 1, time_fields(9, 4, 0, 0)));
          send_frame(ecpri_frame(2, stream(STREAM_FORWARD), 40, 1, 64, 1, 1, time_fields(9, 0, 0, 0)));
          send_frame(ecpri_frame(2, stream(STREAM_BOTH), 40, 2, 64, 1, 1, time_fields(0, 0, 0, 0)));
          send_frame(ecpri_frame(2, stream(STREAM_FORWARD), 40, 0, 64, 1, 1, time_fields(255, 15, 63, 63)));
          send_frame(ecpri_frame(2, stream(STREAM_FORWARD), 40, 0, 64, 1, 1, time_fields(0, 12, slots + 3, 20)));
          send_frame(ecpri_frame(2, stream(STREAM_LOCAL), 40, 0, 64, 1, 1, time_fields(0, 0, 0, 0)));
          send_frame(ecpri_frame(2, stream(STREAM_OTHER), 40, 0, 64, 1, 1, time_fields(0, 0, 0, 0)));
          // a C-plane frame that ends inside its header is not rewritten
          send_frame(truncated_frame(ecpri_frame(2, stream(STREAM_FORWARD), 40, 0, 64, 1, 1, time_fields(0, 0, 0, 0)),
                                     24 + step % 2));
          wait_quiet();
        end
      end
      final_drain();
      check_counters(test_name);
    endtask

    task test_axi();
      bit [31:0] value;
      bit [31:0] previous;
      // reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      axi_read(REG_BUILD, value);
      if (value[15:8] != HOP_DELAY_MIN || value[7:0] < 16 || value[7:0] > 64 || value[31:16] != 0)
        fail($sformatf("BUILD reads %08x", value));
      expect_register(REG_STATUS, 0, "STATUS after reset");
      expect_register(REG_HOP_DELAY, 16, "HOP_DELAY reset");
      expect_register(REG_CPLANE, 0, "CPLANE reset");
      expect_register(REG_DEFAULT_ACTION, 1, "DEFAULT_ACTION reset");
      expect_register(REG_COMMIT, 0, "COMMIT reset");
      expect_register(REG_MATCH_INDEX, 0, "MATCH_INDEX reset");
      expect_register(REG_MATCH_VALUE, 0, "MATCH_VALUE reset");
      expect_register(REG_MATCH_ACTION, 0, "MATCH_ACTION reset");
      // The read decision inserts idle words while the FIFO first fills.
      for (int counter = 0; counter < COUNTERS; counter++)
        if (counter != COUNTER_IDLE_INSERTS)
          expect_register(counter_address(counter), 0, "counter reset");

      // clamping and reserved bits
      axi_write(REG_HOP_DELAY, 0);
      expect_register(REG_HOP_DELAY, 16, "HOP_DELAY 0");
      axi_write(REG_HOP_DELAY, 15);
      expect_register(REG_HOP_DELAY, 16, "HOP_DELAY 15");
      axi_write(REG_HOP_DELAY, 470);
      expect_register(REG_HOP_DELAY, 469, "HOP_DELAY 470");
      axi_write(REG_HOP_DELAY, 511);
      expect_register(REG_HOP_DELAY, 469, "HOP_DELAY 511");
      axi_write(REG_HOP_DELAY, 300);
      expect_register(REG_HOP_DELAY, 300, "HOP_DELAY 300");
      axi_write(REG_CPLANE, 32'hFFFF_FFFF);
      expect_register(REG_CPLANE, 32'h0000_040D, "CPLANE all ones");
      axi_write(REG_CPLANE, 32'h0000_050E);
      expect_register(REG_CPLANE, 32'h0000_040D, "CPLANE 5, 14");
      axi_write(REG_CPLANE, 32'h0000_030C);
      expect_register(REG_CPLANE, 32'h0000_030C, "CPLANE 3, 12");
      axi_write(REG_DEFAULT_ACTION, 32'hFFFF_FFFF);
      expect_register(REG_DEFAULT_ACTION, 3, "DEFAULT_ACTION all ones");
      axi_write(REG_MATCH_INDEX, 32'hFFFF_FFFF);
      expect_register(REG_MATCH_INDEX, 63, "MATCH_INDEX all ones");
      axi_write(REG_MATCH_ACTION, 32'hFFFF_FFFF);
      expect_register(REG_MATCH_ACTION, 32'h8000_0003, "MATCH_ACTION all ones");
      axi_write(REG_ID, 0);
      expect_register(REG_ID, ID_VALUE, "ID after a write");

      // byte strobes
      axi_write(REG_MATCH_VALUE, 32'h1234_5678);
      axi_write(REG_MATCH_VALUE, 32'hAABB_CCDD, 4'b0101);
      expect_register(REG_MATCH_VALUE, 32'h12BB_56DD, "MATCH_VALUE after strobes 0101");
      axi_write(REG_MATCH_VALUE, 32'h0011_2200, 4'b1010);
      expect_register(REG_MATCH_VALUE, 32'h00BB_22DD, "MATCH_VALUE after strobes 1010");
      axi_write(REG_MATCH_VALUE, 32'hFFFF_FFFF, 4'b0000);
      expect_register(REG_MATCH_VALUE, 32'h00BB_22DD, "MATCH_VALUE after no strobe");
      axi_write(REG_HOP_DELAY, 32'h0000_002C);
      axi_write(REG_HOP_DELAY, 32'h0000_0100, 4'b0010);
      expect_register(REG_HOP_DELAY, 32'h0000_012C, "HOP_DELAY after strobe 0010");

      // AW and W in either order, address bits 1:0 ignored
      axi_write(REG_MATCH_VALUE, 32'h0101_0202, 4'hF, 1, 3);
      expect_register(REG_MATCH_VALUE, 32'h0101_0202, "W after AW");
      axi_write(REG_MATCH_VALUE, 32'h0303_0404, 4'hF, 2, 3);
      expect_register(REG_MATCH_VALUE, 32'h0303_0404, "AW after W");
      axi_write(REG_MATCH_VALUE | 12'h003, 32'h0505_0606, 4'hF, 1, 0);
      expect_register(REG_MATCH_VALUE | 12'h002, 32'h0505_0606, "address bits 1:0");

      // unmapped addresses
      begin
        bit [11:0] addresses[8] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h06C, 12'h100, 12'h800, 12'hFFC};
        foreach (addresses[index]) begin
          axi_write(addresses[index], 32'hFFFF_FFFF);
          expect_register(addresses[index], 0, "unmapped address");
        end
      end
      expect_register(REG_MATCH_VALUE, 32'h0505_0606, "MATCH_VALUE after unmapped writes");

      // write and read of one register in one cycle: the read sees the new value
      axi_lock();
      begin
        bit   aw_done = 0;
        bit   w_done = 0;
        bit   r_done = 0;
        bit   ar_done = 0;
        int   cycles = 0;
        axi_edge();
        axi_awvalid_drive = 1;
        axi_awaddr_drive = REG_MATCH_VALUE;
        axi_wvalid_drive = 1;
        axi_wdata_drive = 32'h7777_8888;
        axi_wstrb_drive = 4'hF;
        axi_arvalid_drive = 1;
        axi_araddr_drive = REG_MATCH_VALUE;
        axi_bready_drive = 1;
        axi_rready_drive = 1;
        while (!(aw_done && w_done && r_done && ar_done) && cycles < 100) begin
          bit aw_fire;
          bit w_fire;
          bit ar_fire;
          bit b_fire;
          bit r_fire;
          axi_sample();
          aw_fire = axi_awvalid && axi_awready;
          w_fire = axi_wvalid && axi_wready;
          ar_fire = axi_arvalid && axi_arready;
          b_fire = axi_bvalid;
          r_fire = axi_rvalid;
          cycles++;
          if (r_fire && !r_done && axi_rdata !== 32'h7777_8888)
            fail($sformatf("read in the write's cycle returned %08x", axi_rdata));
          axi_edge();
          if (aw_fire)
            axi_awvalid_drive = 0;
          if (w_fire)
            axi_wvalid_drive = 0;
          if (ar_fire)
            axi_arvalid_drive = 0;
          aw_done |= aw_fire;
          w_done |= w_fire;
          ar_done |= ar_fire;
          if (b_fire)
            axi_bready_drive = 0;
          if (r_fire) begin
            axi_rready_drive = 0;
            r_done = 1;
          end
        end
        axi_clear();
        if (!r_done)
          fail("write and read in one cycle did not complete");
      end
      axi_busy = 0;

      // commits during traffic: each frame sees the old or the new entry
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      commit_match(5, 1, 16'h5634, 16'hFFFF, 0, 1);
      fork
        begin
          for (int index = 0; index < int'(600 * length_scale); index++) begin
            bit [15:0] choices[4] = '{16'h5634, 16'h5612, 16'h5699, 16'h5600};
            send_frame(ecpri_frame(0, choices[index % 4], 60, index % 3, 84 + 4 * random_range(0, 3)));
          end
        end
        begin
          tx_cycles(300);
          repeat (3) begin
            commit_match(5, 1, 16'h5600, 16'hFF00, 1, 1);
            tx_cycles(random_range(50, 200));
            commit_match(5, 1, 16'h5634, 16'hFFFF, 0, 1);
            tx_cycles(random_range(50, 200));
          end
        end
        begin
          // counter reads while counting
          tx_cycles(200);
          previous = 0;
          repeat (20) begin
            int unsigned low = counter_low[COUNTER_RX_FRAMES];
            read_counter(COUNTER_RX_FRAMES, value);
            if (value < low - (low > 3 ? 3 : low) || value > counter_high[COUNTER_RX_FRAMES] || value < previous)
              fail($sformatf("RX_FRAMES read %0d while %0d..%0d frames had started", value, low,
                             counter_high[COUNTER_RX_FRAMES]));
            previous = value;
            tx_cycles(random_range(5, 40));
          end
        end
      join

      // a COMMIT while the same kind is busy is held
      begin
        stage_match(6, 1, 16'h6100, 16'hFF00, 0, 1);
        open_commit_window();
        apply_match();
        axi_write(REG_COMMIT, 32'h2);
        axi_write(REG_COMMIT, 32'h2);
        axi_read(REG_COMMIT, value);
        if (!value[1])
          fail($sformatf("COMMIT reads %08x right after a held commit was answered", value));
        stage_match(7, 1, 16'h6200, 16'hFF00, 1, 0);
        apply_match();
        axi_write(REG_COMMIT, 32'h2);
        wait_commit_idle(1);
        close_commit_window();
        send_frame(ecpri_frame(0, 16'h6155, 60, 0, 84));
        send_frame(ecpri_frame(0, 16'h6255, 60, 0, 84));
        // entries at or above MATCH_ENTRIES change nothing
        stage_match(entry_count, 1, 16'h0000, 16'h0000, 0, 0);
        open_commit_window();
        apply_match();
        axi_write(REG_COMMIT, 32'h2);
        wait_commit_idle(1);
        close_commit_window();
        send_frame(plain_frame(100));
        send_frame(ecpri_frame(0, 16'h7777, 60, 0, 84));
      end

      // Every entry with its own value and an action other than the default,
      // then the last one invalidated with mask 0, then all of them
      // invalidated. Each load must change its own entry only.
      for (int index = 0; index < entry_count; index++)
        commit_match(index, 1, 16'h9000 + 16'(index), 16'hFFFF, index % 3 == 1, index % 3 != 2);
      send_entry_frames();
      commit_match(entry_count - 1, 0, 16'h0000, 16'h0000, 0, 1);
      send_entry_frames();
      for (int index = 0; index < entry_count - 1; index++)
        commit_match(index, 0, 16'h9000 + 16'(index), 16'hFFFF, index % 3 == 1, index % 3 != 2);
      send_entry_frames();
      wait_quiet();
      test_capture();
      send_mix(300, 0);
      final_drain();
      check_counters(test_name);
    endtask

    task send_entry_frames();
      for (int index = 0; index <= entry_count; index++)
        send_frame(ecpri_frame(0, 16'h9000 + 16'(index), 60, random_range(0, 2), 84));
      send_frame(ecpri_frame(0, stream(STREAM_OTHER), 60, 0, 84));
    endtask

    // CAPTURE MODE
    // A stored frame is half way out when test_mode rises with scan_en low.
    // The rx and tx domains must then hold still, take exactly two pulses on
    // rising edges of their clocks after scan_en falls, and go on with the
    // frame once test_mode falls. The mode changes while rx_clk, tx_clk and
    // scan_clk are all low, so that no clock mux makes an edge of its own.
    task wait_clocks_low();
      for (int tries = 0; tries < 400; tries++) begin
        @(negedge tx_clk);
        for (int step = 0; step < 20; step++) begin
          #0.25;
          if (rx_clk === 1'b0 && scan_clk === 1'b0 && tx_clk === 1'b0)
            return;
        end
      end
      fail("rx_clk, tx_clk and scan_clk are never low together");
    endtask

    task test_capture();
      bit [143:0] previous;
      bit [143:0] current;
      int         frozen_changes = 0;
      int         pulse_changes = 0;
      int         late_changes = 0;
      commit_timing(HOP_DELAY_MIN + 84);
      send_frame(plain_frame(600));
      line_drain();
      wait (tx_inside && tx_image.size() >= 200);

      wait_clocks_low();
      capture_hold = 1;
      test_mode_drive = 1;
      note("test_mode high in the middle of a frame");
      previous = {tx_ctrl, tx_data};
      rx_frozen = 1;
      send_frame(plain_frame(64));
      repeat (20) begin
        @(posedge tx_clk);
        #3;
        current = {tx_ctrl, tx_data};
        if (current !== previous)
          frozen_changes++;
        previous = current;
      end

      line_drain();

      // scan_en high while scan_clk is low, so only its fall acts
      @(negedge scan_clk);
      #1;
      scan_en_drive = 1;
      #20;
      scan_en_drive = 0;
      repeat (20) begin
        @(posedge tx_clk);
        #3;
        current = {tx_ctrl, tx_data};
        if (current !== previous) begin
          pulse_changes++;
          tx_word(current[143:128], current[127:0]);
        end
        previous = current;
        @(negedge tx_clk);
        #3;
        current = {tx_ctrl, tx_data};
        if (current !== previous)
          late_changes++;
        previous = current;
      end
      if (frozen_changes != 0 || pulse_changes != 2 || late_changes != 0)
        fail($sformatf("capture mode: tx_data changed %0d times before scan_en rose, %0d times on rising and %0d times on falling edges of tx_clk after it fell (0, 2 and 0 expected)",
                       frozen_changes, pulse_changes, late_changes));

      wait_clocks_low();
      test_mode_drive = 0;
      capture_hold = 0;
      rx_frozen = 0;
      note("test_mode low");
      wait_quiet();
      commit_timing(HOP_DELAY_MIN);
    endtask

    // FAULT CASES
    // Frames of low to high bytes, gaps sized for percent load.
    task send_load(int words, int low, int high, int percent, bit local_streams = 0);
      longint line = 0;
      while (line < 16 * longint'(words)) begin
        int      length = random_range(low, high);
        int      gap = (length + 8) * (100 - percent) / percent;
        tb_frame frame;
        if (gap < 12)
          gap = 12;
        if (local_streams)
          frame = ecpri_frame(0, stream(random_chance(50) ? STREAM_LOCAL : STREAM_BOTH), length - 22, 0, length);
        else
          frame = plain_frame(length);
        send_frame(frame, gap);
        line += 1 + PREAMBLE_BYTES + length + gap;
      end
    endtask

    // A slow rx_clk with no word boundary outside a frame: lengths of 12
    // modulo 16 bytes from lane 12 at the minimum gap take whole words.
    task full_rate_phase();
      longint words = 0;
      int     frames = 0;
      commit_timing(HOP_DELAY_MIN);
      latency_record = 1;
      latency_min = 1 << 30;
      latency_max = 0;
      line_wait_room();
      while (line_position % 16 != 12)
        line_push(1, CHAR_IDLE);
      while (words < longint'(48000 * length_scale)) begin
        int length = 76 + 16 * random_range(0, 89);
        send_frame(plain_frame(length));
        words += (length + 20) / 16;
        frames++;
      end
      final_drain();
      check_counters("full rate");
      note($sformatf("full rate: %0d frames in %0d words from lane 12, latency %0d..%0d cycles", frames, words,
                     latency_min, latency_max));
      if (aborted_frames != 0)
        fail($sformatf("%0d frames aborted at -100 ppm", aborted_frames));
    endtask

    // Phase for a clock that is absent when the resets are released
    // (0 rx_clk, 1 tx_clk): STATUS shows its domain in reset, and a counter
    // read and two timing commits are answered within axi_timeout_cycles.
    task release_resets();
      int order[4] = '{0, 1, 2, 3};
      for (int index = 3; index > 0; index--) begin
        int other = random_range(0, index);
        int value = order[index];
        order[index] = order[other];
        order[other] = value;
      end
      foreach (order[step]) begin
        #(random_range(10, 60));
        case (order[step])
          0:       rx_reset_drive = 1;
          1:       tx_reset_drive = 1;
          2:       dux_reset_drive = 1;
          default: axi_reset_drive = 1;
        endcase
      end
      note($sformatf("resets released in the order %0d %0d %0d %0d (rx, tx, dux, axi = 0..3)", order[0], order[1],
                     order[2], order[3]));
    endtask

    task absent_clock_phase(int domain);
      string     clock_name = domain == 0 ? "rx_clk" : "tx_clk";
      bit [11:0] address = counter_address(domain == 0 ? COUNTER_RX_FRAMES : COUNTER_TX_FRAMES);
      bit [31:0] value;
      realtime   start;
      int        polls;

      release_resets();
      repeat (8)
        axi_edge();
      checking = 1;
      axi_timeout_cycles = 24;

      // status while the clock is absent
      repeat (3) begin
        axi_read(REG_STATUS, value);
        if (value[3:0] != 4'(1 << domain))
          fail($sformatf("%s absent: STATUS %08x, expected %08x", clock_name, value, 1 << domain));
        repeat (10)
          axi_edge();
      end
      repeat (4)
        axi_edge();

      // counter read and commits toward the domain in reset
      start = $realtime;
      axi_read(address, value);
      note($sformatf("%s absent: counter read ended with %08x after %0.1f axi_clk cycles", clock_name, value,
                     ($realtime - start) / (2.0 * tx_period)));
      if (value != 0)
        fail($sformatf("%s absent: counter %03x reads %08x", clock_name, address, value));
      axi_write(REG_HOP_DELAY, 40);
      axi_write(REG_COMMIT, 32'h1);
      repeat (16)
        axi_edge();
      axi_read(REG_COMMIT, value);
      if (value[0])
        fail($sformatf("%s absent: COMMIT reads %08x 16 axi_clk cycles after a timing commit", clock_name, value));
      start = $realtime;
      axi_write(REG_COMMIT, 32'h1);
      note($sformatf("%s absent: second COMMIT ended after %0.1f axi_clk cycles", clock_name,
                     ($realtime - start) / (2.0 * tx_period)));
      repeat (16)
        axi_edge();
      axi_read(REG_COMMIT, value);
      if (value[0])
        fail($sformatf("%s absent: COMMIT reads %08x after the second timing commit", clock_name, value));
      axi_read(REG_STATUS, value);
      if (value[3:0] != 4'(1 << domain))
        fail($sformatf("%s absent: STATUS %08x after the commits, expected %08x", clock_name, value, 1 << domain));
      axi_timeout_cycles = 400;

      // The clock starts. Responses still owed after a failure above are
      // taken here so that the next transaction starts clean.
      if (domain == 0)
        rx_clock_stopped = 0;
      else
        tx_clock_stopped = 0;
      note($sformatf("%s running", clock_name));
      axi_rready_drive = 1;
      axi_bready_drive = 1;
      repeat (400)
        axi_edge();
      axi_clear();

      // power-up steps
      polls = 0;
      do begin
        axi_read(REG_STATUS, value);
        if (++polls > 50) begin
          fail($sformatf("%s running: STATUS stays %08x", clock_name, value));
          break;
        end
      end while (value[2:0] != 0);
      repeat (4)
        axi_edge();
      read_build();
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      send_mix(300, 60);
      final_drain();
      check_counters($sformatf("%s started late", clock_name));
    endtask

    task absent_clock_phases();
      #(100.0 + random_range(0, 100));
      absent_clock_phase(0);

      // all resets again, tx_clk stopped under them
      checking = 0;
      rx_reset_drive = 0;
      tx_reset_drive = 0;
      dux_reset_drive = 0;
      axi_reset_drive = 0;
      axi_clear();
      rx_cycles(4);
      tx_clock_stopped = 1;
      note("all resets low, tx_clk stopped");
      clear_rx_counters();
      tx_frames_seen = 0;
      config_rx.clear();
      config_rx_previous = config_rx.clone();
      clear_staging();
      tx_hop_delay = HOP_DELAY_MIN;
      hop_settled = 1;
      hop_commit_pending = 0;
      hop_envelope_low = HOP_DELAY_MIN;
      hop_envelope_high = HOP_DELAY_MIN;
      tx_inside = 0;
      tx_gap_known = 0;
      extract_inside = 0;
      extract_stalled = 0;
      axi_b_stalled = 0;
      axi_r_stalled = 0;
      #(200.0 + random_range(0, 100));
      absent_clock_phase(1);
      axi_clock_free = 0;
    endtask

    // tx_clk stops for stop_cycles rx_clk cycles, then runs again. Frames
    // in the FIFO wait that much longer, and frames sampled meanwhile are
    // held to the bound of a full FIFO.
    task stop_tx_clock(int stop_cycles);
      tx_clock_stopped = 1;
      note("tx_clk stopped");
      hop_overflowed();
      rx_cycles(stop_cycles);
      tx_clock_stopped = 0;
      note("tx_clk running");
      foreach (forward_expected[index])
        forward_expected[index].latency_high += stop_cycles + 2;
      hop_overflowed();
    endtask

    // Frames sampled from since to latest may have lost words.
    function void mark_lossy(realtime since, realtime latest);
      int marked = 0;
      foreach (forward_expected[index]) begin
        tb_forward_item item = forward_expected[index];
        if (item.frame.rx_time >= since && item.frame.rx_time <= latest) begin
          item.may_lose = 1;
          item.optional = 1;
          if (item.counted) begin
            item.counted = 0;
            counter_low[COUNTER_FWD_FRAMES]--;
          end
          marked++;
        end
      end
      note($sformatf("%0d frames sampled from %0.1f to %0.1f ns may have lost words", marked, since, latest));
    endfunction

    task overflow_splice_phase();
      int        stops[3] = '{700, 680, 720};
      int        damaged_before;
      bit [31:0] overflows_before;
      bit [31:0] overflows;
      tb_frame   long_frame;
      read_counter(COUNTER_FWD_OVERFLOWS, overflows_before);
      overflows = overflows_before;
      commit_timing(HOP_DELAY_MIN);
      axi_clock_free = 1;
      start_may_cut = 1;

      // The FIFO fills inside a frame and tx_clk returns inside a later one,
      // three times with different stops. No word can be discarded before
      // the FIFO has taken 512 words less the occupancy at the stop, so
      // frames sampled in the first 400 cycles of a stop must leave whole.
      // A stop whose fill lands in a gap damages no frame, so only the three
      // together must leave one cut or with a bad FCS.
      foreach (stops[index]) begin
        realtime   stop_time;
        bit [31:0] total;
        fork
          send_load(1600, 300, 500, 95);
          begin
            rx_cycles(300);
            stop_time = $realtime;
            stop_tx_clock(stops[index]);
            rx_cycles(50);
            mark_lossy(stop_time + 400 * rx_period, $realtime);
          end
        join
        read_counter(COUNTER_FWD_OVERFLOWS, total);
        note($sformatf("FWD_OVERFLOWS %0d after a stop of %0d cycles", total - overflows, stops[index]));
        if (total == overflows)
          fail($sformatf("the forward FIFO never filled in a stop of %0d cycles", stops[index]));
        overflows = total;
        send_sparse(24, 100, 120);
        wait_quiet();
        hop_require_settled();
        note($sformatf("%0d frames so far left cut or with a bad FCS", damaged_frames));
      end
      if (damaged_frames == 0)
        fail("no frame left cut or with a bad FCS after three stops that filled the FIFO");

      // Only middle words lost: tx_clk stops as a 9000-byte frame arrives
      // and returns before its end reaches the FIFO.
      damaged_before = damaged_frames;
      send_load(200, 300, 500, 95);
      long_frame = plain_frame(9000);
      fork
        begin
          send_frame(long_frame);
          send_load(300, 300, 500, 95);
        end
        begin
          while (long_frame.rx_time == 0)
            @(posedge rx_clk);
          stop_tx_clock(530);
          mark_lossy(long_frame.rx_time, long_frame.rx_time);
        end
      join
      send_sparse(24, 100, 120);
      wait_quiet();
      hop_require_settled();
      begin
        bit [31:0] total;
        read_counter(COUNTER_FWD_OVERFLOWS, total);
        note($sformatf("FWD_OVERFLOWS %0d after a stop of 530 cycles", total - overflows));
        if (total == overflows)
          fail("the forward FIFO never filled during the 9000-byte frame");
      end
      if (damaged_frames != damaged_before + 1)
        fail($sformatf("the 9000-byte frame that lost middle words left with no cut or bad FCS (%0d damaged frames)",
                       damaged_frames - damaged_before));
      overflow_low = overflows_before + 4;
      overflow_high = overflows_before + stops[0] + stops[1] + stops[2] + 530;
      final_drain();
      check_counters("overflow splice");
      note($sformatf("%0d frames left cut or with a bad FCS, %0d optional frames lost", damaged_frames,
                     optional_lost));
    endtask

    // tx_clk stops, tx_rst_n pulses and tx_clk returns 400 cycles later. The
    // rx side must stay flushed until the handshake ends, so frames sampled
    // meanwhile may go missing, and any frame that leaves does so at H.
    task stopped_clock_phase();
      commit_timing(HOP_DELAY_MIN);
      load_standard_table();
      axi_clock_free = 1;
      send_load(300, 64, 600, 50);
      fork
        send_load(3000, 64, 600, 50);
        begin
          rx_cycles(200);
          tx_clock_stopped = 1;
          tx_recovery_until = 1.0e15;
          note("tx_clk stopped");
          rx_cycles(50);
          reset_tx_pulse(256.0);
          tx_recovery_until = 1.0e15;
          rx_cycles(400);
          tx_clock_stopped = 0;
          tx_recovery_until = $realtime + 600.0;
          note("tx_clk running");
        end
      join
      wait_quiet();
      commit_timing(HOP_DELAY_MIN);

      // The same for the extract FIFO, three times. Local frames sampled from
      // just after dux_rst_n falls until just before dux_clk returns must
      // never reach ext.
      repeat (3) begin
        int stop_cycles = random_range(50, 100);
        int reset_cycles = random_range(10, 30);
        int absent_cycles = random_range(100, 700);
        int blocked_before = blocked_messages;
        fork
          send_load(1200, 64, 600, 50, 1);
          begin
            rx_cycles(200);
            dux_clock_stopped = 1;
            dux_recovery_until = 1.0e15;
            note($sformatf("dux_clk stopped, dux_rst_n low %0d cycles later for %0d cycles, dux_clk back %0d cycles after that",
                           stop_cycles, reset_cycles, absent_cycles));
            rx_cycles(stop_cycles);
            fork
              reset_dux_pulse(reset_cycles * rx_period);
              begin
                rx_cycles(5);
                extract_blocked = 1;
              end
            join
            dux_recovery_until = 1.0e15;
            rx_cycles(absent_cycles - 10);
            extract_blocked = 0;
            rx_cycles(10);
            dux_clock_stopped = 0;
            dux_recovery_until = $realtime + 600.0;
            note("dux_clk running");
          end
        join
        wait_quiet();
        note($sformatf("%0d local frames sampled while the extract FIFO had to stay flushed",
                       blocked_messages - blocked_before));
        if (blocked_messages == blocked_before)
          fail("no local frame arrived while the extract FIFO had to stay flushed");
      end
      final_drain();
      check_counters("stopped clock");
    endtask

    // RUN
    task read_build();
      bit [31:0] build;
      axi_read(REG_BUILD, build);
      entry_count = build[7:0];
      if (entry_count < 16 || entry_count > 64) begin
        fail($sformatf("BUILD gives %0d match entries", entry_count));
        entry_count = 16;
      end
      config_rx.entry_count = entry_count;
      config_rx_previous.entry_count = entry_count;
      staged.entry_count = entry_count;
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      if (!$value$plusargs("seed=%d", seed))
        for (int index = 0; index < test_name.len(); index++)
          seed = seed * 31 + test_name[index];
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("scale=%f", length_scale));
      random_seed(seed);
      config_rx = new(32);
      config_rx_previous = new(32);
      staged = new(32);
      clear_rx_counters();
      counter_low[COUNTER_TX_FRAMES] = 0;
      counter_high[COUNTER_TX_FRAMES] = 0;
      counter_low[COUNTER_IDLE_INSERTS] = 0;
      counter_high[COUNTER_IDLE_INSERTS] = 0;
      rate_first_frame = null;
      rate_last_frame = null;

      case (test_name)
        "ppm_plus":       rx_ppm = 100.0;
        "ppm_minus":      rx_ppm = -100.0;
        default:          rx_ppm = 0.0;
      endcase
      offset_clock = rx_ppm != 0.0;
      tx_period = period_ns;
      rx_period = period_ns / (1.0 + rx_ppm * 1.0e-6);
      rx_phase = 1.0 + period_ns * random_range(0, 999) / 1000.0;
      dux_phase = 1.0 + dux_period * random_range(0, 999) / 1000.0;
      case (test_name)
        "workload":  watchdog_us = 1500;
        "ppm_plus":  watchdog_us = 1500;
        "ppm_minus": watchdog_us = 1500;
        "hop_max":   watchdog_us = 1500;
        default:     watchdog_us = 1000;
      endcase
      $display("run %s, seed %0d, rx %0.6f ns, tx %0.3f ns, rx phase %0.3f ns", test_name, seed, rx_period, tx_period,
               rx_phase);

      // reset_rx starts with rx_clk absent across the release
      if (test_name == "reset_rx") begin
        axi_clock_free = 1;
        rx_clock_stopped = 1;
      end
      clocks_run = 1;
      fork
        run_rx_driver();
        run_tx_monitor();
        run_ext_monitor();
        run_ext_ready();
        run_axi_monitor();
        begin
          #(watchdog_us * 1000.0);
          $display("BENCH FAIL watchdog after %0d us in %s", watchdog_us, test_name);
          $finish(0);
        end
      join_none

      // resets released one domain at a time
      if (test_name != "reset_rx") begin
        #(100.0 + random_range(0, 100));
        rx_reset_drive = 1;
        #(random_range(10, 60));
        tx_reset_drive = 1;
        #(random_range(10, 60));
        dux_reset_drive = 1;
        #(random_range(10, 60));
        axi_reset_drive = 1;
        tx_cycles(40);
        checking = 1;
        read_build();
      end

      case (test_name)
        "workload":     test_workload();
        "ppm_plus":     test_ppm();
        "ppm_minus": begin
          test_ppm();
          full_rate_phase();
        end
        "hop_mid":      test_hop(240, 120, 330);
        "hop_max":      test_hop(HOP_DELAY_MAX, HOP_DELAY_MIN, HOP_DELAY_MAX);
        "reset_rx": begin
          absent_clock_phases();
          test_reset_rx();
        end
        "reset_tx_dux": begin
          test_reset_tx_dux();
          stopped_clock_phase();
        end
        "reset_axi":    test_reset_axi();
        "errors": begin
          test_errors();
          overflow_splice_phase();
        end
        "tags":         test_tags();
        "cplane":       test_cplane();
        "axi":          test_axi();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase

      $display("%s: %0d frames forwarded (%0d aborted, %0d cut by idles), %0d messages extracted (%0d ended by a reset), %0d optional items lost, %0d errors",
               test_name, forwarded_frames, aborted_frames, truncated_frames, extracted_messages, reset_word_messages,
               optional_lost, error_count);
      if (error_count != 0)
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
      else
        $display("BENCH PASS");
      $finish(0);
    endtask

  endclass

  tb_bench bench;

  initial begin
    bench = new();
    bench.run();
  end

endmodule
