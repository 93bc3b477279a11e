Dunlin-FXU verification
=======================

The top-level testbench ``dunlin_fxu_tb`` (tb/dunlin_fxu_tb.sv) drives
``dunlin_fxu`` at its ports only and checks every output against a reference
model written from the specification and the interface document. The model is
the package ``fxu_model_pkg`` (model/fxu_model_pkg.sv). It holds the CRC-32,
frame classification, the match table, the C-plane rewrite, the frame verdict,
the bytes that must leave at ``tx_data`` and ``ext_data`` for each received
frame, and the latency bounds. The two SRAM macros are simulated by our own
behavioural models (tb/models), with the kit model's ports and timing but
without its message on every access.

We build with ``verilator --binary --timing`` and run every test with
``tb/run.sh``, which prints one line per run and ``N passed, N failed``. One
test is selected with ``+test=NAME``. Each run has a fixed seed derived from
its name (``+seed=N`` overrides it), its own watchdog, and prints
``BENCH PASS`` as its last line only when every check passed. The bench keeps
its own random generator, so a run repeats whatever seed the simulator gives
``$urandom``.

Stimulus and sampling
---------------------

Every input changes 1 ns after a rising edge of its clock, and every output is
sampled half a cycle after the edge that launched it. AXI outputs are sampled
6.4 ns before the next rising edge of ``axi_clk``, because ``axi_clk`` falls
together with a rising edge of ``tx_clk``.

========= ======================== =============================================
Clock     Period                   Notes
========= ======================== =============================================
rx_clk    ``+period_ns``           random phase, scaled by 1 +/- 100 ppm in the
                                   ppm runs
tx_clk    ``+period_ns``
axi_clk   twice tx_clk             rises with every other rising edge of tx_clk
dux_clk   16.276 ns                random phase
scan_clk  50 ns                    ``test_mode``, ``scan_en``, ``scan_in`` held
                                   at 0
========= ======================== =============================================

All resets are low at time zero and are released one domain at a time. No
output is judged until 40 tx_clk cycles after the last release.

The receive stream is built byte by byte. A frame starts at the next lane
that is a multiple of four after at least 12 gap bytes (counted from /T/), so
the start lane rotates as on a real link, and a frame cut by Start before
Terminate is padded to a column boundary so that the next /S/ follows its last
byte. A one-word fragment starts in lane 0.

Checks
------

For each frame whose /S/ word is sampled out of reset, the bench derives the
outcome from the rx shadows as the model holds them at that edge. Around a
commit the frame is judged against the old and the new contents, and either
outcome passes.

======================== ===========================================================
Output                   Checked
======================== ===========================================================
``tx_data``, ``tx_ctrl`` every forwarded frame in order, every byte between /S/ and
                         /T/, the regenerated or stomped FCS, /S/ only in lanes 0,
                         4, 8 and 12, /I/ in every lane outside a frame, a gap of
                         at least 5 bytes (4 after a cut frame), all /I/ during
                         ``tx_rst_n``, and the latency against the hop delay
``ext_*``                every message in order, its words, its bytes up to
                         4 + payload size, ``ext_start``, ``ext_end`` and
                         ``ext_error``, the hold rule while ``ext_ready`` is low,
                         ``ext_error`` only with ``ext_end``, ``ext_valid`` low
                         during ``dux_rst_n``
AXI                      OKAY responses, valid held until the handshake, read data
                         held, every ready and valid low during ``axi_rst_n``
counters                 each counter within the bounds that the bench counts, read
                         once traffic has stopped
======================== ===========================================================

The latency of a frame is the time from the rx_clk edge that samples its /S/
word to the tx_clk edge after which ``tx_data`` holds it, in units of
``+period_ns`` rounded to the nearest cycle. A design whose stages add up to
the 16 cycles of the latency budget measures 16 at *H* = 16. It must lie in
*H* - 1 to *H* + 1, or *H* - 1 to *H* + 2 in the ppm runs.

A change of *H* is judged as the specification's section on hop delay and
latency states it:

- A frame already stored when the change is committed keeps its order and
  content. Its latency may drop to the new delay and may grow by the raise,
  so its bounds become the lower of the two delays and its old upper bound
  plus the raise.
- A frame sampled after the change is held to the span of the delays in force
  since the last settled one. The first such frame that leaves within the
  new window shows that the occupancy has reached the new threshold, and from
  then on every frame is held to the new window.
- Every frame sampled after a deadline is held to the new window as well, so
  a change that never settles fails.

The deadline follows from the read decision and the column deletion:

- A raise by *R* is reached by inserting idle words, one per cycle, from the
  first word boundary outside a frame that the reader meets. A gap of 36
  bytes or more keeps such a boundary after the writer's deletions (at most
  one column per word), and the reader meets it at most the larger delay plus
  2 cycles after it arrives. The deadline is that gap's arrival plus
  *R* + the larger delay + 34 cycles.
