// C-plane rewrite: the forwarded time reference less the hop advance.
module fxu_cplane_rewriter (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [3:0]   hop_advance,
  input  logic [2:0]   numerology,

  input  logic         frame_start,     // start word in the writer stage
  input  logic         rewrite_ok,
  input  logic [2:0]   position,        // start column plus VLAN tags
  input  logic [23:0]  fields,          // application header bytes 1 to 3

  input  logic [127:0] word_in,         // writer stage, as received
  output logic [127:0] word_out
);

  // ARITHMETIC
  logic [7:0] frame_id;
  logic [3:0] subframe;
  logic [5:0] slot;
  logic [5:0] symbol;
  logic [5:0] advance;
  logic [5:0] slot_last;
  logic       symbol_borrow;
  logic       slot_borrow;
  logic       subframe_borrow;
  logic [5:0] new_symbol;
  logic [5:0] new_slot;
  logic [3:0] new_subframe;
  logic [7:0] new_frame_id;

  always_comb begin
    frame_id = fields[7:0];
    subframe = fields[15:12];
    slot = {fields[11:8], fields[23:22]};
    symbol = fields[21:16];
    advance = {2'b00, hop_advance};
    slot_last = 6'((7'd1 << numerology) - 7'd1);

    symbol_borrow = symbol < advance;
    slot_borrow = symbol_borrow && slot == 6'd0;
    subframe_borrow = slot_borrow && subframe == 4'd0;

    new_symbol = symbol_borrow ? symbol + 6'd14 - advance : symbol - advance;
    if (!symbol_borrow) begin
      new_slot = slot;
    end else if (slot == 6'd0) begin
      new_slot = slot_last;
    end else begin
      new_slot = slot - 6'd1;
    end
    if (!slot_borrow) begin
      new_subframe = subframe;
    end else if (subframe == 4'd0) begin
      new_subframe = 4'd9;
    end else begin
      new_subframe = subframe - 4'd1;
    end
    new_frame_id = subframe_borrow ? frame_id - 8'd1 : frame_id;
  end

  // PATCH CONTEXT
  // Loaded as the start word leaves the writer stage; the three bytes lie in
  // the next three words.
  logic        patch_valid;
  logic [23:0] patch_bytes;
  logic [2:0]  patch_position;
  logic [1:0]  patch_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      patch_valid <= 1'b0;
      patch_bytes <= '0;
      patch_position <= '0;
      patch_word <= '0;
    end else if (frame_start) begin
      patch_valid <= rewrite_ok;
      patch_bytes <= {new_slot[1:0], new_symbol, new_subframe, new_slot[5:2], new_frame_id};
      patch_position <= position;
      patch_word <= 2'd1;
    end else if (patch_word == 2'd3) begin
      patch_valid <= 1'b0;
      patch_word <= 2'd0;
    end else if (patch_word != 2'd0) begin
      patch_word <= patch_word + 2'd1;
    end
  end

  // PATCH
  // Byte i sits 4 * position + 31 + i bytes after the start word's lane 0.
  // Each lane is selected by a constant part-select, so every tool reads the
  // same multiplexer.
  logic [5:0] target [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      target[index] = 6'd31 + 6'(index) + {1'b0, patch_position, 2'b00};
    end
  end

  always_comb begin
    word_out = word_in;
    for (int lane = 0; lane < 16; lane++) begin
      for (int index = 0; index < 3; index++) begin
        if (patch_valid && target[index] == {patch_word, 4'(lane)}) begin
          word_out[8*lane +: 8] = patch_bytes[8*index +: 8];
        end
      end
    end
  end

endmodule
