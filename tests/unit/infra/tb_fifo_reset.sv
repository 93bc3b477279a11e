// Reset handshake of one FIFO: pulse widths, both sides, resets during the handshake and stopped clocks.
`timescale 1ns/1ps
module tb_fifo_reset;

  real a_half = 6.4;
  real b_half = 8.138;
  int seed = 1;
  int random_runs = 2000;

  logic a_clock = 1'b0;
  logic b_clock = 1'b0;
  logic a_raw_reset_n = 1'b1;
  logic b_raw_reset_n = 1'b1;
  logic test_mode = 1'b0;
  logic a_reset_n;
  logic b_reset_n;
  logic a_flush;
  logic b_flush;
  int errors = 0;
  int races = 0;

  // A stopped clock finishes its high phase and stays low
  logic a_run = 1'b1;
  logic b_run = 1'b1;

  always #(a_half) if (a_run || a_clock) a_clock = ~a_clock;
  always #(b_half) if (b_run || b_clock) b_clock = ~b_clock;

  fxu_reset_sync u_a_reset (
    .clock       (a_clock),
    .reset_in_n  (a_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (a_reset_n)
  );

  fxu_reset_sync u_b_reset (
    .clock       (b_clock),
    .reset_in_n  (b_raw_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (b_reset_n)
  );

  fxu_fifo_reset u_dut (
    .a_clock       (a_clock),
    .a_raw_reset_n (a_raw_reset_n),
    .a_reset_n     (a_reset_n),
    .b_clock       (b_clock),
    .b_raw_reset_n (b_raw_reset_n),
    .b_reset_n     (b_reset_n),
    .test_mode     (test_mode),
    .a_flush       (a_flush),
    .b_flush       (b_flush)
  );

  // CHECKERS
  // Each side may drop flush only after the other side has been flushed
  // since its last reset. A side must not drop flush while the other side's
  // reset has been low for more than three of its own cycles (a shorter
  // overlap is the unavoidable race with an asynchronous reset, and the
  // request must then bring the flush back).
  logic b_flushed_since_a_reset = 1'b1;
  logic a_flushed_since_b_reset = 1'b1;
  real a_reset_fall = 0.0;
  real b_reset_fall = 0.0;
  real a_release_time = 0.0;
  real b_release_time = 0.0;

  always @(negedge a_raw_reset_n) begin
    a_reset_fall = $realtime;
    #0.001;
    b_flushed_since_a_reset = b_flush;
  end

  always @(negedge b_raw_reset_n) begin
    b_reset_fall = $realtime;
    #0.001;
    a_flushed_since_b_reset = a_flush;
  end

  always @(posedge b_flush or posedge b_clock) begin
    #0.001;
    if (b_flush) begin
      b_flushed_since_a_reset = 1'b1;
    end
  end

  always @(posedge a_flush or posedge a_clock) begin
    #0.001;
    if (a_flush) begin
      a_flushed_since_b_reset = 1'b1;
    end
  end

  always @(negedge a_flush) begin
    a_release_time = $realtime;
    if (!b_flushed_since_a_reset) begin
      $display("ERROR %0t: a_flush fell before b was flushed after the reset of a", $time);
      errors++;
    end
    if (!b_raw_reset_n) begin
      if ($realtime - b_reset_fall > 6.0 * a_half) begin
        $display("ERROR %0t: a_flush fell while b was held in reset", $time);
        errors++;
      end else begin
        races++;
      end
    end
  end

  always @(negedge b_flush) begin
    b_release_time = $realtime;
    if (!a_flushed_since_b_reset) begin
      $display("ERROR %0t: b_flush fell before a was flushed after the reset of b", $time);
      errors++;
    end
    if (!a_raw_reset_n) begin
      if ($realtime - a_reset_fall > 6.0 * b_half) begin
        $display("ERROR %0t: b_flush fell while a was held in reset", $time);
        errors++;
      end else begin
        races++;
      end
    end
  end

  // A side must not drop flush while the other side's own reset is still
  // asserted, which it stays while that side's clock is stopped. The same
  // race allowance applies from the fall of that reset.
  real a_domain_fall = 0.0;
  real b_domain_fall = 0.0;
  int  held_flushes = 0;

  always @(negedge a_reset_n) a_domain_fall = $realtime;
  always @(negedge b_reset_n) b_domain_fall = $realtime;

  always @(negedge a_flush) begin
    if (!b_reset_n && b_raw_reset_n && $realtime - b_domain_fall > 6.0 * a_half) begin
      $display("ERROR %0t: a_flush fell while b was still in reset after its release", $time);
      errors++;
    end
  end

  always @(negedge b_flush) begin
    if (!a_reset_n && a_raw_reset_n && $realtime - a_domain_fall > 6.0 * b_half) begin
      $display("ERROR %0t: b_flush fell while a was still in reset after its release", $time);
      errors++;
    end
  end

  // Both flushes must fall within this time of the last reset release.
  real timeout_ns = 0.0;
  real worst_handshake = 0.0;
  real worst_skew = 0.0;
  real last_release = 0.0;

  task automatic wait_idle(input string what);
    real start;
    start = $realtime;
    while ((a_flush || b_flush || !a_reset_n || !b_reset_n) && $realtime - start < timeout_ns) begin
      #1;
    end
    if (a_flush || b_flush) begin
      $display("ERROR %0t: %s: handshake did not end (a_flush %b, b_flush %b)", $time, what, a_flush, b_flush);
      errors++;
    end
    if (a_release_time > last_release && b_release_time > last_release) begin
      if ((a_release_time > b_release_time ? a_release_time : b_release_time) - last_release > worst_handshake) begin
        worst_handshake = (a_release_time > b_release_time ? a_release_time : b_release_time) - last_release;
      end
      if ((a_release_time > b_release_time ? a_release_time - b_release_time : b_release_time - a_release_time) > worst_skew) begin
        worst_skew = a_release_time > b_release_time ? a_release_time - b_release_time : b_release_time - a_release_time;
      end
    end
    if (a_release_time > last_release && b_release_time > last_release
        && (a_release_time > b_release_time ? a_release_time - b_release_time : b_release_time - a_release_time)
           > 12.0 * (a_half > b_half ? a_half : b_half)) begin
      $display("ERROR %0t: %s: sides released more than six cycles apart", $time, what);
      errors++;
    end
    #(20.0 * b_half);
    if (a_flush || b_flush) begin
      $display("ERROR %0t: %s: flush raised again without a reset", $time, what);
      errors++;
    end
  endtask

  task automatic pulse_a(input real width);
    a_raw_reset_n = 1'b0;
    #(width);
    a_raw_reset_n = 1'b1;
    last_release = $realtime;
  endtask

  task automatic pulse_b(input real width);
    b_raw_reset_n = 1'b0;
    #(width);
    b_raw_reset_n = 1'b1;
    last_release = $realtime;
  endtask

  task automatic pulse_both(input real width);
    a_raw_reset_n = 1'b0;
    b_raw_reset_n = 1'b0;
    #(width);
    a_raw_reset_n = 1'b1;
    b_raw_reset_n = 1'b1;
    last_release = $realtime;
  endtask

  // report one directed case
  task automatic directed(input string what, input int side, input real width);
    real start;
    #(7.31);
    start = $realtime;
    case (side)
      0: pulse_a(width);
      1: pulse_b(width);
      default: pulse_both(width);
    endcase
    wait_idle(what);
    $display("%-28s handshake ends %7.1f ns after the reset release (a %0.1f, b %0.1f)", what,
             (a_release_time > b_release_time ? a_release_time : b_release_time) - last_release,
             a_release_time - last_release, b_release_time - last_release);
  endtask

  // One side's reset while its clock is stopped: released with the clock
  // still stopped, which starts again later. The other side must stay
  // flushed until then and both must leave together afterwards.
  task automatic stopped_clock(input string what, input int side, input real lead, input real width,
                               input real stop_after_release);
    real start;
    #(5.77);
    if (side == 0) a_run = 1'b0; else b_run = 1'b0;
    #(lead);
    if (side == 0) pulse_a(width); else pulse_b(width);
    #(stop_after_release);
    if ((side == 0 ? b_flush : a_flush) !== 1'b1) begin
      $display("ERROR %0t: %s: the running side is not flushed while the other waits for its clock", $time, what);
      errors++;
    end else begin
      held_flushes++;
    end
    if (side == 0) a_run = 1'b1; else b_run = 1'b1;
    start = $realtime;
    last_release = $realtime;
    wait_idle(what);
    $display("%-28s handshake ends %7.1f ns after the clock restarts (a %0.1f, b %0.1f)", what,
             (a_release_time > b_release_time ? a_release_time : b_release_time) - start,
             a_release_time - start, b_release_time - start);
  endtask

  real width;
  real gap;
  int kind;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("runs=%d", random_runs));
    void'($urandom(seed));
    if ($value$plusargs("a_half=%f", a_half)) begin end
    if ($value$plusargs("b_half=%f", b_half)) begin end
    timeout_ns = 80.0 * (a_half > b_half ? a_half : b_half);

    // power-up with both resets
    a_raw_reset_n = 1'b0;
    b_raw_reset_n = 1'b0;
    #100;
    a_raw_reset_n = 1'b1;
    b_raw_reset_n = 1'b1;
    last_release = $realtime;
    wait_idle("power-up");

    // DIRECTED PULSES
    directed("a 1 ns", 0, 1.0);
    directed("a one cycle", 0, 2.0 * a_half);
    directed("a 1 us", 0, 1000.0);
    directed("b 1 ns", 1, 1.0);
    directed("b one cycle", 1, 2.0 * b_half);
    directed("b 1 us", 1, 1000.0);
    directed("both 1 ns", 2, 1.0);
    directed("both one cycle", 2, 2.0 * b_half);
    directed("both 1 us", 2, 1000.0);
    directed("a 0.2 ns", 0, 0.2);

    // SECOND RESET DURING THE HANDSHAKE, swept over the handshake
    for (int offset = 0; offset < 240; offset++) begin
      for (int second = 0; second < 2; second++) begin
        #(3.17);
        pulse_a(1.0);
        #(0.5 * offset);
        if (second == 0) begin
          pulse_a(1.0);
        end else begin
          pulse_b(1.0);
        end
        wait_idle("second reset");
      end
    end

    // STOPPED CLOCKS, as in the forward and extract FIFO cases
    stopped_clock("b stopped, 256 ns reset", 1, 50.0 * 2.0 * a_half, 256.0, 400.0 * 2.0 * a_half);
    stopped_clock("a stopped, 256 ns reset", 0, 50.0 * 2.0 * b_half, 256.0, 400.0 * 2.0 * b_half);
    stopped_clock("b stopped, 1 ns reset", 1, 75.0 * 2.0 * a_half, 1.0, 100.0 * 2.0 * a_half);
    stopped_clock("a stopped, 1 ns reset", 0, 75.0 * 2.0 * b_half, 1.0, 100.0 * 2.0 * b_half);
    stopped_clock("b stopped, 20 cycle reset", 1, 100.0 * 2.0 * a_half, 40.0 * a_half, 700.0 * 2.0 * a_half);

    // RANDOM SEQUENCES
    for (int run = 0; run < random_runs; run++) begin
      #($urandom_range(0, 40000) / 1000.0);
      for (int step = 0; step < $urandom_range(1, 4); step++) begin
        kind = $urandom_range(0, 9);
        case ($urandom_range(0, 3))
          0: width = 0.3;
          1: width = $urandom_range(500, 40000) / 1000.0;
          2: width = $urandom_range(1, 1500);
          default: width = 1.0;
        endcase
        if (kind < 4) begin
          pulse_a(width);
        end else if (kind < 8) begin
          pulse_b(width);
        end else begin
          pulse_both(width);
        end
        gap = $urandom_range(0, 600000) / 1000.0;
        // now and then one clock stops across the next gap
        if ($urandom_range(0, 7) == 0) begin
          if ($urandom_range(0, 1) == 0) a_run = 1'b0; else b_run = 1'b0;
        end
        #(gap);
        if ($urandom_range(0, 1) == 0) begin
          a_run = 1'b1;
          b_run = 1'b1;
        end
      end
      a_run = 1'b1;
      b_run = 1'b1;
      last_release = $realtime;
      wait_idle("random");
    end

    // TEST MODE: the other side's raw reset does not set the capture flops
    test_mode = 1'b1;
    #100;
    a_raw_reset_n = 1'b0;
    #50;
    if (u_dut.a_seen !== 1'b0) begin
      $display("ERROR: a capture flop set by the raw reset in test mode");
      errors++;
    end
    a_raw_reset_n = 1'b1;

    $display("worst handshake after the last release %0.1f ns, worst release skew %0.1f ns, reset races %0d, flushes held for a stopped clock %0d",
             worst_handshake, worst_skew, races, held_flushes);
    if (errors == 0) begin
      $display("PASS tb_fifo_reset");
    end else begin
      $display("FAIL tb_fifo_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
