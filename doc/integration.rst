Dunlin-FXU integration
======================

``dunlin_fxu`` goes into the chip as one hard block with a single 1.8 V
supply, five clock inputs, four resets and eight scan chains. It sits in the
channel between the up-converter array (north) and the control subsystem
(south), takes the upstream PCS on its west edge and drives the downstream
PCS from its east edge. These notes give what the chip needs beyond the
ports and registers (doc/interface.rst), the constraints
(doc/constraints.rst) and the function (doc/specification.rst).

Every figure below names the run that made it. REL11 is the clean checkout
of commit d3ff73f that ran ``make signoff`` uninterrupted from an empty
build folder and HOME and ended SIGNOFF PASS
(runs/clean_checkout_d3ff73f.txt). REL5 is the clean
checkout of release 1.2 (commit 32c1872, runs/clean_checkout_32c1872.txt).
eco_16 is the ECO stage of release 1.0 and eco_11 an earlier one
(runs/closure.rst, runs/eco.rst). The first pass is the run of
runs/first_pass.rst, on the database drt_2 before the ECO. Figures through the SRAMs rest on a typical-only model and
are estimates (see SRAM views).

Hand-off views
--------------

``make views`` writes the views into build/flow/views, one OpenROAD session
per corner and per mode (flow/views.tcl).

============================ ==============================================================
File                         Content
============================ ==============================================================
``dunlin_fxu.gds``           layout with the kit's SRAM and standard cells merged
``dunlin_fxu.lef``           abstract: outline, signal and supply pins, and one obstruction
                             over the whole outline on every layer the block uses
``dunlin_fxu.v``             netlist without fill and tap cells
``dunlin_fxu_<corner>.lib``  timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                             ``func`` mode, clock trees inside the arcs
``dunlin_fxu_<corner>.spef`` extracted with the kit's OpenRCX rules (max RC at ss, nominal
                             at tt, min RC at ff)
``dunlin_fxu_<mode>.sdc``    ``func``, ``shift`` and ``capture`` as the timer holds them on
                             the layout, with every value resolved
============================ ==============================================================

The Liberty views are written from the ``func`` constraints without the
driving cells, so their input arcs carry no driver of ours. ``VDD`` and
``VSS`` appear in them as pg_pins at the corner's voltage. Timing in
``shift`` and ``capture`` needs the netlist, the SPEF and that mode's SDC.
The netlist instantiates the kit's sky130_fd_sc_hd cells and the two SRAM
macros, so the kit's Liberty views of those are needed to time it.

tests/views/run.sh reads the views back in fresh OpenSTA sessions with the
kit's libraries alone and checks the SDC, the Liberty views and the abstract
(runs/views.txt).

Outline and pins
----------------

The outline is 4,254.54 um by 1,213.12 um with the origin at the south-west
corner, and the core is inset by 10.12 um at the west and east edges and by
10.88 um at the south and north edges (doc/specification.rst, Floorplan).
The abstract LEF of the clean checkout at b49f951 gives the same size
(runs/views.txt). The pin map below is for the block in R0, as the
specification's floorplan draws it.

Signal pins on the north and south edges are met2 (0.28 by 1.0 um), and on
the west and east edges met3 (1.0 by 0.3 um), each centred on a routing track.
Offsets are pin centres in um, along the edge from the south-west corner.
They were read from the power grid database (2_2_pdn) of the clean-checkout
build at b49f951. flow/floorplan.tcl places every pin from the outline and
the macro rows, and it has not changed since before eco_11.

===== ================================ ===================== ====================================
Edge  Ports                            Offset                Order
===== ================================ ===================== ====================================
west  ``rx_data[127:0]``,              71.74 to 1,141.38     by lane, lane 0 southmost: data bits
      ``rx_ctrl[15:0]``                                      8i to 8i+7, then ``rx_ctrl[i]``,
                                                             7.48 um apart
east  ``tx_data[127:0]``,              71.74 to 1,141.38     as on the west edge
      ``tx_ctrl[15:0]``
