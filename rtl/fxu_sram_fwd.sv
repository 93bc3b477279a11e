// Forward buffer storage, 512 words of 128 bits in four macros with read capture.
module fxu_sram_fwd (
  input  logic         wr_clock,
  input  logic         wr_en,
  input  logic [8:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_clock,
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [31:0] macro_out [4];
  logic [31:0] unused_dout0 [4];  // port 0 is write-only

  // MACROS
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_0 (
    .clk0   (wr_clock),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data[31:0]),
    .dout0  (unused_dout0[0]),
    .clk1   (rd_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_out[0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_1 (
    .clk0   (wr_clock),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data[63:32]),
    .dout0  (unused_dout0[1]),
    .clk1   (rd_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_out[1])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_2 (
    .clk0   (wr_clock),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data[95:64]),
    .dout0  (unused_dout0[2]),
    .clk1   (rd_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_out[2])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro_3 (
    .clk0   (wr_clock),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data[127:96]),
    .dout0  (unused_dout0[3]),
    .clk1   (rd_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_out[3])
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge of the read cycle, so the
  // word is taken on the next rising edge and is valid one cycle after that.
  always_ff @(posedge rd_clock) begin
    rd_data[31:0] <= macro_out[0];
    rd_data[63:32] <= macro_out[1];
    rd_data[95:64] <= macro_out[2];
    rd_data[127:96] <= macro_out[3];
  end

endmodule
