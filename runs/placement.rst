Placement: first runs on the RTL
================================

The placed database is build/flow/3_2_detail_place.odb, built with
constraints/dunlin_fxu.sdc. The current settings are those of run 4.

``make place`` runs the stages after synthesis: floorplan, power grid, scan
replacement, global placement with stitching and electrical repair, and
detailed placement with its reports. Both runs used ``MATCH_ENTRIES`` = 32,
the area mapping (runs/synthesis.rst) and constraints/dunlin_fxu.sdc in its
``func`` mode. Timing is at ss_100C_1v60 with the SDC's derates (5% on cells
and nets, 10% on the SRAMs) and 0.4 ns of setup uncertainty, with ideal
clocks. The SRAM timing rests on the typical-only view, so every figure
through a macro is an estimate.

Global placement is timing driven at a target density of 0.55. The scan
chains are stitched by location after it, then ports are buffered and
``repair_design`` fixes slew, capacitance and fanout. Detailed placement
legalizes and mirrors cells. The reports use placement parasitics, and a
global route estimate with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on
met1 to met4 gives the overflow.

Run 1
-----

The first run placed the design but left four faults.

- Repair inside timing-driven placement showed no progress line for ten
  minutes. A stack taken with gdb showed it working
  (``RepairDesign::repairNet`` in ``GraphDelayCalc::findDelays``), so it was
  slow, not stuck. The first pass at an overflow of 0.63 found 10,892 slew
  violations against the SDC's 0.5 ns limit and inserted 9,772 buffers
  (+31.5% of cell area). Global placement with its two repair passes took
  13 minutes, and the whole stage 18.
- ``scan_en`` reached 10,331 SCE pins unbuffered, with a slew of 418 ns::

      u_rx_path.u_fwd_writer.map_bad[272]$_DFFE_PP_/SCE    0.50  418.70 -418.20 (VIOLATED)

  The SDC holds ``scan_en`` and ``test_mode`` by case analysis in every mode,
  and repair leaves a constant net alone.
- ``buffer_ports`` chose ``clkdlybuf4s15_1``, a delay cell, for the 474 port
  buffers.
- 66,588 supply pins of repair buffers were left open, and pdngen had made
  supply pin shapes of 135 strap pieces inside the die, at macro halos.

The global route estimate (all nets, 15 minutes) overflowed in 2,382 gcells,
with a total overflow of 2,507. Nearly all of it lies between x = 500 and
1,500 um and y = 200 and 800 um: the west ends of both macro rows, the
middle channel's mouth and the receive logic west of them. Setup slack fell
from +0.90 ns on placement parasitics to -1.32 ns on global-route parasitics.

Fixes
~~~~~

- The flow frees ``scan_en`` and ``test_mode`` from case analysis after
  reading the SDC, so their nets are buffered and the shift paths through SCD
  are timed too. Sign-off still reads the SDC as written.
- Ports are buffered with ``sky130_fd_sc_hd__buf_4``.
- ``global_connect`` follows the repair.
- The power grid stage rebuilds each supply pin from its shapes on the north
  and south edges.
- The global route estimate leaves out nets of more than 1,000 pins (the
  clock nets, which the tree will replace).

Run 2
-----

==========================  =========  =========  =========  =========
Figure                      Run 1      Run 2      Run 3      Run 4
==========================  =========  =========  =========  =========
middle channel              110 um     110 um     160 um     160 um
target density              0.55       0.55       0.55       0.40
synthesized cells           41,980     40,797     40,305     40,305
placed cells                56,566     55,610     54,870     56,709
buffers                     16,152     16,774     16,545     18,384
cell area (um2)             689,681    701,813    696,821    718,876
utilization                 51.89%     52.06%     52.01%     52.44%
setup WNS at ss (ns)        +0.901     +1.323     +1.469     +1.769
setup TNS at ss (ns)        0          0          0          0
hold WNS at ff (ns)         +0.044     +0.050     +0.044     +0.063
slew and cap violations     10,434     80         58         68
overflowing gcells          2,382      1,144      541        0
total overflow              2,507      1,188      573        0
setup WNS, route est. (ns)  -1.319     -2.259     +0.120     +0.753
==========================  =========  =========  =========  =========

Run 1's route estimate included the clock nets; runs 2 and 3 leave them out.
Synthesized and placed cells leave out the eight macros, and placed cells
also the 41,000 taps.

The worst setup path of runs 1 and 2 is the transmit FCS
(``u_tx_path.u_framer.fcs_value``), and of run 3 the match compare
(``u_rx_path.u_parser.in_data[13]`` to
``u_rx_path.u_match_table.hit_high_q[21]``, +1.47 ns). The RTL changed between
runs, so the cell counts are not a like-for-like comparison. The 80 slew violations
left in run 2 are 0.03 to 0.04 ns over the limit, on cells that detailed
placement moved after repair.

The floorplan and scan check (``make check-floorplan``) passes on runs 2
and 3.

