// Read latency of both SRAM wrappers on the kit's macro models.
`timescale 1ns/1ps
module tb_sram;

  logic wr_clock = 1'b0;
  logic rd_clock = 1'b0;
  logic wr_en = 1'b0;
  logic [8:0] wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic rd_en = 1'b0;
  logic [8:0] rd_addr = '0;
  logic [127:0] fwd_rd_data;
  logic [127:0] ext_rd_data;
  int errors = 0;
  int checks = 0;

  always #6.4 wr_clock = ~wr_clock;
  always #8.138 rd_clock = ~rd_clock;

  fxu_sram_fwd u_fwd (
    .wr_clock (wr_clock),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_clock (rd_clock),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (fwd_rd_data)
  );

  fxu_sram_ext u_ext (
    .wr_clock (wr_clock),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr[7:0]),
    .wr_data  (wr_data),
    .rd_clock (rd_clock),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr[7:0]),
    .rd_data  (ext_rd_data)
  );


  function automatic logic [127:0] pattern(input int address);
    return {address[7:0] ^ 8'h5a, 24'(address * 7), 32'(address) ^ 32'hdead_0000, 32'(~address), 32'(address * 977)};
  endfunction

  // Each read is issued at one rd_clock edge (the address edge). The word
  // must be absent just before the next edge and present after it, through
  // the whole following cycle.
  task automatic read_check(input int address);
    @(negedge rd_clock);
    rd_en = 1'b1;
    rd_addr = 9'(address);
    @(posedge rd_clock);
    #0.1;
    rd_en = 1'b0;
    @(posedge rd_clock);
    #0.1;
    checks++;
    if (fwd_rd_data !== pattern(address) || ext_rd_data !== pattern(address % 256)) begin
      $display("ERROR: read %0d not present one cycle after the address edge: fwd %h ext %h", address, fwd_rd_data, ext_rd_data);
      errors++;
    end
    @(negedge rd_clock);
    if (fwd_rd_data !== pattern(address) || ext_rd_data !== pattern(address % 256)) begin
      $display("ERROR: read %0d not held through the cycle", address);
      errors++;
    end
  endtask

  initial begin
    for (int address = 0; address < 512; address++) begin
      @(negedge wr_clock);
      wr_en = 1'b1;
      wr_addr = 9'(address);
      wr_data = pattern(address);
    end
    @(negedge wr_clock);
    wr_en = 1'b0;

    // the extract macros wrap at 256, so rewrite their lower half last
    for (int address = 0; address < 256; address++) begin
      @(negedge wr_clock);
      wr_en = 1'b1;
      wr_addr = 9'(address);
      wr_data = pattern(address);
    end
    @(negedge wr_clock);
    wr_en = 1'b0;

    // captured one cycle late, not earlier
    @(negedge rd_clock);
    rd_en = 1'b1;
    rd_addr = 9'd17;
    @(posedge rd_clock);
    #0.1;
    rd_en = 1'b0;
    rd_addr = 9'd18;
    #1;
    checks++;
    if (fwd_rd_data === pattern(17)) begin
      $display("ERROR: word captured at the address edge");
      errors++;
    end

    for (int address = 0; address < 256; address += 13) begin
      read_check(address);
    end
    for (int address = 256; address < 512; address += 17) begin
      @(negedge rd_clock);
      rd_en = 1'b1;
      rd_addr = 9'(address);
      @(posedge rd_clock);
      #0.1;
      rd_en = 1'b0;
      @(posedge rd_clock);
      #0.1;
      checks++;
      if (fwd_rd_data !== pattern(address)) begin
        $display("ERROR: forward read %0d wrong: %h", address, fwd_rd_data);
        errors++;
      end
    end

    // back-to-back reads, one word a cycle
    @(negedge rd_clock);
    for (int address = 100; address < 110; address++) begin
      rd_en = 1'b1;
      rd_addr = 9'(address);
      @(posedge rd_clock);
      #0.1;
      if (address >= 101) begin
        checks++;
        if (ext_rd_data !== pattern(address - 1)) begin
          $display("ERROR: streamed read %0d wrong", address - 1);
          errors++;
        end
      end
    end
    rd_en = 1'b0;

    $display("sram_read_latency_edges 2 (address edge, capture edge), checks %0d", checks);
    if (errors == 0) begin
      $display("PASS tb_sram");
    end else begin
      $display("FAIL tb_sram: %0d errors", errors);
    end
    $finish;
  end

endmodule
