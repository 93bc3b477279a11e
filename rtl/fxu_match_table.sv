// eAxC match table: lowest hitting entry gives the frame's action.
module fxu_match_table #(
  parameter int MATCH_ENTRIES = 32
) (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        match_load,
  input  logic [5:0]  match_load_index,
  input  logic        match_load_valid,
  input  logic [15:0] match_load_value,
  input  logic [15:0] match_load_mask,
  input  logic        match_load_forward,
  input  logic        match_load_local,

  input  logic        default_forward,
  input  logic        default_local,

  input  logic [15:0] eaxc,          // compare stage
  input  logic        classify,      // priority stage: the frame carries an eAxC
  output logic        decision_forward,
  output logic        decision_local
);

  // TABLE
  logic [MATCH_ENTRIES-1:0] entry_valid;
  logic [15:0]              entry_value [MATCH_ENTRIES];
  logic [15:0]              entry_mask [MATCH_ENTRIES];
  logic [MATCH_ENTRIES-1:0] entry_forward;
  logic [MATCH_ENTRIES-1:0] entry_local;
  logic                     load_hit;
  logic                     action_load;
  logic [5:0]               action_index;
  logic                     action_forward;
  logic                     action_local;

  assign load_hit = match_load && {1'b0, match_load_index} < 7'(MATCH_ENTRIES);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
        if (load_hit && match_load_index == 6'(entry)) begin
          entry_valid[entry] <= match_load_valid;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      if (load_hit && match_load_index == 6'(entry)) begin
        entry_value[entry] <= match_load_value;
        entry_mask[entry] <= match_load_mask;
      end
    end
  end

  // The actions are read one cycle after the compare, so they are loaded one
  // cycle after the value and mask. Every frame then sees one whole entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      action_load <= 1'b0;
      action_index <= '0;
      action_forward <= 1'b0;
      action_local <= 1'b0;
    end else begin
      action_load <= load_hit;
      if (load_hit) begin
        action_index <= match_load_index;
        action_forward <= match_load_forward;
        action_local <= match_load_local;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      if (action_load && action_index == 6'(entry)) begin
        entry_forward[entry] <= action_forward;
        entry_local[entry] <= action_local;
      end
    end
  end

  // COMPARE
  // The two bytes are compared and registered apart and joined in the
  // priority stage, which keeps the compare stage short after the tag select.
  logic [MATCH_ENTRIES-1:0] hit_low;
  logic [MATCH_ENTRIES-1:0] hit_high;
  logic [MATCH_ENTRIES-1:0] hit_low_q;
  logic [MATCH_ENTRIES-1:0] hit_high_q;
  logic [MATCH_ENTRIES-1:0] hit_q;

  always_comb begin
    for (int entry = 0; entry < MATCH_ENTRIES; entry++) begin
      hit_low[entry] = entry_valid[entry] && ((eaxc[7:0] ^ entry_value[entry][7:0]) & entry_mask[entry][7:0]) == 8'h0;
      hit_high[entry] = ((eaxc[15:8] ^ entry_value[entry][15:8]) & entry_mask[entry][15:8]) == 8'h0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hit_low_q <= '0;
      hit_high_q <= '0;
    end else begin
      hit_low_q <= hit_low;
      hit_high_q <= hit_high;
    end
  end

  assign hit_q = hit_low_q & hit_high_q;

  // PRIORITY
  logic [MATCH_ENTRIES-1:0] lower_hit;
  logic [MATCH_ENTRIES-1:0] winner;
  logic                     any_hit;
  logic                     hit_forward;
  logic                     hit_local;

  always_comb begin
    lower_hit = hit_q << 1;
    for (int span = 1; span < MATCH_ENTRIES; span = span * 2) begin
      lower_hit = lower_hit | (lower_hit << span);
    end
    winner = hit_q & ~lower_hit;
    any_hit = |hit_q;
    hit_forward = |(winner & entry_forward);
    hit_local = |(winner & entry_local);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision_forward <= 1'b1;
      decision_local <= 1'b0;
    end else if (!classify) begin
      decision_forward <= 1'b1;
      decision_local <= 1'b0;
    end else if (any_hit) begin
      decision_forward <= hit_forward;
      decision_local <= hit_local;
    end else begin
      decision_forward <= default_forward;
      decision_local <= default_local;
    end
  end

endmodule