The global route estimate without the clock nets still overflowed in 1,144
gcells (total 1,188), again between x = 500 and 1,500 um and y = 400 and
800 um. Of these, 848 are gcells inside the west macros (``capacity:0``),
where the router pushed routes that found no room in the middle channel::

    violation type: Horizontal congestion
        comment: capacity:12 usage:13 overflow:1
        bbox = (627.9000, 586.5000) - (634.8000, 593.4000) on Layer -

Setup slack on global-route parasitics was -2.26 ns (TNS -4.87 ns), against
+1.32 ns on placement parasitics. The middle channel's west end is too narrow
for the 256 bits of write data and the receive logic that the placer packs
beside it, so run 3 widens the channel from 110 um to 160 um. That adds about
20 horizontal tracks for each 6.9 um row of gcells, roughly 150 tracks in all
against a deficit of about a dozen per gcell column.

Run 3
-----

The wider channel halved the overflow (541 gcells, total 573) and brought
the setup slack on global-route parasitics to +0.12 ns::

    congestion: overflow_gcells              541
    congestion: overflow_total               573
    congestion: setup_wns_slow_grt_ns        0.120
    congestion: setup_tns_slow_grt_ns        0.000

What is left lies between x = 500 and 1,000 um and y = 400 and 800 um, at the
west ends of both macro rows, and 412 of the 541 gcells are again inside the
west macros. The receive logic still enters the middle channel through a
mouth that the two westmost macros pinch.

Run 4
-----

Run 4 lowered the target density of global placement from 0.55 to 0.40 on
the same netlist as run 3, so that the receive logic spreads over more of the
west block instead of packing the mouth. The estimate then routed with no
overflow, and the setup slack on global-route parasitics rose to +0.75 ns::

    congestion: overflow_gcells              0
    congestion: overflow_total               0
    congestion: setup_wns_slow_grt_ns        0.753
    congestion: setup_tns_slow_grt_ns        0.000

The longer wires cost 1,839 more repair buffers (22,000 um2). The worst setup
path moved to the forward reader (``u_tx_path.u_reader.read_pointer[1]`` to
``next_end_lane[2]``, +1.77 ns). The flow keeps 0.40. Run 4 was built in
build/flow_run4 from a copy of the flow with only the density changed, and
build/flow is rebuilt with it by the next ``make place``.

Not done
--------

- No clock tree, so the clock nets (``rx_clock`` has 8,246 pins) are ideal
  and the hold figure is without skew. The placer put the forward writer's
  maps (4,289 cells of ``u_rx_path.u_fwd_writer``, clocked by rx_clk) north
  of the east end of the forward row, near the transmit logic that reads
  them, so the rx_clk tree must reach the north-east corner.
- The flow through detailed placement took 25 minutes on 8 threads, 21 of
  them in global placement with its repair, and the global route estimate 9
  more. That is beyond the 20 minutes that CI aims at.
- No timing repair (``repair_timing``) was run, and the design is not routed.
- Static IR drop and antenna checks have not been run.

Run 5
-----

Run 5 is the first at ``MATCH_ENTRIES`` = 16 and the first with the design
held to the standard cells' own 1.5 ns transition limit. The SRAM address and
mask pins stay at 0.5 ns through the flow's copy of their views. Run 4's
0.5 ns limit on every net had cost about 14,500 buffers.

The first pass missed setup by 0.67 ns at ss, on one endpoint::

    Startpoint: u_tx_path.u_reader.read_pointer[0]$_DFFE_PN0P_
    Endpoint: u_tx_path.u_reader.next_end_lane[3]$_DFFE_PN0P_
     ...  place12111/X (buf_4), place12104/X (buf_2), place12093/X (buf_2), ...
                                    -0.67   slack (VIOLATED)

The read pointer selects the forward map's 512-to-1 multiplexers, nine bits
wide, through five levels of repair buffers, which take 5.5 ns of the cycle.
Repair in global placement fixes slew and capacitance only, so the detailed
placement stage now runs ``repair_timing -setup`` and legalizes again. It
resized three cells and removed one buffer.

===============================  =========  =========
Figure                           Run 4      Run 5
===============================  =========  =========
MATCH_ENTRIES                    32         16
design transition limit          0.5 ns     1.5 ns
synthesized cells                40,305     37,805
placed cells                     56,709     41,858
buffers                          about      6,005
                                 14,500
cell area (um2)                  718,876    528,471
setup WNS at ss, func (ns)       +1.769     +0.281
setup WNS at ss, capture (ns)    +1.769     +0.281
setup WNS at ss, shift (ns)      +5.283     +5.440
hold WNS at ff (ns)              +0.063     +0.064
route estimate overflow          0          0
setup WNS on route parasitics    +0.753     -2.099
===============================  =========  =========

The figures by mode come from ``make mode-timing``, one session for each mode
with the SDC's case analysis as written, on placement parasitics with ideal
clocks. Sign-off ``--early`` (``make early``) passes lock, sdc, constrained,
exceptions and the tap rule on this database, and ``make check-floorplan``
passes.

Setup on global-route parasitics fell to -2.10 ns (TNS -13.6 ns). Long nets
now leave repair with slews up to 1.5 ns, which the route estimate's wire
resistance makes slower. The clock tree stage repairs setup and hold at both
corners, which is where these paths are to be closed; the run did not list
them, so their cause is not yet read.
