Dunlin-FXU timing constraints
=============================

``dunlin_fxu`` is constrained by one SDC, constraints/dunlin_fxu.sdc, that
serves the three modes. Sign-off names the mode in the environment variable
``SIGNOFF_MODE`` (``func``, ``shift`` or ``capture``). The flow reads the file
without it and gets ``func``. The file sources nothing but the sign-off
tool's own sdc.tcl (by its absolute path), so it still works when the flow
copies it into its results folder.

The SDC names ports, clocks and the two SRAM library cells, and in shift the
output pins of the four domain selectors. Case analysis on ``test_mode`` and
``scan_en`` leaves exactly one clock live at each clock mux in every mode,
and that clock passes the mux and the clock gates as itself.

In shift the four domains all run on scan_clk, each through its own tree,
and the trees differ by up to 2.6 ns at ss. A clock generated at each
selector output (``shift_rx``, ``shift_tx``, ``shift_axi``, ``shift_dux``, a
combinational copy of scan_clk) names each tree, so that the port budgets of
a domain count from its own registers and the paths between domains can be
bounded. Counted from all scan_clk registers, the ext_* outputs missed hold
by 2.1 ns at ss on the routed run 5, because the rx_clk tree, with most of
the registers, arrives 2.6 ns after the dux_clk tree.

Clocks and modes
----------------

======= ============= =========== =========================================
Mode    ``test_mode`` ``scan_en`` rx, tx, axi and dux domains run on
======= ============= =========== =========================================
func    0             0           rx_clk, tx_clk, axi_clk, dux_clk
shift   1             1           scan_clk (``shift_rx``, ``shift_tx``,
                                  ``shift_axi``, ``shift_dux``)
capture 1             0           rx_clk, tx_clk, scan_clk, scan_clk
======= ============= =========== =========================================

=========  ========== =========================================================
Clock      Period     Defined in
=========  ========== =========================================================
rx_clk     12.8 ns    every mode
tx_clk     12.8 ns    every mode
axi_clk    25.6 ns    func
dux_clk    16.276 ns  func
scan_clk   50 ns      shift and capture
=========  ========== =========================================================

rx_clk and tx_clk stay defined in shift, where they clock only the
registers of the two capture controllers (``u_rx_occ``, ``u_tx_occ``). Those
registers run on the ungated functional clock in every mode and are not
scanned, so without the clock they would be unclocked in shift.

In capture, the controllers pass two functional pulses to the rx_clk and
tx_clk domains through their clock gates, and the axi_clk and dux_clk domains
capture on scan_clk. We time the pulses at the functional period.

tx_clk and axi_clk share a source with rising edges aligned. Both are
created on their ports with waveforms that start at 0, so their paths are
timed as synchronous paths in func with no exception.

Every clock gets 0.4 ns of setup and 0.05 ns of hold uncertainty.

Case analysis
-------------

The two test ports are held by case analysis and nothing else:

- ``test_mode`` selects the functional or the test clock at ``u_test_mux`` of
  each controller and at ``u_axi_clk_mux`` and ``u_dux_clk_mux``, and makes
  each reset synchronizer pass its raw reset.
- ``scan_en`` selects scan_clk or the pulse gate at ``u_scan_mux``, and is the
  test enable of the clock gates in the domains.

Both ports change value between modes, so each of their two values is timed
somewhere. The resets are never held.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers
(``at_mean_arrival`` of sdc.tcl). Before the clock tree that is the clock
itself. Every input is driven by sky130_fd_sc_hd__buf_2, the clock ports
included, and every output carries 20 fF. Minimum delays are 0 everywhere.

=================== ========================================= ============== ============== ==============
Interface           Ports                                     func           shift          capture
=================== ========================================= ============== ============== ==============
Upstream PCS        ``rx_data``, ``rx_ctrl`` (in)             rx_clk 5.1     shift_rx 12.8  rx_clk 5.1
Downstream PCS      ``tx_data``, ``tx_ctrl`` (out)            tx_clk 5.8     shift_tx 12.8  tx_clk 5.8
Extract stream      ``ext_ready`` (in), ``ext_valid``,        dux_clk 7.3    shift_dux 12.8 scan_clk 12.8
                    ``ext_data``, ``ext_start``, ``ext_end``,
                    ``ext_error`` (out)