north ``ext_data[31:0]``               750.95 to 944.61      above ``dout1`` of extract macro 0
north ``ext_data[63:32]``              1,290.99 to 1,484.65  above extract macro 1
north ``ext_valid``, ``ext_start``,    1,648.87 to 1,657.15  2.76 um apart, in this order
      ``ext_end``, ``ext_error``
north ``dux_clk``                      1,659.91
north ``ext_ready``                    1,665.43
north ``ext_data[95:64]``              1,831.03 to 2,024.69  above extract macro 2
north ``ext_data[127:96]``             2,371.07 to 2,564.73  above extract macro 3
south ``rx_clk``, ``rx_rst_n``         1,418.41 and 1,421.17
south ``scan_clk``, ``scan_en``,       1,807.57 to 1,857.25  2.76 um apart, in this order, bit 0
      ``test_mode``, ``scan_in[7:0]``,                       of each bus westmost
      ``scan_out[7:0]``
south AXI write address, data          2,252.39 to 2,412.47  ``axi_awaddr[0]`` westmost, then in
      and response                                           the order of doc/interface.rst to
                                                             ``axi_bready``
south ``tx_clk``, ``axi_clk``          2,432.25 and 2,437.77
south ``tx_rst_n``, ``axi_rst_n``,     2,443.29 to 2,448.81  2.76 um apart, in this order
      ``dux_rst_n``
south AXI read address, data           2,469.05 to 2,612.57  ``axi_araddr[0]`` westmost, then in
      and response                                           the same order to ``axi_rready``
===== ================================ ===================== ====================================

That gives 144 pins on the west edge, 144 on the east, 134 on the north and
138 on the south. The ``ext_data`` slices leave straight above the read ports
of the extract macros, so the up-converter array should take them at those
places rather than gather them.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The SRAMs'
``vccd1`` and ``vssd1`` are joined to them inside the block (flow/pdn.tcl),
so there is no separate macro supply.

The supply pins are the ends of the met4 straps on the north and south
edges. The straps are 1.6 um wide and repeat every 27.14 um, with the first
``VSS`` strap at 22.89 um and the first ``VDD`` strap at 36.46 um from the
west edge (left sides). Each net has 156 strap ends on each edge (power grid
database above). The abstract LEF draws every end as a pin shape 0.3 um deep,
and the straps that cross the whole height, away from the macro rows, as
pin shapes from edge to edge.

The chip must:

- bring ``VDD`` and ``VSS`` to both the north and the south edge and connect
  every met4 strap end there, which is the feed the IR figure assumed,
- keep its own wiring and supply grid off the block on met1 to met5, which
  the abstract obstructs over the whole outline, because the block's own
  met4 and met5 straps cover it.

===================== ============== ============================================
Figure                Value          Run and assumption
===================== ============== ============================================
static IR drop        0.074% on VDD, signoff ``ir``, REL11, against 3% per rail;
                      0.071% on VSS  ideal sources at every met4 pin shape of the
                                     north and south edges, SRAMs at 5 mW each
power on the workload 185.4 mW at tt signoff ``power``, REL11; estimate
===================== ============== ============================================

The drop covers the block alone. The chip's own drop up to the strap ends
adds to it, and a feed at fewer strap ends, or at one edge only, needs the
figure computed again.

Clocks
------

============ ========= =============== ===================== ======================================
Clock        Period    Pin             Source                Relation
============ ========= =============== ===================== ======================================
``rx_clk``   12.8 ns   south, 1,418.41 upstream PCS          asynchronous, within 100 ppm of tx_clk
``tx_clk``   12.8 ns   south, 2,432.25 jitter cleaner        main clock
``axi_clk``  25.6 ns   south, 2,437.77 same source as tx_clk rising edges aligned with tx_clk, 1:2
``dux_clk``  16.276 ns north, 1,659.91 radio sample clock    asynchronous
``scan_clk`` 50 ns     south, 1,807.57 test pad              test modes only
============ ========= =============== ===================== ======================================

