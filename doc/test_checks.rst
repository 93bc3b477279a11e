Dunlin-FXU netlist checks
=========================

The netlist of ``dunlin_fxu`` carries what the RTL does not: eight scan chains
stitched by location after global placement, scan flops in place of every
register except the two capture clock controllers' own, and a clock tree
behind each clock selector. Sign-off does not trace scan chains or simulate
test modes, so we check these with scripts of our own, which also measure
the clock trees and the workload figures. Each prints one PASS or FAIL line
per item, ends with ``N passed, N failed`` and exits non-zero on any failure. A missing tool, file or result
line counts as a failure.

Without an argument each script takes the flow's latest database with
stitched chains (the highest stage under build/flow, the unstitched copy
left out), writes its netlist with OpenROAD into build/checks/netlist and
uses that. Work files go to build/checks.

======================================= ===================================================
Command                                 Checks
======================================= ===================================================
``tests/scan/run.sh [NETLIST]``         chain structure and a flush through every chain
``tests/capture/run.sh [NETLIST]``      two capture pulses per controller, RTL and netlist
``tests/xcheck/run.sh [NETLIST]``       no unknown control output after reset
``tests/clock/run.sh [ODB]``            skew and insertion delay at every corner
``tests/clock/insertion.sh``            insertion delay at ss of rx_clk, tx_clk and axi_clk
``tests/clock/insertion_bad.sh``        insertion.sh fails figures worse than the pending row
``tests/workload/run.sh [LOG...]``      latency, rates and loss of the workload runs
``tests/sram_slew/run.sh [ODB]``        SRAM address and mask slew at every corner
``tests/views/run.sh [VIEWS_DIR]``      every hand-off view read alone in a fresh sta
======================================= ===================================================

Simulation of the netlist
-------------------------

The netlist runs in Icarus on the kit's functional cell models with
``-DFUNCTIONAL``. Every cell has zero delay, so a register at the end of a
deeper branch of the clock tree sees its edge a few delta cycles after its
neighbour and, with the kit's default of no delay, takes the neighbour's new
value. We therefore define ``UNIT_DELAY`` as ``#0.1``, which the kit applies
only to its flip-flop and latch primitives, and leaves every combinational
cell at zero delay. A two-flop test with three clock buffers between them
showed the race with the default and not with 0.1 ns.

The SRAMs are the behavioural models of the testbench (tb/models), which start
with unknown contents.

Scan chains
-----------

tests/scan/scan_chains.py reads the netlist and the typical Liberty of the
kit, follows each chain from ``scan_in[k]`` through buffers and inverters from
one ``SCD`` pin to the next, and checks:

- chain *k* ends on ``scan_out[k]`` and never forks or loops,
- every register of a chain traces to one functional clock port, so the chain
  stays in one domain, and the chains per domain are those of the
  specification (Scan): four rx_clk, two tx_clk, one axi_clk, one dux_clk,
- every scan flop lies on a chain and has ``SCE`` on ``scan_en``,
- the only registers without scan are the clock controllers' (``u_rx_occ``,
  ``u_tx_occ``).

The clock domain is found as the flow finds it: back from the register's clock
pin through combinational cells and the clock pin of clock gates, to input
ports. Mux selects lead to ``test_mode`` and ``scan_en``, which are dropped.

The shift testbench (scan_shift_tb.sv) then holds ``test_mode`` and
``scan_en`` at 1, runs scan_clk at 20 MHz with the functional clocks running,
and drives every chain at once with its own flush pattern: a walking 1 and a
walking 0 at position *k* + 2, then 0011 repeats. ``scan_out[k]`` is sampled
before each rising edge and must equal the bit shifted in exactly the traced
length earlier, for at least 64 bits on the longest chain. The per-chain
position of the walking bits catches a chain that is shorter, longer or
swapped with another of the same length.

Results on the detail-placed database (3_2_detail_place, before the clock
tree), 28 passed, 0 failed, 107 s:

===== ========== ======= ======= ==================================================
Chain Domain     Length  Checked Last register
===== ========== ======= ======= ==================================================
0     rx_clk     2,063   65      ``u_rx_path.u_fwd_writer.held_columns[42]``
1     rx_clk     2,063   65      ``u_rx_path.u_fwd_writer.map_end_lane[47][0]``
2     rx_clk     2,063   65      ``u_rx_path.u_fwd_writer.map_start_column[491][0]``
3     rx_clk     2,064   64      ``u_rx_path.u_fwd_writer.map_end_lane[507][2]``
4     tx_clk     535     1,593   ``u_tx_path.u_framer.sealed_data[7]``
5     tx_clk     535     1,593   ``u_tx_path.u_reader.u_wptr_sync.sync_out[6]``
6     axi_clk    265     1,863   ``u_control.u_axi_regs.tx_timing_hold[0]``
7     dux_clk    730     1,398   ``u_ext_reader.skid_word[1][119]``
===== ========== ======= ======= ==================================================

There are 10,318 scan flops and 10 controller registers. The lengths agree
with those the stitch step prints.

tests/scan/break_chain.py writes two faulty copies, and the check fails on
both:

- ``swap`` exchanges ``scan_in[4]`` and ``scan_in[5]``, two tx_clk chains of
  535. The trace reports each chain ending on the other's ``scan_out``, and
  the shift fails on its own:
  ``FAIL chain 4 shift: 4 of 1593 bits wrong after 535 shifts, first at shift 541``
  (24 passed, 4 failed).
- ``clock`` ties the select of ``u_dux_clk_mux`` low, so the dux_clk domain
  shifts on dux_clk. The structure passes, and the shift fails:
  ``FAIL chain 7 shift: 379 of 1398 bits wrong after 730 shifts, first at shift 732``
  (27 passed, 1 failed).

Capture pulses
--------------

The capture testbench (capture_tb.sv) resets the block in test mode, then
three times shifts four scan_clk pulses, lowers ``scan_en`` at a different
phase of the functional clocks, gives one scan_clk pulse near the end of a
400 ns window for the axi_clk and dux_clk domains, and raises ``scan_en``.
rx_clk and tx_clk run at 12.8 ns, 3.1 ns apart in phase.

Each domain is observed at its selector output (``rx_clock``, ``tx_clock``,
``axi_clock``, ``dux_clock``) and, for rx_clk and tx_clk, at the clock pin of
the ``released`` register of the domain's reset synchronizer, which is a leaf
of the clock tree in the netlist. For each capture the check requires:

- exactly four pulses in the shift before it, at every probe,
- for rx_clk and tx_clk, exactly two pulses from the fall of ``scan_en`` to its
  rise, each rising with the functional clock, 12.8 ns apart and 6.4 ns high,
  the same at the selector and at the register,
- for axi_clk and dux_clk, exactly the one scan_clk pulse.

Icarus cannot elaborate the framer's constant CRC matrix, so the RTL runs in
Verilator, with the kit's models for the clock gate and muxes. The netlist
runs in Icarus. ``--rtl-only`` skips the netlist, and ``OCC_RTL`` names a file
that replaces rtl/fxu_occ.sv.

On the RTL and on the detail-placed netlist all 24 items pass. The first pulse
comes 39.9 to 48.9 ns after ``scan_en`` falls (the synchronizer and edge detect),
and none follows the second. runs/capture_pulses.txt keeps the full output
of the first full pass, on the RTL and the final routed netlist.

========= ====== ============ ======= ======= ======= =====
Capture   Domain scan_en fall Pulse 1 Pulse 2 Spacing Later
========= ====== ============ ======= ======= ======= =====
1         rx_clk 401.7        +39.9   +52.7   12.8    0
1         tx_clk 401.7        +43.0   +55.8   12.8    0
2         rx_clk 1,025.1      +43.7   +56.5   12.8    0
2         tx_clk 1,025.1      +46.8   +59.6   12.8    0
3         rx_clk 1,650.2      +45.8   +58.6   12.8    0
3         tx_clk 1,650.2      +48.9   +61.7   12.8    0
========= ====== ============ ======= ======= ======= =====

