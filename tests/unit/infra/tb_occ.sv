// Clock selection and the two capture pulses of the clock controller, on the kit cell models.
`timescale 1ns/1ps
module tb_occ;

  logic functional_clock = 1'b0;
  logic scan_clock = 1'b0;
  logic scan_clock_run = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic reset_n = 1'b0;
  logic clock_out;
  int errors = 0;
  int out_edges = 0;
  int functional_edges = 0;
  real last_rise = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real last_fall = 0.0;

  always #6.4 functional_clock = ~functional_clock;

  always begin
    #25;
    if (scan_clock_run) begin
      scan_clock = ~scan_clock;
    end else begin
      scan_clock = 1'b0;
    end
  end

  fxu_occ u_occ (
    .functional_clock (functional_clock),
    .scan_clock       (scan_clock),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reset_n          (reset_n),
    .clock_out        (clock_out)
  );

  // pulse widths, to catch glitches and clipped pulses
  always @(posedge clock_out) begin
    out_edges++;
    if ($realtime - last_fall < shortest_low && last_fall > 0.0) begin
      shortest_low = $realtime - last_fall;
    end
    last_rise = $realtime;
  end

  always @(negedge clock_out) begin
    if ($realtime - last_rise < shortest_high) begin
      shortest_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  always @(posedge functional_clock) begin
    functional_edges++;
  end

  task automatic expect_edges(input string what, input int expected);
    if (out_edges != expected) begin
      $display("ERROR: %s: %0d clock_out edges, expected %0d", what, out_edges, expected);
      errors++;
    end
  endtask

  int first_pulse_edge;
  int fall_edge;

  initial begin
    #30;
    reset_n = 1'b1;

    // FUNCTIONAL MODE
    #3;
    out_edges = 0;
    functional_edges = 0;
    #1280;
    expect_edges("func", functional_edges);

    // SHIFT MODE
    scan_en = 1'b1;
    test_mode = 1'b1;
    #100;
    scan_clock_run = 1'b1;
    out_edges = 0;
    #1000;
    expect_edges("shift", 20);
    scan_clock_run = 1'b0;
    #60;

    // CAPTURE, scan_en falling at many phases of the functional clock
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    for (int trial = 0; trial < 24; trial++) begin
      #(0.53 * trial);
      out_edges = 0;
      scan_en = 1'b0;
      fall_edge = functional_edges;
      first_pulse_edge = -1;
      fork
        begin
          @(posedge clock_out);
          first_pulse_edge = functional_edges - fall_edge;
        end
        begin
          #400;
        end
      join_any
      #400;
      expect_edges("capture", 2);
      if (trial == 0) begin
        $display("capture_first_pulse_after_fall %0d functional edges", first_pulse_edge);
      end
      scan_en = 1'b1;
      #100;
      scan_clock_run = 1'b1;
      out_edges = 0;
      #200;
      scan_clock_run = 1'b0;
      #60;
      expect_edges("shift between captures", 4);
    end
    if (shortest_high < 6.3 || shortest_low < 6.3) begin
      $display("ERROR: clipped pulse, shortest high %0.3f ns, shortest low %0.3f ns", shortest_high, shortest_low);
      errors++;
    end

    // CAPTURE with the controller in reset gives no pulse
    reset_n = 1'b0;
    out_edges = 0;
    scan_en = 1'b0;
    #500;
    expect_edges("capture in reset", 0);

    if (errors == 0) begin
      $display("PASS tb_occ");
    end else begin
      $display("FAIL tb_occ: %0d errors", errors);
    end
    $finish;
  end

endmodule