The block times paths between tx_clk and axi_clk as synchronous, with both
port edges at time zero. The chip must deliver the two clocks with their
rising edges aligned at the block's pins, and any skew between the two pins
comes off the slack of those paths. rx_clk may differ from tx_clk by up to
100 ppm either way, which the forward FIFO absorbs by deleting idle columns
or inserting idle words. Further apart, the latency leaves its bounds.
A domain whose clock has not run since its reset was released shows in
reset in STATUS, its counter reads return 0 and commits toward it are
abandoned. Once the domain has left reset, rx_clk and tx_clk must keep
running while software reads that domain's counters or commits toward it,
because such a request is answered only once the clock runs, and the AXI
channel waits meanwhile.

Each clock drives its own tree inside the block. The insertion delay is the
latest arrival of the rising edge at a register or SRAM clock pin, counted
from the clock pin, with the SDC's 5% late derate (tests/clock/run.sh on
REL11's final database). The mean arrival, which the port budgets count
from, is given beside it.

====== ================ ================ ================ ================
Corner rx_clk           tx_clk           axi_clk          dux_clk
       latest (mean)    latest (mean)    latest (mean)    latest (mean)
====== ================ ================ ================ ================
ss     5.12 (4.71) ns   4.55 (4.15) ns   4.23 (3.99) ns   3.24 (3.00) ns
tt     2.90 (2.65) ns   2.58 (2.33) ns   2.32 (2.19) ns   1.83 (1.69) ns
ff     1.92 (1.76) ns   1.69 (1.54) ns   1.55 (1.46) ns   1.20 (1.12) ns
====== ================ ================ ================ ================

The capture controllers' own registers sit ahead of the trees, at 0.95 ns
(rx_clk) and 1.02 ns (tx_clk) at ss.

Resets
------

Each domain has an asynchronous active-low reset. It is asserted
asynchronously, and its release needs no relation to any clock, because each
domain releases it through its own synchronizer (``fxu_reset_sync``). The
domain leaves reset on the second rising edge of its own clock after the
release, plus the delay of the reset tree.

At power up:

1. Hold all four resets low together while the clocks start. The commit hold
   registers and request flip-flops are cleared only while ``axi_rst_n`` and
   a destination's reset are both low (doc/specification.rst, Configuration
   transfer).
2. Release the resets in any order. Each FIFO leaves its reset handshake only
   when both its clocks run, rx_clk and tx_clk for the forward FIFO, rx_clk
   and dux_clk for the extract FIFO. Until then both sides of that FIFO stay
   flushed, the side whose reset was released included.
3. Software polls STATUS until bits 0 to 2 read 0, waits four more axi_clk
   cycles, then programs the registers and commits. A domain whose clock has
   not yet run reads as in reset. A commit or counter read made earlier is
   abandoned at once toward each domain still in reset: its busy bit clears,
   a counter reads 0, and only the domains that run load the commit, so it
   must be made again once STATUS reads 0.

A reset of one domain alone, while the others run, is seen at the ports as
follows. The specification (Resets) gives what happens inside.

============= ===========================================================================================
Reset         At the ports, and what software must do afterwards
============= ===========================================================================================
``rx_rst_n``  ``tx_data`` ends a frame in progress as an abort, then sends idles until new frames arrive.
              A message in progress on the extract stream ends with one extra word (``ext_end`` and
              ``ext_error`` set, data zero). Both FIFOs restart empty. The match table, hop advance,
              numerology, default action and rx counters return to reset, so software commits the timing
              registers and every match entry again.
``tx_rst_n``  ``tx_data`` sends idles. The frame being written is dropped, and forwarding resumes at the
              next /S/ once the handshake ends. Extraction goes on. The tx copy of the hop delay and the tx
              counters return to reset, so the timing commit is made again.
