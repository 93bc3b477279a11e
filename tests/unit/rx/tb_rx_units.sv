module tb_rx_units;

  logic clock;
  logic reset_n;
  int   failures;

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // C-PLANE REWRITER
  logic [3:0]   hop_advance;
  logic [2:0]   numerology;
  logic         frame_start;
  logic         rewrite_ok;
  logic [2:0]   position;
  logic [23:0]  fields;
  logic [127:0] word_in;
  logic [127:0] word_out;

  fxu_cplane_rewriter u_rewriter (
    .clock       (clock),
    .reset_n     (reset_n),
    .hop_advance (hop_advance),
    .numerology  (numerology),
    .frame_start (frame_start),
    .rewrite_ok  (rewrite_ok),
    .position    (position),
    .fields      (fields),
    .word_in     (word_in),
    .word_out    (word_out)
  );

  // Reference by absolute symbol count, valid for fields within range.
  function automatic logic [23:0] rewritten(input int frame, input int subframe, input int slot, input int symbol,
                                             input int advance, input int mu);
    int slots = 1 << mu;
    int total = (((frame * 10 + subframe) * slots + slot) * 14) + symbol - advance;
    int period = 256 * 10 * slots * 14;
    total = (total + period) % period;
    symbol = total % 14;
    slot = (total / 14) % slots;
    subframe = (total / (14 * slots)) % 10;
    frame = total / (14 * slots * 10);
    return {2'(slot), 6'(symbol), 4'(subframe), 4'(slot >> 2), 8'(frame)};
  endfunction

  task automatic check_rewrite(input int frame, input int subframe, input int slot, input int symbol,
                               input int advance, input int mu, input int place);
    logic [23:0]  expected;
    logic [127:0] word_expected;
    int           byte_position;
    expected = rewritten(frame, subframe, slot, symbol, advance, mu);
    hop_advance = 4'(advance);
    numerology = 3'(mu);
    fields = {2'(slot), 6'(symbol), 4'(subframe), 4'(slot >> 2), 8'(frame)};
    position = 3'(place);
    rewrite_ok = 1'b1;
    frame_start = 1'b1;
    @(posedge clock);
    #1;
    frame_start = 1'b0;
    for (int word = 1; word <= 3; word++) begin
      word_in = {$urandom, $urandom, $urandom, $urandom};
      word_expected = word_in;
      for (int index = 0; index < 3; index++) begin
        byte_position = 4 * place + 31 + index;
        if (byte_position / 16 == word) begin
          word_expected[8*(byte_position % 16) +: 8] = expected[8*index +: 8];
        end
      end
      #1;
      if (word_out !== word_expected) begin
        failures++;
        if (failures < 10) begin
          $display("FAIL rewrite frame %0d subframe %0d slot %0d symbol %0d advance %0d mu %0d position %0d word %0d",
                   frame, subframe, slot, symbol, advance, mu, place, word);
        end
      end
      @(posedge clock);
      #1;
    end
  endtask

  // MATCH TABLE
  localparam int ENTRIES = 32;

  logic        match_load;
  logic [5:0]  match_load_index;
  logic        match_load_valid;
  logic [15:0] match_load_value;
  logic [15:0] match_load_mask;
  logic        match_load_forward;
  logic        match_load_local;
  logic        default_forward;
  logic        default_local;
  logic [15:0] eaxc;
  logic        classify;
  logic        decision_forward;
  logic        decision_local;

  fxu_match_table #(
    .MATCH_ENTRIES (ENTRIES)
  ) u_match_table (
    .clock              (clock),
    .reset_n            (reset_n),
    .match_load         (match_load),
    .match_load_index   (match_load_index),
    .match_load_valid   (match_load_valid),
    .match_load_value   (match_load_value),
    .match_load_mask    (match_load_mask),
    .match_load_forward (match_load_forward),
    .match_load_local   (match_load_local),
    .default_forward    (default_forward),
    .default_local      (default_local),
    .eaxc               (eaxc),
    .classify           (classify),
    .decision_forward   (decision_forward),
    .decision_local     (decision_local)
  );

  logic [ENTRIES-1:0] model_valid;
  logic [15:0]        model_value [ENTRIES];
  logic [15:0]        model_mask [ENTRIES];
  logic [1:0]         model_action [ENTRIES];

  function automatic logic [1:0] model_decision(input logic [15:0] key, input logic matchable);
    if (!matchable) begin
      return 2'b01;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (model_valid[entry] && ((key ^ model_value[entry]) & model_mask[entry]) == 16'h0) begin
        return model_action[entry];
      end
    end
    return {default_local, default_forward};
  endfunction

  task automatic run_match(input int cycles);
    logic [1:0] expected [$];
    logic [15:0] keys [$];
    logic        matchable;
    int          load_in;
    load_in = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // a new key every cycle, with an entry load now and then in between
      eaxc = $urandom_range(3) == 32'd0 ? model_value[$urandom_range(ENTRIES - 1)] ^ 16'($urandom_range(15)) : 16'($urandom);
      matchable = $urandom_range(7) != 0;
      expected.push_back(model_decision(eaxc, matchable));
      keys.push_back(eaxc);
      match_load = 1'b0;
      if (load_in == 0 && $urandom_range(9) == 0) begin
        match_load = 1'b1;
        match_load_index = 6'($urandom_range(ENTRIES + 3));
        match_load_valid = $urandom_range(3) != 0;
        match_load_value = 16'($urandom_range(65535)) & 16'hF0FF;
        match_load_mask = $urandom_range(1) == 32'd1 ? 16'hF000 : 16'hFFF0;
        match_load_forward = 1'($urandom_range(1));
        match_load_local = 1'($urandom_range(1));
        load_in = 3;
      end else if (load_in != 0) begin
        load_in--;
      end
      @(posedge clock);
      #1;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (match_load && match_load_index == 6'(entry)) begin
          model_valid[entry] = match_load_valid;
          model_value[entry] = match_load_value;
          model_mask[entry] = match_load_mask;
          model_action[entry] = {match_load_local, match_load_forward};
        end
      end
      match_load = 1'b0;
      classify = matchable;
      if (cycle >= 1) begin
        if ({decision_local, decision_forward} !== expected[0]) begin
          failures++;
          if (failures < 10) begin
            $display("FAIL match key %h: forward %b local %b, expected %b", keys[0], decision_forward, decision_local, expected[0]);
          end
        end
        void'(expected.pop_front());
        void'(keys.pop_front());
      end
    end
  endtask

  initial begin
    int checked;
    reset_n = 1'b0;
    failures = 0;
    hop_advance = '0;
    numerology = '0;
    frame_start = 1'b0;
    rewrite_ok = 1'b0;
    position = '0;
    fields = '0;
    word_in = '0;
    match_load = 1'b0;
    match_load_index = '0;
    match_load_valid = 1'b0;
    match_load_value = '0;
    match_load_mask = '0;
    match_load_forward = 1'b0;
    match_load_local = 1'b0;
    default_forward = 1'b1;
    default_local = 1'b1;
    eaxc = '0;
    classify = 1'b0;
    model_valid = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      model_value[entry] = '0;
      model_mask[entry] = '0;
      model_action[entry] = '0;
    end
    repeat (2) @(posedge clock);
    #1;
    reset_n = 1'b1;

    checked = 0;
    for (int mu = 0; mu <= 4; mu++) begin
      for (int advance = 0; advance <= 13; advance++) begin
        for (int subframe = 0; subframe < 10; subframe += 3) begin
          for (int slot = 0; slot < (1 << mu); slot++) begin
            for (int symbol = 0; symbol < 14; symbol++) begin
              check_rewrite(advance == 7 ? 0 : (subframe == 0 ? 255 : 97), subframe, slot, symbol, advance, mu, checked % 6);
              checked++;
            end
          end
        end
      end
    end
    $display("rewriter: %0d cases", checked);

    run_match(20000);
    default_local = 1'b0;
    run_match(20000);
    $display("match table: 40000 keys");

    if (failures == 0) begin
      $display("units: PASS");
    end else begin
      $display("units: FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