AXI4-Lite           ``axi_*`` apart from clock and reset      axi_clk 12.8   shift_axi 12.8 scan_clk 12.8
Scan                ``scan_in`` (in), ``scan_out`` (out)      bound 12.0     by chain 12.8  scan_clk 12.8
Resets              ``rx_rst_n``, ``tx_rst_n``, ``dux_rst_n`` bound 12.0     bound 12.0     bound 12.0
Resets              ``axi_rst_n``                             bound 24.8     bound 24.8     bound 24.8
=================== ========================================= ============== ============== ==============

In a mode where a domain runs on scan_clk its ports follow it at 12.8 ns,
which leaves 37.2 ns of the 50 ns period inside the block.

The scan chains are assigned by domain: ``scan_in[3:0]`` rx_clk,
``scan_in[5:4]`` tx_clk, ``scan_in[6]`` axi_clk and ``scan_in[7]`` dux_clk, with
``scan_out`` alike. In shift each chain's ports count from its own domain's
clock, so the SDC depends on this order there.

Crossing bounds
---------------

Every path between unrelated clocks is bounded by ``set_max_delay
-ignore_clock_latency`` and has its hold check removed by ``set_false_path
-hold``. No clock group and no full false path is used. The bound is the
shorter of the two periods less 0.8 ns of launch skew, which the bound does
not see because it ignores clock latency:

- rx_clk or tx_clk on either side: 12.8 - 0.8 = 12.0 ns,
- dux_clk to axi_clk, which carries only the dux reset level:
  16.276 - 0.8 = 15.476 ns, rounded down to 15.4 ns,
- ``axi_rst_n``, which stays inside axi_clk: 25.6 - 0.8 = 24.8 ns,
- scan chain ends in capture, whose bound also carries the 12.8 ns port
  budget: 12.8 + 12.0 = 24.8 ns.

At 12.0 ns a Gray pointer that steps every 12.8 ns never has two changes in
flight. The longest bound, 24.8 ns, is below the specification's limit of
25.6 ns.

============================================ ============== ====== ============================================================
From, to                                     Modes          Bound  Paths and reason
============================================ ============== ====== ============================================================
rx_clk to tx_clk                             func, capture  12.0   forward write pointer (Gray), start, end and bad maps read
                                                                   below the synchronized pointer, reset handshake levels
tx_clk to rx_clk                             func, capture  12.0   forward read pointer (Gray), reset handshake levels
rx_clk to dux_clk                            func           12.0   extract write pointer (Gray), end and error maps, reset
                                                                   handshake levels
dux_clk to rx_clk                            func           12.0   extract read pointer (Gray), reset handshake levels
axi_clk to rx_clk                            func           12.0   commit requests, timing and match hold registers, counter
                                                                   read requests and select
rx_clk to axi_clk                            func           12.0   commit and counter acknowledges, counter copy, rx reset
                                                                   level toward STATUS
dux_clk to axi_clk                           func           15.4   dux reset level toward STATUS
rx_clk, tx_clk to scan_clk                   capture        12.0   the axi_clk and dux_clk domains capture on scan_clk, so
                                                                   every path above towards them, and tx_clk to axi_clk,
                                                                   crosses here
scan_clk to rx_clk, tx_clk                   capture        12.0   the same paths in the other direction
``scan_in`` to rx_clk, tx_clk                capture        24.8   heads of the rx_clk and tx_clk chains: the 12.8 ns port
                                                                   budget on scan_clk plus the 12.0 ns crossing bound
rx_clk, tx_clk to ``scan_out``               capture        24.8   tails of the same chains, as above
``scan_in``, ``scan_out``                    func           12.0   with ``scan_en`` low no flop loads its scan input and no
                                                                   tester is present, so the chain ends are bounded as
                                                                   asynchronous pins
``rx_rst_n``, ``tx_rst_n``, ``dux_rst_n``    all            12.0   each raw reset reaches its own reset synchronizer, the
                                                                   catch flop of the FIFO reset handshake in the other FIFO
                                                                   domain, and the reset catch in axi_clk
``axi_rst_n``                                all            24.8   reaches only the axi_clk domain
``shift_rx`` to and from ``shift_tx``,       shift          12.0   paths between domains in shift end on D pins, which load
``shift_dux`` and ``shift_axi``,                                   nothing while ``scan_en`` is high, and no chain leaves its
``shift_tx`` to and from ``shift_axi``                             domain (both held by tests/scan/run.sh)
============================================ ============== ====== ============================================================

