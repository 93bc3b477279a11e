// Extract FIFO reader with prefetch, skid buffer and the valid/ready stream.
module fxu_ext_reader (
  input  logic         dux_clock,
  input  logic         dux_reset_n,
  output logic         ext_rd_en,
  output logic [7:0]   ext_rd_addr,
  input  logic [127:0] ext_rd_data,
  output logic [8:0]   ext_rptr_gray,
  input  logic [8:0]   ext_wptr_gray,
  output logic [7:0]   ext_map_rd_addr,
  input  logic         ext_map_end,
  input  logic         ext_map_error,
  input  logic         ext_flush_dux,
  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [127:0] ext_data,
  output logic         ext_start,
  output logic         ext_end,
  output logic         ext_error
);

  // A read issued at one edge arrives two edges later (macro, then the capture
  // register beside it). Four credits cover those two cycles, the output
  // register and the cycle the credit takes to return, so the backlog drains
  // at one word a cycle without ready in the issue path.
  localparam int CREDITS = 4;
  localparam int SKID_DEPTH = 3;

  logic [8:0]   wptr_sync;
  logic [8:0]   write_ptr_next;
  logic [8:0]   write_ptr;     // published words, binary
  logic [8:0]   read_ptr;      // next word to read
  logic [2:0]   credits_used;
  logic         issue;
  logic         issued;        // address taken by the macros at the last edge
  logic         arriving;      // word in ext_rd_data, map bits registered
  logic         arrive_end;
  logic         arrive_error;
  logic         expect_start;
  logic [130:0] arrive_word;   // start, end, error, data

  logic [130:0] skid_word [SKID_DEPTH];
  logic [1:0]   skid_count;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic [130:0] next_word;

  logic         transfer;
  logic         output_free;
  logic         port_open;     // a message is open on the port
  logic         open_after;
  logic         abort_due;
  logic         abort_load;
  logic         normal_load;

  // WRITE POINTER
  fxu_sync #(
    .WIDTH (9)
  ) u_wptr_sync (
    .clock    (dux_clock),
    .reset_n  (dux_reset_n),
    .async_in (ext_wptr_gray),
    .sync_out (wptr_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_ptr_next[i] = ^(wptr_sync >> i);
    end
  end

  // READ ISSUE
  assign credits_used = {2'b00, issued} + {2'b00, arriving} + {1'b0, skid_count} + {2'b00, ext_valid};
  assign issue = (read_ptr != write_ptr) && (credits_used < 3'(CREDITS)) && !ext_flush_dux;

  assign ext_rd_en = issue;
  assign ext_rd_addr = read_ptr[7:0];

  always_ff @(posedge dux_clock or negedge dux_reset_n) begin
    if (!dux_reset_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      issued <= 1'b0;
      arriving <= 1'b0;
      ext_rptr_gray <= '0;
      ext_map_rd_addr <= '0;
      arrive_end <= 1'b0;
      arrive_error <= 1'b0;
    end else begin
      if (ext_flush_dux) begin
        write_ptr <= '0;
        read_ptr <= '0;
        issued <= 1'b0;
        arriving <= 1'b0;
      end else begin
        write_ptr <= write_ptr_next;
        read_ptr <= read_ptr + 9'(issue);
        issued <= issue;
        arriving <= issued;
      end
      ext_rptr_gray <= read_ptr ^ (read_ptr >> 1);
      ext_map_rd_addr <= read_ptr[7:0];
      arrive_end <= ext_map_end;
      arrive_error <= ext_map_error;
    end
  end

  // MESSAGE START
  always_ff @(posedge dux_clock or negedge dux_reset_n) begin
    if (!dux_reset_n) begin
      expect_start <= 1'b1;
    end else if (ext_flush_dux) begin
      expect_start <= 1'b1;
    end else if (arriving) begin
      expect_start <= arrive_end;
    end
  end

  assign arrive_word = {expect_start, arrive_end, arrive_end & arrive_error, ext_rd_data};

  // SKID BUFFER
  assign transfer = ext_valid & ext_ready;
  assign output_free = !ext_valid || ext_ready;
  assign normal_load = output_free && !abort_due && !ext_flush_dux && (skid_count != 2'd0 || arriving);
  assign skid_pop = normal_load && skid_count != 2'd0;
  assign skid_push = arriving && !ext_flush_dux && !(normal_load && skid_count == 2'd0);
  assign next_word = (skid_count != 2'd0) ? skid_word[skid_head] : arrive_word;

  always_ff @(posedge dux_clock or negedge dux_reset_n) begin
    if (!dux_reset_n) begin
      skid_count <= 2'd0;
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
    end else if (ext_flush_dux) begin
      skid_count <= 2'd0;
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_head + 2'd1;
      end
    end
  end

  always_ff @(posedge dux_clock) begin
    if (skid_push) begin
      skid_word[skid_tail] <= arrive_word;
    end
  end

  // FLUSH ABORT
  // A word already offered must still move, so the abort word follows it
  // when that word leaves a message open on the port.
  assign open_after = transfer ? !ext_end : port_open;
  assign abort_load = abort_due && output_free && open_after;

  always_ff @(posedge dux_clock or negedge dux_reset_n) begin
    if (!dux_reset_n) begin
      port_open <= 1'b0;
      abort_due <= 1'b0;
    end else begin
      port_open <= open_after;
      abort_due <= ext_flush_dux || (abort_due && !output_free);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge dux_clock or negedge dux_reset_n) begin
    if (!dux_reset_n) begin
      ext_valid <= 1'b0;
      ext_start <= 1'b0;
      ext_end <= 1'b0;
      ext_error <= 1'b0;
    end else if (abort_load) begin
      ext_valid <= 1'b1;
      ext_start <= 1'b0;
      ext_end <= 1'b1;
      ext_error <= 1'b1;
    end else if (normal_load) begin
      ext_valid <= 1'b1;
      ext_start <= next_word[130];
      ext_end <= next_word[129];
      ext_error <= next_word[128];
    end else if (transfer) begin
      ext_valid <= 1'b0;
    end
  end

  always_ff @(posedge dux_clock) begin
    if (abort_load) begin
      ext_data <= '0;
    end else if (normal_load) begin
      ext_data <= next_word[127:0];
    end
  end

endmodule