tests/capture/three_pulse_occ.sh writes a controller that loads three pulses.
With it the RTL run fails every rx_clk and tx_clk item (6 passed, 6 failed),
for example
``FAIL rtl capture 1 rx_clk: 3 pulses at the rx_clk output; 3 pulses at the rx_clk register;``.

Unknown outputs after reset
---------------------------

The reset testbench (xcheck_tb.sv) runs the netlist in functional mode with
every input known: idle words on ``rx_data``, all AXI valids low and readies
high, ``ext_ready`` high. It asserts all four resets at 20 ns, checks from
120 ns, releases the resets between 220 and 292 ns and runs to 8 us (616
rx_clk and tx_clk, 307 axi_clk and 485 dux_clk edges). At every rising edge of
every functional clock, each bit of ``tx_ctrl``, ``ext_valid``, ``ext_start``,
``ext_end``, ``ext_error``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid``, ``axi_bresp``, ``axi_rresp`` and ``scan_out``
must be 0 or 1.

=================================== ======= ======= =====================================
Netlist                             Passed  Failed  Failed item
=================================== ======= ======= =====================================
synthesized (no scan)               13      0
detail-placed, chains as first      12      1       ``scan_out``
stitched
detail-placed, chains ending on a   13      0
register with a reset
=================================== ======= ======= =====================================

On the first placed netlist ``scan_out`` was unknown from the first check,
and bit 7 was still unknown at 8 us. In functional mode each ``scan_out``
shows the last register of its chain, and chains 1, 2, 3, 4 and 7 ended on
registers without a reset (the forward maps, the framer's sealed data and the
extract skid buffer), which hold X until first written. The stitch step now
ends every chain on a register with an asynchronous reset or set, and the
check passes on placement run 5 (runs/placement.rst).

tests/xcheck/float_output.py moves the driver of one output to a new net. With
``ext_valid`` left floating the check fails
``FAIL ext_valid: unknown at 2024 edges, first at 121.6 ns, last z``.

Workload figures
----------------

tests/workload/run.sh builds the top-level testbench in its own folder, runs
``workload``, ``ppm_plus`` and ``ppm_minus`` on the RTL and judges the figures
that the hand-off quotes. Given log files instead, it judges only those.

============ ==============================================================
Item         Passes when
============ ==============================================================
bench        the run ends on ``BENCH PASS`` with no ``ERROR`` line
clock        the rx_clk period is 0, +100 or -100 ppm off tx_clk, as named
latency      every recorded frame's latency is at most 17 tx_clk cycles
forward      ``forward_words`` equals ``forward_cycles`` (workload)
extract      ``extract_words`` equals ``extract_cycles`` (workload)
drops        ``extract_drops`` is 0 (workload)
loss         no extract drop, forward overflow, aborted or cut frame
deletions    ppm_plus deletes at least three idle columns
insertions   ppm_minus inserts at least one idle word
============ ==============================================================

Words and cycles are compared as integers, since a ratio printed as 1.000
would also pass 5,142 words in 5,143 cycles. The table of figures goes to
build/checks/workload/figures.txt. The three runs take about 4 s after a
17 s build.

tests/workload/run_bad.sh runs the check on doctored logs in tests/cases
(a latency of 18 in ``workload`` and in ``ppm_plus``, a missing
``extract_cycles`` line, an unparsed ``5,143``, a log cut before its verdict,
a missing log) and on a top level with a syntax error. It passes only when
the check fails each of them with the expected line, for example
``FAIL latency workload 18 > 17 (min 16)``.

Clock trees
-----------

tests/clock/run.sh measures the clock trees of the routed database against
the specification's skew (0.6 ns within a domain) and insertion delay (3.5 ns
from the clock port, the controllers included). It opens one OpenROAD session
per corner (ss, tt, ff), because with several corners loaded the arrivals mix
them, and reads the final database, that corner's SPEF from the views stage
and the ``func`` constraints with clocks propagated. The SRAMs' typical view
stands in at every corner.

For each functional clock it takes the late arrival of the rising edge at
every register and SRAM clock pin, counted from the port edge. Clock gates are
not sinks, and an SRAM pin is kept only under the clock that reaches it. The
controllers' own registers sit on the port net ahead of the tree and are
listed on a line of their own.