The chain ends and the raw resets start or end at a port, and their bound
counts the port delay. Being more specific, these exceptions override the
clock-to-clock bounds of the same mode.

In test mode each reset synchronizer passes its raw reset to the domain, so
the 12.0 ns reset bound reaches every register of the rx_clk, tx_clk and
dux_clk domains in shift and capture. The reset tree must be built for it.

Crossing schemes
----------------

The sign-off configuration names the scheme of every crossing, by the
registers' output nets in the flat netlist:

- synchronizer: the four Gray pointers, the FIFO reset catch flops (read on
  their own side and echoed back to the side that was reset), the FIFO reset
  busy levels (each holds the other side's flush until it falls), the rx and
  dux domain resets sampled in axi_clk for STATUS, and the commit and
  counter-read requests and acknowledges,
- qualified: the commit hold registers, the match table's action fields
  (loaded only under the synchronized load strobe), the counter select and
  copies, and the forward and extract maps,
- reset: every raw reset in func, released through an ``fxu_reset_sync``,
- other, with a written reason:

  - the raw reset at the FIFO reset catch flops (``a_seen``, ``b_seen``),
    which it sets. After a long reset the flop's D input is already 0, so
    the release of the set can meet a clock edge. The flop is read only
    through ``fxu_sync`` pairs, and its clear condition holds for two more
    cycles,
  - the capture controller counters, reset by the raw reset and idle while
    ``scan_en`` is low,
  - every raw reset in shift and capture, where the reset synchronizers pass
    it straight through,
  - the ends of the rx_clk and tx_clk chains at ``scan_out`` in capture, which
    the tester strobes only in shift.

The tx_clk requests and acknowledges cross only in capture, because tx_clk
and axi_clk are declared related.
The tx reset level sampled for STATUS is no crossing in func for the same
reason, and in test mode every domain reset is the raw reset.

Derates and limits
------------------

- Cell and net delays are derated by 5% early and late (0.95 and 1.05), on
  clock and data paths.
- The SRAMs have a typical view only, which stands in at every corner. Their
  cell delays are derated by 10% (0.90 and 1.10), set on both lib cells.
  Timing through the macros is therefore an estimate.
- The SRAM views limit the transition at ``addr0``, ``addr1`` and ``wmask0``
  to 0.04 ns, the top of their characterized range, which no sky130hd driver
  meets at the slow corner. The flow places from a copy of the views in
  which the 0.04 ns limit is replaced by 0.5 ns, the views' default for
  their other inputs, so its repair works to 0.5 ns on those pins. The SDC
  cannot carry that figure, because OpenSTA takes ``set_max_transition`` on
  ports, clocks and the design only and stops on a pin (STA-0100). The SDC
  therefore sets the standard cells' 1.5 ns as the design limit, the
  sign-off configuration lists the three buses so that they are held to it,
  and tests/sram_slew checks the 0.5 ns on the final database at every
  corner. A design limit of 0.5 ns on every net cost about 14,500 buffers
  (runs/placement.rst).
- The views' input slew tables end at 0.04 ns. Every figure that passes
  through ``addr0``, ``addr1`` or ``wmask0`` (setup and hold at the macro,
  its internal power) is read off an input slew beyond the tables' range and
  is an extrapolated estimate, on top of the typical-only caveat above.

Flow use
--------

The flow reads the file in func mode, which also times the scan data pins of
every scan flop at the functional period because their setup and hold checks
do not depend on ``SCE``. Shift and capture are checked by sign-off alone.
Before the clock tree ``at_mean_arrival`` gives the bare clock. After it the
flow must set ``::clock_tree_built`` and read the SDC again, so that the port
delays count from the registers' mean arrival.

Two consequences of func mode for the flow:

- scan_clk is not defined, so the clock tree builder leaves the scan_clk net
  from the port to the four clock muxes to ordinary repair. Below the muxes
  scan_clk shares each domain's tree.
- ``test_mode`` and ``scan_en`` are constant in every mode, so the flow's port
  buffering skips them. ``scan_en`` reaches every scan flop and must be
  buffered by the flow's own step, because sign-off judges its slew.

Note that the first ``-period`` in the file is rx_clk's 12.8 ns, which the
flow's synthesis takes as the target of its mapping.
