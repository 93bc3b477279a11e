// Reset handshake between the two clock domains of one FIFO.
//
// Both directions follow the same sequence. Shown for a reset of side A, with
// side B flushing on its behalf (swap a and b for the other direction):
//
//   step  side A (reset)                          side B (peer)
//   ----  --------------------------------------  -------------------------------------
//   0     a_busy 0, a_flush 0                     a_seen 0, b_flush 0
//   1     a_raw_reset_n low: a_busy 1, a_flush 1  a_seen set asynchronously
//         (through a_reset_n)
//   2     held in reset                           a_seen synchronized: b_flush 1
//   3                                             b_flush high for a cycle and
//                                                 a_raw_reset_n high: a_seen cleared
//                                                 (acknowledge)
//   4     (in reset or settling)                  a_seen 0 synchronized, b_flush held
//                                                 by a_busy
//   5     out of reset for two cycles, a_seen 0
//         synchronized: a_busy 0
//   6     a_flush 0                               a_busy 0 synchronized: b_flush 0
//
// The acknowledge is the clearing of the capture flop itself. The flop is set
// by the raw reset and cleared only while B is flushed, so any 0 that A
// samples after its own reset means B was flushed after that reset began, and
// an acknowledge from an earlier handshake can never release A. B clears it
// only once its own synchronizer holds the 1, so the flush that follows
// covers the request and no late copy of it raises a second flush. a_settle
// holds off the check until a_seen_echo carries a sample taken after the
// release, because the synchronizer resets to 0.
//
// B keeps its flush until it has seen a_busy fall. a_busy is held set by
// a_reset_n, which stays asserted while A's clock is stopped, so B can't
// leave the flush before A runs again, however early the raw reset was
// released. The hold only ever extends a flush, and a flush never waits on
// the peer's flush falling, so no order of resets and clock starts locks up.
//
// In test mode the capture flops lose their asynchronous set, so every
// register here is an ordinary flop of its own domain that scan loads and
// observes, the flush outputs included.
module fxu_fifo_reset (
  input  logic a_clock,
  input  logic a_raw_reset_n,
  input  logic a_reset_n,
  input  logic b_clock,
  input  logic b_raw_reset_n,
  input  logic b_reset_n,
  input  logic test_mode,
  output logic a_flush,
  output logic b_flush
);

  logic       a_seen_set_n;
  logic       b_seen_set_n;

  logic       b_seen;       // in A: capture of B's raw reset
  logic       b_seen_sync;  // B's request, in A
  logic       a_seen_echo;  // acknowledge of A's reset, in A
  logic [1:0] a_settle;
  logic       a_busy;       // A reset and not yet acknowledged
  logic       b_busy_sync;  // B's busy, in A

  logic       a_seen;       // in B: capture of A's raw reset
  logic       a_seen_sync;  // A's request, in B
  logic       b_seen_echo;  // acknowledge of B's reset, in B
  logic [1:0] b_settle;
  logic       b_busy;       // B reset and not yet acknowledged
  logic       a_busy_sync;  // A's busy, in B

  assign a_seen_set_n = a_raw_reset_n | test_mode;
  assign b_seen_set_n = b_raw_reset_n | test_mode;

  // SIDE A

  always_ff @(posedge a_clock or negedge b_seen_set_n) begin
    if (!b_seen_set_n) begin
      b_seen <= 1'b1;
    end else if (b_seen_sync && a_flush) begin
      b_seen <= 1'b0;
    end
  end

  fxu_sync u_b_seen_sync (
    .clock    (a_clock),
    .reset_n  (a_reset_n),
    .async_in (b_seen),
    .sync_out (b_seen_sync)
  );

  fxu_sync u_a_seen_echo (
    .clock    (a_clock),
    .reset_n  (a_reset_n),
    .async_in (a_seen),
    .sync_out (a_seen_echo)
  );

  fxu_sync u_b_busy_sync (
    .clock    (a_clock),
    .reset_n  (a_reset_n),
    .async_in (b_busy),
    .sync_out (b_busy_sync)
  );

  always_ff @(posedge a_clock or negedge a_reset_n) begin
    if (!a_reset_n) begin
      a_settle <= 2'b00;
      a_busy <= 1'b1;
      a_flush <= 1'b1;
    end else begin
      a_settle <= {a_settle[0], 1'b1};
      if (a_settle[1] && !a_seen_echo) begin
        a_busy <= 1'b0;
      end
      a_flush <= a_busy | b_seen_sync | b_busy_sync;
    end
  end

  // SIDE B

  always_ff @(posedge b_clock or negedge a_seen_set_n) begin
    if (!a_seen_set_n) begin
      a_seen <= 1'b1;
    end else if (a_seen_sync && b_flush) begin
      a_seen <= 1'b0;
    end
  end

  fxu_sync u_a_seen_sync (
    .clock    (b_clock),
    .reset_n  (b_reset_n),
    .async_in (a_seen),
    .sync_out (a_seen_sync)
  );

  fxu_sync u_b_seen_echo (
    .clock    (b_clock),
    .reset_n  (b_reset_n),
    .async_in (b_seen),
    .sync_out (b_seen_echo)
  );

  fxu_sync u_a_busy_sync (
    .clock    (b_clock),
    .reset_n  (b_reset_n),
    .async_in (a_busy),
    .sync_out (a_busy_sync)
  );

  always_ff @(posedge b_clock or negedge b_reset_n) begin
    if (!b_reset_n) begin
      b_settle <= 2'b00;
      b_busy <= 1'b1;
      b_flush <= 1'b1;
    end else begin
      b_settle <= {b_settle[0], 1'b1};
      if (b_settle[1] && !b_seen_echo) begin
        b_busy <= 1'b0;
      end
      b_flush <= b_busy | a_seen_sync | a_busy_sync;
    end
  end

endmodule