``dux_rst_n`` ``ext_valid`` stays low. The message being written is dropped, and extraction resumes with the
              next local frame. Forwarding goes on.
``axi_rst_n`` The AXI slave and the staging registers return to reset, and a commit in flight completes.
              The data path and the shadows are unchanged, so staging must be written again before the
              next commit.
============= ===========================================================================================

In ``shift`` and ``capture`` each reset synchronizer passes its raw reset
straight to its domain, so the tester holds all four resets high (released)
through shift and capture.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the
port, not from the clock pin (doc/constraints.rst, Port budgets). An input
budget is the time after that arrival within which the chip must bring the
input to the pin. An output budget is the time the chip keeps for itself
before the next edge. Minimum delays are 0, so an input may not change
before that arrival, and an output does not change before it.

============== ================================================ ======= =======
Interface      Ports                                            Clock   Budget
============== ================================================ ======= =======
Upstream PCS   ``rx_data``, ``rx_ctrl`` (in)                    rx_clk  5.1 ns
Downstream PCS ``tx_data``, ``tx_ctrl`` (out)                   tx_clk  5.8 ns
Extract stream ``ext_ready`` (in), ``ext_valid``, ``ext_data``, dux_clk 7.3 ns
               ``ext_start``, ``ext_end``, ``ext_error`` (out)
AXI4-Lite      ``axi_*`` apart from clock and reset             axi_clk 12.8 ns
============== ================================================ ======= =======

These are the ``func`` budgets. In ``shift`` and ``capture`` every port of a
domain that runs on scan_clk has 12.8 ns, counted from that domain's own tree
in ``shift``. The raw resets and, in ``func``, the scan ports are bounded as
asynchronous inputs (doc/constraints.rst, Crossing bounds).

The hand-off SDC carries each budget as a number against a reference pin, the
clock pin of the register whose arrival lies nearest the tree's mean. The
chip's timer therefore takes the arrival from the block's own netlist and
SPEF at every corner.

Note that the mean arrival lies well after the clock pin, by 1.0 to 5.5 ns
over the domains and corners of the first pass
(runs/clock_tree_first_pass.txt). A chip register that launches ``rx_data``
from the root of rx_clk launches that much earlier than the block's registers
take it, which eases setup and takes the same amount from hold. The chip must
balance its launching and capturing registers against the block's trees, or
time the block through its Liberty views, whose arcs include the trees.

Downstream PCS
--------------

Frames leave on ``tx_data`` starting in lane 0, 4, 8 or 12. They arrive that
way, and when rx_clk runs faster than tx_clk the block deletes idle columns
and carries the four-lane shift into the frames that follow. The downstream
PCS must therefore accept /S/ in each of these four lanes, and gaps from which
idle columns have been deleted: at least five bytes between frames, and four
after a frame cut by Start before Terminate (doc/interface.rst, Transmit
stream).

Scan
----

The eight chains each stay inside one domain. Their lengths are those that
tests/scan/run.sh traced on the detail-placed database of placement run 5
(doc/test_checks.rst). The chains are stitched after global placement, and
the shift check passes on REL11's final netlist.

===== =============================== ======= ======
Chain Ports                           Domain  Length
===== =============================== ======= ======
0     ``scan_in[0]``, ``scan_out[0]`` rx_clk  2,063
1     ``scan_in[1]``, ``scan_out[1]`` rx_clk  2,063
2     ``scan_in[2]``, ``scan_out[2]`` rx_clk  2,063
3     ``scan_in[3]``, ``scan_out[3]`` rx_clk  2,064
4     ``scan_in[4]``, ``scan_out[4]`` tx_clk  535
5     ``scan_in[5]``, ``scan_out[5]`` tx_clk  535
6     ``scan_in[6]``, ``scan_out[6]`` axi_clk 265
7     ``scan_in[7]``, ``scan_out[7]`` dux_clk 730
===== =============================== ======= ======

That is 10,318 scan flops. The ten registers of the two capture controllers
are not scanned. A full load or unload takes 2,064 scan_clk cycles. No ATPG
patterns exist yet.

