// CRC-32 check of received frames, sixteen bytes a cycle.
module fxu_rx_fcs (
  input  logic         clock,
  input  logic         reset_n,
  input  logic [127:0] word,
  input  logic [15:0]  lanes,
  input  logic [15:0]  invert,
  input  logic         init,
  input  logic         check,
  input  logic [3:0]   check_lane,
  input  logic         aux,
  input  logic [2:0]   aux_lanes,
  output logic         bad
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

  // Dependency of each state bit on the 128 data bits (low part) and the 32
  // state bits (high part) after one word, found by running the serial CRC
  // on dependency masks.
  function automatic logic [32*160-1:0] step_matrix();
    logic [159:0] depend [32];
    logic [159:0] feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      depend[bit_index] = 160'h1 << (128 + bit_index);
    end
    for (int data_index = 0; data_index < 128; data_index++) begin
      feedback = depend[0] ^ (160'h1 << data_index);
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        depend[bit_index] = depend[bit_index+1];
      end
      depend[31] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (POLYNOMIAL[bit_index]) begin
          depend[bit_index] = depend[bit_index] ^ feedback;
        end
      end
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      step_matrix[160*bit_index +: 160] = depend[bit_index];
    end
  endfunction

  // Register value of a good frame followed by zero bytes up to lane 15.
  function automatic logic [31:0] residue_after(input int zero_bytes);
    logic [31:0] value;
    value = RESIDUE;
    for (int step = 0; step < 8 * zero_bytes; step++) begin
      value = value[0] ? (value >> 1) ^ POLYNOMIAL : value >> 1;
    end
    return value;
  endfunction

  localparam logic [32*160-1:0] MATRIX = step_matrix();

  // DATA IN
  logic [127:0] masked;
  logic [23:0]  aux_data;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      masked[8*lane +: 8] = (word[8*lane +: 8] & {8{lanes[lane]}}) ^ {8{invert[lane]}};
    end
    for (int lane = 0; lane < 3; lane++) begin
      aux_data[8*lane +: 8] = word[8*lane +: 8] & {8{aux_lanes[lane]}};
    end
  end

  // STEP
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] data_term;
  logic [31:0] aux_term;
  logic [31:0] next_state;
  logic [31:0] residue_table [16];

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_step
    localparam logic [159:0] ROW = MATRIX[160*bit_index +: 160];
    assign data_term[bit_index] = ^(masked & ROW[127:0]);
    assign aux_term[bit_index] = ^(aux_data & ROW[23:0]);
    assign state_term[bit_index] = ^(state & ROW[159:128]);
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_residue
    assign residue_table[lane] = residue_after(16 - lane);
  end

  assign next_state = (init ? 32'h0 : state_term) ^ data_term;

  // CHECK
  // The frame's last data byte is in a lane below check_lane, and the lanes
  // from check_lane up were processed as zeros.
  logic [31:0] check_value;
  logic [3:0]  check_lane_q;
  logic        check_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= '0;
      check_value <= '0;
      check_lane_q <= '0;
      check_q <= 1'b0;
      bad <= 1'b0;
    end else begin
      state <= next_state;
      check_value <= aux ? state_term ^ aux_term : next_state;
      check_lane_q <= check_lane;
      check_q <= check;
      bad <= check_q && check_value != residue_table[check_lane_q];
    end
  end

endmodule