============ ===========================================================
Item         Passes when
============ ===========================================================
skew         max minus min arrival over the tree sinks is at most 0.6 ns
insertion    the latest arrival over all sinks is at most 3.5 ns
parasitics   every pin on a clock net is covered by the SPEF
============ ===========================================================

Skew here is the spread of late arrivals over the whole domain, with the
SDC's 5% late derate, not the skew of each launch and capture pair.

make signoff judges the results under two keys. ``clock_insertion``
(tests/clock/insertion.sh) reads the results of run.sh and judges only the
measured insertion at ss of rx_clk, tx_clk and axi_clk, the one miss on the
pending list. The pending row gives a figure for each of the three clocks. The
check exits 1 when a figure is over the limit and no worse than the row's
figure for its clock, 3 when it is worse than that figure or the row gives
none, and 2 when a figure is missing. Only exit 1 can count as open, so a
layout that adds delay to a listed miss fails make signoff. ``clock_tree`` runs run.sh with ``CLOCK_GROUP=tree`` and judges
every other item, a corner that did not run included. That key is not on the
pending list, so any skew failure fails make signoff. tests/signoff.sh counts
a listed key as open only on exit 1.

tests/clock/run_bad.sh writes a copy of the database with two
``clkdlybuf4s50_1`` cells ahead of the clock pin of the latest dux_clk
register, and passes only when the ``clock_tree`` group then fails the
dux_clk skew at tt with exit 1, ``clock_tree`` is absent from the pending
list, and insertion.sh exits 2 on the copy's results, which hold no ss
figures.
On the routed trial of placement run 3 the copy read
``FAIL skew dux_clk tt 1.305 > 0.600``, against 0.324 ns on the original.

tests/clock/insertion_bad.sh runs insertion.sh on REL9's ss results
(tests/cases/clock_insertion_rel9.txt) and passes only when rx_clk and
tx_clk fail as worse than the pending row, with exit 3. It also checks that
results equal to the row's figures give exit 1 and that a row without a
figure for axi_clk gives exit 3. It needs no database and runs in CI.

SRAM address slew
-----------------

The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, and the
flow repairs them to 0.5 ns from a copy of the views. The SDC cannot set a
limit on a pin (doc/constraints.rst), so tests/sram_slew/run.sh holds the
168 pins to 0.5 ns on the final database. One OpenROAD session per corner
reads the database, that corner's SPEF from the views stage and the ``func``
constraints, and takes the worst rise or fall slew at each pin. A pin on a
net that the SPEF does not cover fails, and so does a corner that measures
fewer than 160 pins.

tests/sram_slew/run_bad.sh copies the ss SPEF with one ground capacitance of
the net into the first address pin raised to 1 pF, and passes only when the
check then fails the slew at ss.

Hand-off views
--------------

tests/views/run.sh reads the views of ``make views`` back in fresh OpenSTA
sessions, with the kit's standard-cell and SRAM Liberty views as the only
other input: the netlist, each corner's SPEF and each mode's SDC (no error,
no name outside plain SDC, the mode's clocks), the block's Liberty view at
each corner, and the abstract LEF (outline, pins, supply pins and
obstructions). tests/views/run_bad.sh builds a copy whose SDC sources the
sign-off command's helper, whose LEF has no obstruction and which lacks the
ss SPEF, and passes only when the check fails all three (runs/views.txt).

Not covered
-----------

- On the final routed netlist of the first pass (runs/first_pass.rst) the
  scan, capture and reset checks pass. The tables above are from the
  detail-placed netlist and were not redrawn for the final one.
- All simulations have zero cell delay. Pulse widths and spacing are those of
  the testbench clocks, and timing in shift and capture is left to sign-off.
- The shift check loads and unloads the chains but does not check what the
  registers capture, and there are no ATPG patterns.
- The capture check covers three captures at three phases of ``scan_en``
  against the functional clocks, not every phase. The controller's unit
  testbench lowers ``scan_en`` at 24 phases, on the RTL alone.
- The reset check drives idle inputs only, so the AXI and extract handshakes
  are not exercised after reset, and resets asserted in mid-traffic are left to
  the top-level testbench.