- A lowering by *L* needs 4 *L* deleted columns, at most one per rx word. The
  bench counts the rx words that hold a deletable column (four /I/ outside a
  frame with at least five bytes of the gap before them) and allows
  4 *L* + 8 of them, then 16 rx cycles for the writer's pipeline.

After a change that interrupts one still settling, *R* and *L* are taken from
the span of all delays since the last settled one. The forward FIFO test
treats a full FIFO the same way, as a lowering from *H* + 512.

A reset makes the frames and messages in flight optional. Depending on the
reset, a forwarded frame may also end with the abort word or stop with idles,
and a message may end with the zero word that ``rx_rst_n`` adds. Frames that
start within 600 ns of the release are optional too. Anything that does
appear must still match the model, and every later frame must be exact.

Runs
----

============== ====================================================================
Run            Content
============== ====================================================================
workload       *H* = 16, minimum gap, 75% of the words on local streams with
               frames up to 1,518 bytes and one of 9,000 bytes. A drain phase
               holds ``ext_ready`` low for a backlog of about 190 words, then
               measures its drain. A last phase adds back-pressure and dropped
               streams.
ppm_plus       rx_clk 100 ppm fast: 5,000 back-to-back 76-byte frames (exactly
               six words each, so no whole idle word exists), then the workload
               mix. At least three column deletions are required.
ppm_minus      The same with rx_clk 100 ppm slow. At least one inserted idle word
               is required. A second phase sends about 48,000 words of
               back-to-back frames of 76 to 1,500 bytes (12 modulo 16) from lane
               12 at the minimum gap, so that every gap lies inside one word.
               Every frame of that phase must leave whole within *H* - 1 to
               *H* + 2 and none may be aborted.
hop_mid        *H* = 240 with sparse frames and a burst, then changes to 120 and
               to 330 while frames are in flight, and a last lowering to 120
               with gaps long enough to finish it.
hop_max        *H* = 469 with sparse frames and a burst, then changes to 16 and
               back to 469 before the lowering has finished, and a last lowering
               to 16 with gaps long enough to finish it. After each of the last
               two changes at least three frames must be held to the new
               window.
reset_rx       ``rx_rst_n`` for 1 ns, one cycle and 1 us in mid-frame. A frame
               starts in the first cycle after the longer pulses. During the
               1 us pulse a frame is sent (and must be discarded), RX_FRAMES must
               read 0, STATUS must show the reset and a timing commit must still
               complete. Frames after recovery use the cleared table until it
               is loaded again. Before these pulses the run starts with rx_clk,
               and then tx_clk, absent across the release of the resets in
               random order. STATUS must show that domain in reset, and a
               counter read (0) and two COMMIT writes (abandoned, busy clear)
               must be answered within 24 axi_clk cycles. Traffic is checked in
               full once the clock starts.
reset_tx_dux   ``tx_rst_n`` and ``dux_rst_n``, each for 1 ns, one cycle and 1 us
               in mid-frame and mid-message. The 1 us ``tx_rst_n`` pulse follows
               a commit of *H* = 40, and frames after it must leave at 16,
               because the reset clears the tx shadow. A last phase releases a
               reset while that side's clock is stopped: ``tx_rst_n`` with
               tx_clk stopped (frames after the restart within *H* - 1 to
               *H* + 1), and three ``dux_rst_n`` rounds with dux_clk stopped (no
               message of a frame that arrived before dux_clk ran again may
               reach the extract stream).
reset_axi      ``axi_rst_n`` right after a COMMIT has been answered (1 ns, two
               tx_clk cycles, 1 us), the first access right after the release,
               staging reset values, and an access abandoned by the reset.
errors         wrong FCS, runts, /E/, /I/ and /S/ inside a frame, /S/ in the
               preamble, Start before Terminate at the minimum gap, one-word
               fragments with /T/ in lanes 4, 10, 13 and 14, /S/ in a bad lane
               of a gap, a full forward FIFO and a full extract FIFO. The
               forward FIFO fills while tx_clk is stopped for 1,000 cycles half
               way through a 1,500-byte frame. Only idle words are discarded,
               so the frame must leave intact, FWD_OVERFLOWS must lie in 1 to
               1,000, and the latency must return to *H*. A last phase sends 300
               to 500-byte frames at 95% load while tx_clk stops three times
               for about 700 cycles, then a 9,000-byte frame that loses only
               middle words. A frame that lost words must leave cut or with a
               bad FCS, never with a good one, and every frame with a good FCS
               must match one that was sent.