======= ============= =========== ===================================================
Mode    ``test_mode`` ``scan_en`` Clocks the tester provides
======= ============= =========== ===================================================
shift   1             1           scan_clk at up to 20 MHz, rx_clk and tx_clk running
capture 1             0           rx_clk and tx_clk at 12.8 ns, one scan_clk pulse
======= ============= =========== ===================================================

``test_mode`` is static, 1 through both test modes and 0 in operation. In
shift every domain runs on scan_clk, ``scan_in`` is taken and ``scan_out``
changes on scan_clk within the 12.8 ns budgets above. rx_clk and tx_clk must
run in both test modes, because the capture controllers' registers run on
them, ungated, in every mode.

Each capture controller (``u_rx_occ``, ``u_tx_occ``) turns a fall of
``scan_en`` into exactly two pulses of its functional clock. A capture goes
as follows:

1. Shift the chains in with scan_clk, and stop it low.
2. Lower ``scan_en`` while scan_clk is low. ``scan_en`` drives each
   controller's scan mux directly, so a change while scan_clk is high would
   cut a pulse short.
3. Each controller takes ``scan_en`` through a two-flop synchronizer on its
   functional clock and passes two pulses, 12.8 ns apart, to the rx_clk or
   tx_clk domain. In the capture check the first pulse came 39.9 to 48.9 ns
   after ``scan_en`` fell, and no pulse followed the second
   (tests/capture/run.sh on the RTL and the final netlist of the first pass,
   runs/capture_pulses.txt). The check passes on REL11 as well.
4. Give one scan_clk pulse after the second functional pulse. It captures the
   axi_clk and dux_clk domains, which run on scan_clk in this mode. The check
   gives it near the end of a 400 ns window after the fall of ``scan_en``.
5. Raise ``scan_en`` with scan_clk low and shift out.

``test_mode`` and ``scan_en`` are held by case analysis in every mode, so the
delay of ``scan_en`` to the scan flops and clock muxes is not timed by
sign-off. The capture check has zero cell delay and was not run with a
window shorter than 400 ns.

SRAM views
----------

The eight macros (four sky130_sram_2kbyte_1rw1r_32x512_8, four
sky130_sram_1kbyte_1rw1r_32x256_8) have a typical Liberty view only, at
TT 1.8 V 25C, which stands in at every corner with a derate of 0.90 and 1.10
on their cell delays. Every timing, power and IR figure through the macros is
therefore an estimate, the power and IR figures with each macro at 5 mW.

The views' input slew tables end at 0.04 ns, and no sky130hd driver meets that
at the slow corner. The flow repairs ``addr0``, ``addr1`` and ``wmask0`` to
0.5 ns, so every figure through those pins (setup and hold at the macro, its
internal power) is extrapolated beyond the tables' last point, on top of the
typical-only estimate (doc/constraints.rst, Derates and limits). The block's
own Liberty views inherit both caveats on every arc that passes through a
macro.

Open items
----------

REL11 passed every check of the sign-off command. The own clock check is
still open for the insertion delay, on the pending list
(signoff/pending). Setup and hold are met in every mode at
every corner, and slew and capacitance everywhere.

========================== ================================================================ ======
Item                       Figure                                                           Run
========================== ================================================================ ======
clock trees                insertion at ss 5.12, 4.55 and 4.23 ns against 3.5 ns on         REL11
                           rx, tx and axi (dux 3.24 ns); skew at ss 0.54, 0.54, 0.46
                           and 0.43 ns, within 0.6 ns; tt and ff pass
========================== ================================================================ ======

The SRAM address and mask pins meet the flow's 0.5 ns at every corner
(0.290 ns worst at ss, tests/sram_slew on REL11), but every delay through
them is still extrapolated beyond the views' 0.04 ns slew tables.

The IR drop is judged with ideal supplies at every strap end, since the
chip's bump plan is not known here.