tags           0, 1 and 2 VLAN tags and a third TPID, local-only and dropped
               frames between forwarded ones at the minimum gap, every start
               lane, and back-pressure.
cplane         the rewrite for numerologies 0 to 4 and hop advances 0, 1, 3, 7 and 13 with
               borrows at symbol, slot, subframe and frame, fields out of range,
               a frame that ends inside the application header, and every
               default action.
axi            reset values, clamping, reserved bits, byte strobes, AW and W in
               either order, a write and a read of one register in one cycle,
               unmapped addresses, match commits during traffic, a COMMIT while
               busy, entries at or above MATCH_ENTRIES, and counter reads while
               counting. Every entry is then loaded with its own value and an
               action other than the default, the last one is invalidated with
               mask 0, and then all of them are invalidated, with a frame to
               each entry after each step. A capture phase ends the run (below).
============== ====================================================================

The capture phase raises ``test_mode`` with ``scan_en`` low while a stored
frame is half way out at *H* = 100. For 20 tx_clk cycles ``tx_data`` must hold
still, and a frame sent on ``rx_data`` meanwhile must never be received.
``scan_en`` is then raised for 20 ns while ``scan_clk`` is low. After it falls,
``tx_data`` must change exactly twice, each time at a rising edge of tx_clk,
and the two words must continue the frame. ``test_mode`` then falls and the
frame must complete. Modes change only while rx_clk, tx_clk and scan_clk are
all low, so that no clock mux makes an edge of its own.

The workload run prints the figures that the goals use:

=================== ========================================================
Figure              Meaning
=================== ========================================================
``latency_cycles``  largest latency of a forwarded frame at *H* = 16
``forward_words``   tx words that are not all /I/, from the /S/ word of the
                    first frame of the sustained burst to the /T/ word of its
                    last
``forward_cycles``  tx_clk cycles over the same span
``extract_words``   words of the drain backlog
``extract_cycles``  dux_clk cycles from the backlog's first word to its last
``extract_drops``   messages that did not leave intact at ``ext_*``
=================== ========================================================

Coverage of the review findings and rules
-----------------------------------------

Each entry below names the run that fails on a design without the fix.

=================================================== ===============================
Finding or rule                                     Run
=================================================== ===============================
hop delay counted in time, not stored words         hop_mid, hop_max
idle columns follow +100 ppm at the minimum gap     ppm_plus, ppm_minus
match decided before word 0 is written (two tags)   tags
extract pointer advances one word at a time         workload (back-to-back
                                                    messages, drain), errors
cut-through extraction of large messages            workload
per-side reset handshake of each FIFO               reset_rx, reset_tx_dux
configuration in shadows, AXI reset alone           reset_axi
capture-mode tx_clk to axi_clk paths                not a bench matter (signoff
                                                    timing and crossings)
read-address pins and clock roots                   not a bench matter (floorplan
                                                    check, clock report)
every Start lane accepted and sent                  tags, ppm_plus
column deletion keeps a 5-byte gap                  ppm_plus
separate start and end maps                         errors (one-word fragments)
Start before Terminate ends on the previous column  errors
commit held through ``axi_rst_n``                   reset_axi
COMMIT while the same kind is busy                  axi
frames in flight across a hop-delay change          hop_mid, hop_max
hop delay reached within its deadline               hop_mid, hop_max
forward FIFO full: words discarded and counted      errors
each match load changes only its own entry          axi
tx shadow cleared by ``tx_rst_n``                   reset_tx_dux
two capture pulses on rising edges, none before     axi
=================================================== ===============================

Readings of the specification
-----------------------------

The bench relies on these readings where the documents leave room:

- The eAxC is bytes 4 and 5 of the eCPRI header in network order (byte 4 is
  bits 15:8).
- A control character inside a frame is stored and sent as a data byte with
  its own value (0xFE for /E/), and the stomped FCS covers that byte.
- A frame is too short to hold the eAxC when its /T/ comes before the second
  eAxC byte, and too short to be rewritten when its /T/ comes before byte 3
  of the application header. FCS bytes count in both. The bench sends no
  frame whose eAxC or application header falls within its last four bytes.
- The abort word holds the complement of the FCS of the frame data sent
  before it, lowest byte first.
- For a frame cut by Start before Terminate, the extracted message is exact
  when it ends at least four bytes before the cut, and is otherwise accepted
  with any length up to the message's with ``ext_error`` set. Its RX_BAD_FCS
  and RX_RUNTS events are not expected.
- RX_BAD_FCS is not judged for frames that carry a control character. A frame
  with fewer than four bytes of frame data must count in it, and a frame cut
  by Start before Terminate must not.

Results
-------

All twelve runs pass on the RTL with tb/run.sh (Verilator 5.046, about 6 s
of simulation in all).

============ ========= ========= ===================================================
Run          Forwarded Extracted Notes
============ ========= ========= ===================================================
workload     188       78        latency 16 cycles at *H* = 16
ppm_plus     5,237     2,597     latency 15 to 17, 13 column deletions, 5 idle
                                 inserts
ppm_minus    6,181     2,610     latency 15 to 16, 8 idle inserts. The second phase
                                 sends 946 frames in 48,019 words with latency 15 to
                                 16, 5 more idle inserts and none aborted.
hop_mid      75        30        every change settles before its deadline
hop_max      77        26        469 to 16 interrupted by 16 to 469, then 469 to 16
reset_rx     98        25        3 frames aborted, 3 messages ended by the reset word
reset_tx_dux 232       88        3 frames cut by idles. With dux_clk stopped, 12, 10
                                 and 7 local frames are kept from the extract stream.
reset_axi    137       51
errors       359       85        FWD_OVERFLOWS 248, 1 message cut and 3 dropped. The
                                 last phase adds 587 to FWD_OVERFLOWS and leaves 4
                                 frames cut or with a bad FCS.
tags         409       201
cplane       460       330
axi          527       234
============ ========= ========= ===================================================

The workload run gives ``latency_cycles`` 16, ``forward_words`` and
``forward_cycles`` 5,143 each, ``extract_words`` and ``extract_cycles`` 195
each, and ``extract_drops`` 0. These rest on the typical-only SRAM model and
are estimates for the macros' read timing.

We ran ``signoff run signoff/dunlin_fxu.toml --only
lock,design,bench,coverage,mutants`` on the same sources. No coverage
exclusion and no kept module was needed.

========= ======= ==========================================================
Check     Verdict Figures
========= ======= ==========================================================
lock      PASS    2 of 2
design    PASS    14 of 14
bench     PASS    12 runs, 5.1 s of simulation
coverage  PASS    lines 99.4% (1,328 of 1,336), branches 97.3% (428 of 440)
mutants   PASS    26 of 30 over all modules, 19 of 20 in control logic
========= ======= ==========================================================

The verdict of that run is SIGNOFF PARTIAL, because the other groups were not
run. What stays uncovered is listed in the coverage report: writes to CPLANE,
DEFAULT_ACTION, MATCH_INDEX and MATCH_ACTION without the byte strobe of a
field, the empty default arm of the AXI write decode, the ``cut_before`` arm
of the extract writer's ACTIVE state, one arm of the FCS check value, and a
frame that starts in one word and is cut by a /S/ in lane 0 of the next.

Five mutants survive. We found no port-level behaviour that tells them apart
from the design:

- The test enable of the rx counter copy gate inverted loads the copy in every
  cycle. A counter read then returns a later value, which is still one the
  counter held between the read's acceptance and its response.
- The AXI view of ``rx_rst_n`` without its reset, and the extract writer's
  write enable without its reset, differ only in the first cycle of a reset,
  before any output is judged or any word is published.
- Two stuck inputs of the extract FIFO's reset handshake (``a_flush`` and
  ``b_seen_sync`` in the clear of ``b_seen``) acknowledge a dux reset one rx
  cycle early. The rx side is flushed in the same cycle, so both sides still
  start from empty.

In the first full sign-off run (runs/first_pass.rst) the same checks gave the
same figures on the frozen RTL, and the bench also passed on the synthesized
and the final routed netlists, from three random starts and from all ones
(``gatesim``, 24 of 24).

The mutant score sits exactly on the 26 of 30 bar. Because the draw follows the
RTL's text, an RTL change can move it below the bar without any change to
the testbench.

Not covered
-----------

The bench runs in functional mode apart from the capture phase of the axi run.
Scan shift through the chains is covered by its own simulation. The SRAM
models are typical-only, so read timing in the bench is an estimate of the
macro's. Column deletion and idle insertion are judged by their outcome
(latency, gaps, no loss) and by the counters, not by where each deletion falls.

Weaknesses we know of:

- The hop-delay deadlines are upper bounds from the read decision and the
  deletion rule. They are loose after a large raise (about *R* + the larger
  delay), so a slow but finite settling can pass.
- The bench counts deletable columns on its own input words. A deletion that
  the writer could make in a shifted word is not counted separately, which
  the margin of 8 words covers.
- A frame in flight across a raise is held only to its old bound plus the
  raise, and a frame sampled during settling to the span of the delays.
- FWD_OVERFLOWS is held to 1 to 1,000 words rather than an exact count, because
  the writer deletes idle columns while the FIFO fills.
- The capture phase runs on the RTL only, with no scan chains, and judges the
  tx domain by ``tx_data`` and the rx domain by a frame that must not be
  received.
