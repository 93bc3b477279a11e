Closure: SRAM pins, antennas and hold by mode
=============================================

This round works on the misses that the full sign-off of eco_11 left
(runs/eco.rst): hold in ``capture``, the capacitance at SRAM outputs, the
antenna nets and the SRAM address slew. Every trial starts from a clean
build of the flow at commit b49f951 (run A0), whose stages up to the
detailed route are those of eco_11, and every figure names its run. The
SRAMs have a typical Liberty view only, so every figure through a macro is
an estimate.

Clean build (A0)
----------------

A fresh clone at 9014dd5 stopped in synthesis after a minute::

    [ERROR STA-0100] unsupported object type Pin.
    Error: 1_2_yosys.sdc, 75 STA-0100

That commit held the SRAM address and mask pins to 0.5 ns with
``set_max_transition`` on the pins, which OpenSTA takes on ports, clocks
and the design only. The SDC keeps the 1.5 ns design limit, and
tests/sram_slew checks the 0.5 ns that the flow repairs to on the final
database at every corner (doc/constraints.rst). A0 then ran ``make
signoff`` at b49f951 from a fresh clone with an empty build folder and
HOME on 8 threads. Its global route and detailed route repeat grt_4 and
drt_2 to the picosecond (-0.016 ns and, extracted, -0.207 ns of setup at
ss), so they are the reference below.

Where the antenna diodes sit
----------------------------

runs/route.rst put most of the 9,046 diodes of the global-route stage on
the SRAM inputs. Counted on A0's 5_1_grt.odb, they are elsewhere:

=============================  ======  ======
Nets                           Nets    Diodes
=============================  ======  ======
on an SRAM pin                 202     1,245
others                         767     7,801
=============================  ======  ======

The worst carry 55 diodes each. They are single wires of 700 to 1,100 um
from a buffer to one flop pin, scan inputs and data inputs alike::

    55 net14300  buf_16/X (3563, 575) -> sdfrtp_1/SCD (2398, 586)
    55 net15745  buf_16/X (409, 113)  -> sdfxtp_1/D (1171, 627)
    49 net10479  buf_2/X (1613, 697)  -> sdfxtp_4/D (2402, 705)

The comparison of estimate and extraction (runs/rc_compare.rst) found that
1,086 of the 1,222 pins over the slew limit at ss on the global-route
estimate are diode pins, so these strings of diodes are also most of the
slew that the ECO repairs.

Buffering long wires (grt_12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In grt_12, ``repair_design -max_wire_length 400`` ahead of the first
global route (with the pin buffers of grt_11) split every wire over 400 um::

    [WARNING RSZ-0065] max wire length less than 3160u increases wire delays.
    [INFO RSZ-0037] Found 1560 long wires.
    [INFO RSZ-0038] Inserted 2003 buffers in 1560 nets.

The resizer places its repeaters on the Steiner tree, across the macros,
and legalization moved them up to 218 um to the nearest free row. The
first global route then overflowed by 2,386 over forward and extract
macro 0 and the channel between them, and the trial was stopped. The flow
does not buffer by wire length.

SRAM pin buffers at the global route (grt_8 to grt_13)
------------------------------------------------------

A buffer beside every SRAM pin whose far end lies more than 50 um away
would give the macro a short stub on each side: the 0.06 um2 gate area of
an SRAM input would see no long wire, and no SRAM output would drive one.
On A0's tree database this gives 355 input and 153 output buffers. The
global route of the stage overflowed each time:

=======  ========================================  ========
Run      Buffers placed                            Overflow
=======  ========================================  ========
grt_8    4 um outside the macro edge               7
grt_9    12 um outside                             5
grt_10   first free row, centred on the pin        6
grt_11   as grt_10, edge rows' met1 and met3 at    4
         0.9 along the macro
grt_13   as grt_10, edge rows at 1.0               6, then
                                                   GRT-0232
=======  ========================================  ========

Every overflow is a vertical one in the gcell row that holds the macro's
north edge, on forward macro 0 and once on extract macro 0::

    violation type: Vertical congestion
        srcs: net:_07385_ net:net15961 net:net15962
        comment: capacity:2 usage:3 overflow:1
        bbox = (765.9000, 552.0000) - (772.8000, 558.9000)

The macro tops stand 0.8 um above a multiple of the 6.9 um gcell, so that
row overlaps the macro by 0.8 um and the router can cross it only at the
macro's pins, one track for each. Without the buffers each pin net
arrives in that row and ends there. With them, the pin nets end at a
buffer one row up, and nets of the channel that use the edge row to pass
(``_07385_`` runs between y = 637 and 652 um) must also cross it. Holding
the row's horizontal layers at 0.9 cut the overflow to 4, and at 1.0 the
adjustment had no effect. In grt_13 the antenna repair on the congested
route stopped with ``GRT-0232 Routing congestion too high``. The global
route stage keeps its form of b49f951, and the SRAM outputs are buffered
by the ECO instead (below).

SRAM output capacitance
-----------------------

On A0's routed database ``dout1[3]`` of extract macro 0 drives 62 fF of
wire to a buffer 83 um away, 4.4 times the wire that distance needs::

    Net u_ext_sram.macro_out[99]
     Wire capacitance: 0.06202-0.06202
     Total capacitance: 0.06556-0.06579
     u_ext_sram.u_macro_0/dout1[3] output (770, 1111)
     wire15142/A input (sky130_fd_sc_hd__buf_2) (701, 1125)

The route of such a net runs along the edge row to a crossing away from
the pin, for the reason above. The ECO's repair, run alone on A0's routed
database with its parasitics and ``-cap_margin 20``, found 73 capacitance
violations and left the SRAM outputs as they were (dout1[3] at 65.8 fF
before and after, six SRAM outputs over their limit). It resizes and
buffers the loads of a net, and a macro's output pin gets no buffer of its
own at the pin. The ECO now puts a buf_4 in the first free row outside the
macro at every SRAM output whose load exceeds 80% of the limit
(flow/eco.tcl, SRAM OUTPUTS). On A0's database that is 42 outputs, from
22.1 to 65.8 fF.

Hold in every mode
------------------

The ECO repaired hold with the functional constraints only. It now runs in
three sessions: the functional repair, then hold repair with the capture
constraints and with the shift constraints, each read as sign-off reads
them (flow/eco_hold.tcl), then the route. After the route, the timing of
each mode is reported from the extracted parasitics (flow/mode_timing.tcl,
5_3_eco_timing_MODE.rpt). On A0's routed database (eco_13):

=========  ==========================  ==========================  =====
Mode       Before (hold at ss / ff)    After (hold at ss / ff)     Cells
=========  ==========================  ==========================  =====
capture    -0.128 / -0.090 ns          +0.318 / +0.051 ns          3
shift      +0.165 / -0.001 ns          +0.318 / +0.051 ns          2
=========  ==========================  ==========================  =====

Setup at ss stayed at +0.141 ns in capture and +3.097 ns in shift. These
figures rest on the routed parasitics of the unchanged nets, since the
nets that the ECO changed have none in these sessions.

After the route (eco_13)
------------------------

The ECO of this round ran from A0's routed database on 8 threads in 57
minutes: 42 SRAM output buffers, 18 clock buffers, 3,631 cells new or
resized by the functional repair, 3 in capture and 2 in shift. The full
detailed route reached 0 violations, and the antenna check then found 111
nets, 12 after the first round of diodes and 5 after the second.

========================================  ==================  ==================
Sign-off item (full run)                  A0 (eco_11's ECO)   eco_13
========================================  ==================  ==================
setup at ss, ``func``                     +0.093 ns           met
hold in ``capture`` (scan_in[7])          -0.169 ns at ss     met
output hold in ``capture``                -0.024 ns at ff     -0.028 ns at ff
SRAM outputs over their capacitance       7 at ss             1 at ss
other pins over their capacitance         0                   1 (333.4 fF
                                                              against 330.5)
pins over the slew limit at ss            0                   24 (1.529 ns)
antenna nets                              7                   5
SRAM address slew over 0.5 ns at ss       not checked         23 of 168
clock pin slew, lvs, routing, ir          pass                pass
========================================  ==================  ==================

Three findings from this run:

- The output hold at ``axi_rdata`` stays. The SDC's port budgets count from
  the register nearest the mean clock arrival, chosen when the SDC is read
  (``at_mean_arrival``). The ECO's capture session read the SDC before the
  parasitics, so it chose another register than sign-off does, and
  repaired against it. The timing by mode after the ECO, read the same way,
  showed -0.137 ns of capture hold at ss where sign-off passes. Read with
  the parasitics first, the same database gives +0.099 ns at ss and
  -0.024 ns at ff on ``axi_rdata[27]``, within 4 ps of sign-off, with the
  scan_clk reference at ``u_control.u_axi_regs.match_hold_value[2]``.
  eco_14 repeats the ECO with the parasitics read first in the hold
  sessions.
- The 24 slew pins are the diodes of one net, from the ECO's repair buffer
  ``wire15972`` (clkbuf_4) to ``u_fwd_sram.rd_data[4]``, which took 22 diodes
  in the two antenna rounds and still breaks the rule on met3 (ratio 11,522
  against 6,743). The rounds add load after the last slew repair.
- dout1[15] of forward macro 3 was under the 80% trigger on the routed
  database before the ECO, and its net came out at 32.1 fF after every
  wire was routed again.

The SRAM address slew (tests/sram_slew) ran for the first time here. Its
worst pins sit on extract macro 0 (addr0[5] at 0.820 ns at ss) and forward
macro 0, the two macros at the west end where the address nets arrive from
the middle of the block. The flow repairs those pins to 0.5 ns on
estimated parasitics, and no stage checks them on the routed wires.

Parasitics first in the hold sessions (eco_14)
----------------------------------------------

eco_14 repeats eco_13 with the capture and shift sessions reading the
parasitics before the SDC, so that they choose the same reference
registers as sign-off. The capture session then saw less to repair
(before: +0.054 ns at ss and -0.030 ns at ff, against -0.128 and -0.090 in
eco_13) and changed 2 cells. Sign-off on its final database:

============================================  ==================  ==================
Item                                          eco_13              eco_14
============================================  ==================  ==================
hold in ``capture``, scan_in[7] to            met                 -0.168 ns at ss,
u_dux_reset_sync.meta SCD                                         -0.057 at ff
output hold in ``capture`` (axi_rdata[27])    -0.028 ns at ff     -0.028 ns at ff
pins over the slew limit at ss                24 (1.529 ns)       48 (1.543 ns)
pins over their capacitance limit at ss       2                   4
antenna nets                                  5                   4
============================================  ==================  ==================

The reference registers were not the cause that mattered. Both hold
sessions time a database on which the nets changed by the functional
repair, the 18 new clock buffers among them, have no parasitics, so the
clock arrivals of the registers behind those buffers are early by their
wire. eco_13 fixed the scan input only because its reference register made
that path fail in the session as well. Hold repair in the test modes needs
the changed nets' parasitics: an estimate from the incremental global
route, or a second repair after the route on extracted parasitics. eco_14
is not kept, and the flow stays at eco_13.

Buffers at the SRAM address pins (eco_15)
-----------------------------------------

eco_15 adds to eco_14 a buf_4 at every SRAM address or mask pin whose slew
at ss exceeds 0.4 ns on the routed parasitics, placed in the first free
row or column outside the macro, the same way as the output buffers. On
A0's database that is 52 pins. The incremental global route fitted, and
the detailed route and two antenna rounds ran as before (114, 11 and 3
antenna nets). Sign-off (slack, electrical, antenna) and tests/sram_slew
on its final database:

============================================  ==================  ==================
Item                                          eco_13              eco_15
============================================  ==================  ==================
SRAM address slew over 0.5 ns                 23 at ss, 2 at tt   4 at ss (0.604 ns)
pins over the slew limit at ss                24 (1.529 ns)       0
pins over their capacitance limit at ss       2                   2 (dout1[15] and
                                                                  [26] of forward
                                                                  macro 3, 30.9 fF)
antenna nets                                  5                   3
setup at ss                                   +0.067 ns           +0.130 ns
hold in ``capture``, scan_in[7]               met                 -0.154 ns at ss
output hold in ``capture``                    -0.028 ns at ff     -0.028 ns at ff
============================================  ==================  ==================

The address buffers work: the SRAM address slew fell from 0.820 to
0.604 ns at ss, and the slew and antenna misses went down with the changed
routes. The capture scan input misses again because eco_15 carries the
hold sessions of eco_14. The next ECO combines the address buffers with a
hold repair that sees the changed nets' parasitics, and puts the SRAM
output trigger lower, since dout1[15] and dout1[26] of forward macro 3 grew
from under the 80% trigger to 31 fF in the new route.

Hold at each corner alone, address buffers and clock entry (eco_16)
--------------------------------------------------------------------

Three causes made the hold sessions of eco_13 to eco_15 see other hold
figures than sign-off:

- Sign-off times each corner in a session of its own, and the SDC's helper
  picks the register nearest the mean clock arrival at that corner as the
  reference of the port budgets. With two corners loaded it picks one
  register for both. On eco_13's final database the reference of the
  ``capture`` output budgets at ff is ``match_hold_value[10]`` behind a
  gated branch and an ECO clock buffer, at 1.244 ns, against 0.938 ns at the
  launching ``axi_rdata`` registers: -0.028 ns at sign-off, met in the
  two-corner session. tt was not loaded at all, and sign-off's -0.013 ns at
  tt (an rx input) was not seen.
- The nets that the functional repair changed were timed with their old
  extracted wires or none (eco_14).
- The full route after the sessions drew the wires again. On eco_15 the
  scan_clk wire to the dux clock mux, driven by a buf_4 that the ECO's
  repair put there, grew from 194 to 270 fF; its slew reached 1.16 ns at
  ss and the mux's delay moved by 0.4 ns. A session on eco_15's last
  database with the estimate below saw scan_in[7] met by 0.13 ns at ss;
  sign-off on the routed result failed it by 0.154 ns.

eco_16 (commit 7ea093c, 8 threads, from R's routed database) changes the
ECO stage accordingly:

- flow/eco_hold.tcl runs once for each mode (``capture``, ``shift``) and
  corner (ff, tt, ss) with one corner's Liberty loaded. It reads the
  route's extraction for every net whose pins sit where they sat at the
  route (flow/eco_nets.tcl compares each net's pins and their cells'
  places with the route's, and flow/spef_filter.py leaves the changed ones
  out of the SPEF), the placement estimate for the rest, and then the SDC,
  in sign-off's order. tt reads the max-RC extraction, since the route is
  extracted at max and min only. Its hold margin is 0.1 ns.
- Data buffers between a clock port and the first cell that is not a
  buffer become clkbuf_16: on eco_16 the buf_4 on the scan_clk wire to the
  dux mux and the buf_12 on the one to the axi mux and the capture
  controllers' scan muxes.
- The SRAM address buffers of eco_15, from 0.25 ns at ss on the route's
  parasitics (82 pins), and the SRAM output buffers from 60% of the pin's
  limit (92 pins; eco_13: 42 from 80%).
- Three antenna rounds in place of two.

The first start stopped in the second ``shift`` session: the SDC's own loop
variable ``name`` had renamed the first session's database. The session's
names now carry a prefix.

The stage's own lines:

============================  ======================================================
Step                          eco_16
============================  ======================================================
functional repair             3,315 slew and 73 capacitance violations; 3,080
                              resized, 417 buffers; 3 hold buffers; 18 clock
                              buffers; 3,693 cells new or resized
capture at ff                 hold +0.017 ns before, 77 cells
capture at tt, ss             +0.141 and +0.331 ns, nothing to do
shift at ff                   hold +0.032 ns before, 2 cells
shift at tt, ss               +0.141 and +0.331 ns, nothing to do
route                         0 violations; antenna nets 103, 12, 4, then 2
                              (267, 82 and 37 diodes); 53 minutes
six hold sessions             5 minutes
============================  ======================================================

Sign-off and own checks on its final database (runs/signoff_eco16.txt):

============================================  ==================  ==================
Item                                          eco_13              eco_16
============================================  ==================  ==================
setup at ss, ``func`` / ``capture``           +0.067 / +0.133 ns  +0.166 / +0.166 ns
hold at ff, ``func`` / ``capture``            +0.037 / -0.028 ns  +0.093 / +0.087 ns
hold in ``capture`` at tt                     -0.013 ns           +0.159 ns
pins over the slew limit at ss                24 (1.529 ns)       0
pins over their capacitance limit at ss       2                   0
antenna nets                                  5                   2
SRAM address slew at ss                       0.820 ns (23 over)  0.232 ns (0 over)
dux_clk insertion at ss                       3.53 ns             3.50 ns
clock pin slew at tt                          148.8 ps            146.4 ps
placed cells / cell area                      54,475 / 614,541    54,609 / 615,562
power at tt                                   174.7 mW            174.9 mW
============================================  ==================  ==================

Slack and electrical are met at every corner in every mode, and the pending
rows of output hold, capacitance, slew and the SRAM address slew had
nothing left under them. The run ended SIGNOFF FAIL only because those rows
and the recorded endpoint count (17,246 against 17,218 excepted) were still
eco_13's; the list and record were renewed from it (``signoff run --only
placement,routing,power,slack,constrained,exceptions --record``). Two
antenna nets remain: net13944, at the scan input of
``u_rx_path.u_match_table.entry_mask[0][42]``, has been over the rule on
met3 on every ECO database so far, and net16135 at
``u_fwd_sram.rd_data[22]`` D. Why the diode rounds leave them is not yet
traced. The skew and insertion at ss are unchanged within 0.02 ns, as
expected: the ECO does not touch the trees' structure.

Jumpers on the last antenna nets (eco_16j)
------------------------------------------

The two nets that eco_16 leaves over the antenna rule are single wires into
one flop pin: net13944 runs 1,010 um from the scan-input buffer
``input13944`` (buf_6) to the scan input of
``u_rx_path.u_match_table.entry_mask[0][42]`` and carries 25 diodes;
net16135 runs 1,198 um from the repair buffer ``wire16145`` (buf_6) to
``u_fwd_sram.rd_data[22]`` D and carries 37. Every diode sits at the sink,
and the met3 wire stays over the rule with them.

eco_16j repeated eco_16's route stage (flow/eco_route.tcl) on 6 threads from
eco_16's last hold database, with one more step after the three diode
rounds: ``repair_antennas -jumper_only`` on the nets still over the rule,
then a detailed route. The diode rounds gave the same sequence as on 8
threads (103, 12, 4, then the same 2 nets); the jumper step reported both
nets and left both over the rule. A jumper step on eco_16's routed database
in a session of its own stopped in the detailed route on unchanged reset
pins (DRT-1231), as incremental routes did before (runs/eco.rst). Jumpers
are not used. The next trial breaks such wires with a buffer (eco_18).

Long wires split before the route (eco_18)
------------------------------------------

eco_18 (branch trial/eco-18, commit f277c99; 6 threads, from R's routed
database) adds one step to eco_16's ECO after repair: every net whose sinks
lie more than 800 um from a driver weaker than an _8 cell gets a buf_6
halfway between the driver and those sinks (the sinks more than 500 um
away move behind it). On R's database that is 47 nets, 34 of them with one
such sink, net13944 and net16135 among them. Everything else is eco_16's.

=================================  ==================  ==================
Item                               eco_16              eco_18
=================================  ==================  ==================
antenna nets after each round      103, 12, 4, 2       124, 9, 2, 0
diodes added by the rounds         386                 279
signoff ``antenna``                2 nets              0 nets
signoff ``slack``                  met, +0.166 ns      met, +0.160 ns
                                   setup, +0.087 hold  setup, +0.092 hold
signoff ``electrical``             met                 met
=================================  ==================  ==================

The split clears the last two antenna nets without a jumper. Setup at ss
is 6 ps lower, on a route drawn with 6 threads in place of 8. The figures of eco_18 come from a run on
6 threads with ``signoff run --only slack,electrical,antenna`` and then a
full ``signoff`` run on its final database (below); the flow on main stays
that of release 1.0 until a clean checkout of the change has run.

The full ``signoff`` run on eco_18's final database, with the antenna row
left out of the pending list in that build, passed 28 checks, DRC and LVS
among them, and failed only ``record``: 17,226 excepted endpoints against
eco_16's 17,246 (runs/signoff_eco18.txt). With the record renewed, eco_18's
database has no sign-off miss. The own clock check (insertion and skew at
ss) is outside the command and stays open.

eco_18 at 8 threads (W18) and the record
----------------------------------------

W18 ran eco_18's flow (commit dfcf36c, the long-wire split in flow/eco.tcl)
on 8 threads from R's routed database, with the antenna row out of the
pending list. Its figures equal eco_18's (6 threads) to within 3 um2 of
cell area: antenna nets 124, 9, 2, then 0 over the three rounds, setup
+0.160 ns and hold +0.092 ns at sign-off, 17,226 excepted endpoints. The
full ``signoff`` run on its final database passed 28 checks and failed only
``record``, against eco_16's figures. ``signoff run --only
placement,routing,power,slack,constrained,exceptions --record`` on that
database wrote runs/signoff.csv (commit 2c1fe38). The own clock check on
W18 (tests/clock/run.sh, ss): insertion 6.06, 5.08, 5.19 and 3.51 ns, skew
0.84, 1.04, 1.01 and 0.90 ns (rx, tx, axi, dux); dux_clk's insertion is
now 9 ps over the 3.5 ns it met on eco_16.

Clock skew at ss: where it comes from
-------------------------------------

The late arrival at every tree sink of eco_16's final database at ss
(REL2, one corner loaded, route extraction), and for each sink the chain
of clock cells above it, read from the database:

- Every domain's late sinks hang below tree nets whose load the route made
  large: on R's routed database 101 nets of the builder's buffers have a
  driver slew over 0.22 ns at ss, the worst 0.65 ns
  (clknet_6_25_0_rx_clock_regs, 0.43 pF on 8 leaf buffers). The latest
  tx_clk sink (u_fwd_sram.rd_data[38], 5.06 ns) sat behind two of them,
  clkbuf_4_2__f_tx_clock_regs (0.38 pF, 0.59 ns stage delay) and
  clkbuf_leaf_115_tx_clock_regs (0.31 pF, 0.72 ns), where the stages beside
  them take about 0.3 ns. Sinks below one more net with a slew over
  0.30 ns arrived later on average: rx_clk 5.52 against 5.41 ns, dux_clk
  2.83 against 2.63 ns.
- The ECO's clock buffers among slow clock pins add a stage: the 16
  axi_clk sinks behind them arrived at 5.12 to 5.18 ns, the other gated
  axi_clk sinks at 4.53 to 4.75 ns and the ungated ones at 4.18 to 4.32 ns.
- The registers behind the clock gates arrive later than the ungated tree
  of their domain: the gate and the gated tree's own levels add 0.3 to
  0.5 ns that the tree stage's delay cells (flow/cts.tcl) balanced only on
  the placement estimate.

A clkbuf_16's delay on those nets is almost all its drive resistance times
its load (500 um of met3 adds a few picoseconds of its own), so the fix
tried first splits a slow net's loads among copies of its driver placed
beside it.

Splitting the slow clock nets (trial eco_19)
--------------------------------------------

eco_19 (branch trial/eco-19) adds to eco_18's ECO, before its clock pin
buffers: every net of the builder's buffers whose driver or clock pins are
over 0.22 ns at ss has its loads, ordered along the longer side of their
box, cut into groups of at most about 0.2 pF, and each group but the first
gets a copy of the driver beside it, fed from the same net. The nets that
the ECO has changed then get the placement estimate.

================  ==========================================================
Run               What happened
================  ==========================================================
S1, 3 starts      7 threads from R. With the trunks split as well, the
                  incremental global route dropped the trunks' double-width
                  rule (GRT-0273) and stopped in its maze routing
                  (GRT-0183, net13337); with the trunks left whole it stopped
                  the same way on net12283 once a copy hung on a trunk. The
                  route stage assigns that rule only after global routing
                  for this reason (flow/global_route.tcl), so the ECO now
                  sets the rule aside during its incremental route and sets
                  it again after it. The third start was stopped for S2.
S2                7 threads from R; 101 nets split, 102 copies; passed the
                  incremental route. Own clock check on its final database
                  at ss: skew 0.82, 0.72, 0.84 and 0.52 ns, insertion 5.62,
                  4.65, 4.87 and 2.95 ns (rx, tx, axi, dux), against 0.84,
                  1.04, 1.01, 0.90 and 6.06, 5.08, 5.19, 3.51 on W18. ECO
                  timing: setup +0.100 ns at ss, hold +0.034 ns at ff in
                  every mode. Antenna nets 121, 9, 3, then 1 after the three
                  rounds. Its sign-off was stopped with DRC running, to free
                  the cores for the runs below.
================  ==========================================================

The split alone brings dux_clk within 0.6 ns and cuts the insertion of
every domain by 0.2 to 0.4 ns, but leaves rx_clk, tx_clk and axi_clk over
0.6 ns and one antenna net. The ECO's clock pin buffers still sit on the
gated axi_clk branches, and the gated registers still arrive late.

What read_spef does to the estimate
-----------------------------------

A first balancing step after the split (S3) measured the arrivals with the
changed nets "estimated from placement" and put 1,858 delay cells in, on
figures that did not match the hold database's. A test session on S2's
5_3_repair.odb showed why: after ``estimate_parasitics -placement``,
``read_spef`` of the filtered extraction drops the parasitics of every net
its file leaves out::

    after_estimate  clock_split_net_0 wire 0.2267 pF
    after_slow_spef clock_split_net_0 wire 0.0000 pF
    after_fast_spef clock_split_net_0 wire 0.0000 pF

The hold sessions of flow/eco_hold.tcl use the same order, so in eco_16,
eco_18 and release 1.0 every net that the ECO
changed had no wire in those sessions. The final figures do not rest on it
(sign-off reads the extraction of the final route, and hold is met there
at every corner), but the hold repair in ``capture`` and ``shift`` worked
on nets without wire. ``est::estimate_parasitic_net``, called for each
changed net after the file is read, restores the estimate (the same
session: 0.2267 pF again on all 4,876 changed nets); trial eco_19 does
that in the ECO and in every hold session (flow/eco_nets.tcl,
``estimate_changed_nets``). With it, capture at ff took 116 hold buffers
(S4) where eco_16 took 77.

Balancing the gated branches and the early leaves (S4 to S6)
------------------------------------------------------------

After the split, eco_19 moves what is early later, where it hangs on the
tree, and nothing earlier, so the latest arrival stays: a domain's ungated
tree gets delay cells at its first buffer until it is no earlier than the
gated registers, and each leaf driver whose earliest register is more than
0.45 ns before the domain's latest sink gets up to four clkbuf_4 ahead of
it, counted from what one adds (measured on the first, 0.21 to 0.24 ns at
ss). Drivers of SRAM clock pins are left alone.

================  ==========================================================
Run               What happened
================  ==========================================================
S4                8 threads. The balance read arrivals through a path
                  iterator without bringing the timing up to date after each
                  cell, so its figures did not move and it went on adding
                  cells: its hold database, timed alone, put the ungated
                  axi_clk tree at 7.7 ns. Stopped in the route.
S5                7 threads. 272 balance cells (4 at the axi_clk ungated
                  tree, 205, 35 and 27 at rx, tx and axi leaf drivers). Own
                  clock check on its final database at ss: skew 0.74, 1.04,
                  0.55 and 0.50 ns, insertion 5.63, 5.01, 5.19 and 2.93 ns
                  (rx, tx, axi, dux). axi_clk and dux_clk now meet 0.6 ns,
                  and dux_clk meets 3.5 ns. tx_clk's latest sink
                  (u_fwd_sram.rd_data[38], 5.01 ns) sits behind a clock
                  buffer that the ECO put among slow pins, 0.35 ns after the
                  rest; rx_clk's earliest (a synchronizer at 4.90 ns) hangs
                  on one of the tree stage's delay cells, which the balance
                  did not count as a leaf driver. ECO timing: setup
                  +0.031 ns at ss, hold +0.021 ns at ff; antenna nets 127,
                  16, 4, then 3. The step also overwrote the ECO's list of
                  the cells as they were, so all 54,482 cells were free to
                  move in the ECO's legalization (0.2 um on average); its
                  figures carry that.
================  ==========================================================

A wire-length limit at placement (wire_1)
-----------------------------------------

On R's routed database 334 nets carry ten or more diodes each, 7,493 of
the 9,315: single wires whose farthest pins lie 293 to 1,434 um apart
(median 588 um), from a buffer to an SRAM address pin, a scan input or a
register. 1,788 nets of the design span more than 400 um. wire_1 (branch
trial/wire-length, 8 threads, from R's build) gives the repair at global
placement ``-max_wire_length 400``::

    [WARNING RSZ-0065] max wire length less than 3160u increases wire delays.
    [INFO RSZ-0037] Found 1599 long wires.
    [INFO RSZ-0038] Inserted 2940 buffers in 1700 nets.

against 981 buffers in 260 nets without the limit. The global route then
overflowed in 1,537 gcells and the flow stopped (5_1_congestion.rpt). The
limit adds almost 2,000 buffers along the same channels that the long
wires use. It is not in the flow; a next attempt would limit only the
nets into single gate pins, or buffer them in the ECO by length, as
eco_18 does for the wires behind weak drivers.

Release 1.1 (REL3)
------------------

A fresh clone of 2c1fe38 (eco_18's flow with the record renewed from W18),
with an empty build folder and HOME, ran ``make signoff`` on 8 threads
uninterrupted in 108 minutes: SIGNOFF PASS at ``dunlin_fxu`` with 29
checks passing; own checks 12 passed, 1 open (the clock tree, on the
pending list), 0 failed (runs/clean_checkout_2c1fe38.txt). Every figure
of its sign-off report and of its own checks equals W18's.

S6 (branch trial/eco-19, 07a0590, 7 threads from R) changes three things
after S5: slow clock pins on a net of the tree builder's buffers get a
copy of their driver beside it in place of a buffer among them (the
capture controllers' registers on the port nets keep their buffers); the
tree stage's delay cells ahead of stray registers count as leaf drivers;
and the balance keeps the ECO's list of cells as they were. Two starts
stopped with EST-0104 (inconsistent parasitics state) at the first buffer
inserted after a driver copy made on the database; the copies are now
made after the buffers, and the nets they edit get their estimate at once.

===========================  ================  ================  ================
Own clock check at ss        W18 (release)     S2 (split)        S6
===========================  ================  ================  ================
skew rx / tx / axi / dux     0.84 / 1.04 /     0.82 / 0.72 /     0.74 / 0.90 /
                             1.01 / 0.90 ns    0.84 / 0.52 ns    0.46 / 0.53 ns
insertion rx / tx / axi /    6.06 / 5.08 /     5.62 / 4.65 /     5.63 / 4.82 /
dux                          5.19 / 3.51 ns    4.87 / 2.95 ns    4.92 / 2.95 ns
ECO setup at ss / hold at ff +0.160 / +0.092   +0.100 / +0.034   +0.007 / +0.039
antenna nets after 3 rounds  0                 1                 0
===========================  ================  ================  ================

(W18's setup and hold are sign-off's; S2's and S6's are the ECO's own
timing on the extracted route.) S6 meets 0.6 ns on axi_clk and dux_clk
and 3.5 ns on dux_clk. What is left: rx_clk's earliest sink is still the
synchronizer u_rx_path.u_fwd_writer.u_rptr_sync.sync_out[7] at 4.90 ns,
against 5.63 ns for the registers behind the rx counters' copy gate, so
either the synchronizer's driver is still not among those the balance
delays or one cell was not enough; tx_clk's latest is forward macro 0's
read clock (4.82 ns) on a copy of its leaf driver, while its earliest
registers (the framer's output registers) arrive at 3.92 ns, and drivers
of SRAM clock pins are left out of the balance. The setup margin at ss
came down to +0.007 ns, so the balance needs its effect on the read paths
checked before it goes into the flow. S6's full ``signoff`` run (its
clone still carried eco_16's record) passed 27 checks, ``slack``,
``antenna``, DRC and LVS among them, and failed two: ``clocks``, with 3
clock pins over 150 ps at tt (152.5 ps worst, at
u_control.u_tx_counters.acknowledge, a register on a copy or split net),
and ``record`` (17,224 excepted endpoints, power 178.8 mW against 174.9).
None of eco_19 is in the flow yet: it needs the clock pin slew on the
split nets fixed, then a record and a clean checkout.

Clock trim on the routed database (stage 5_4)
---------------------------------------------

S6 decided its delay cells on the ECO's estimate: the route's extraction
for unchanged nets and the placement estimate for the nets it changed.
On S6's final extraction the changed clock nets came out with about the
estimated capacitance (median 0.98 of the estimate), but their sinks
arrived 0.23 ns earlier to 0.28 ns later than the ECO had predicted. The
tree nets that cross the SRAM rows are routed through the macro channels
on met1 and met2, although the clocks are given met3 and met4, because
the global route's guides put them there (a 517 um met2 guide in the
channel at x = 1,290 um). Such a net carries up to 2.2 kohm where the
estimate has about 0.3 kohm::

    clknet_6_25_0_rx_clock_regs   2,249 ohm extracted, one segment of 404 ohm

A balance decided before the route therefore cannot land within 0.6 ns,
and we moved it after the route. The new stage 5_4 (flow/clock_trim.tcl)
reads the ECO's routed database and its extraction and measures every
arrival on the extracted wires:

- a clock pin over 0.225 ns of slew at ss gets a clkbuf_16 among its
  pins, on the side of the loads;
- in each domain the latest sink L sets a floor of L - 0.5 ns. Each driver
  group whose earliest register is below the floor, taken in order and
  measured again when it is reached, gets a clkbuf_16 beside its driver
  that takes all its loads, and up to three delay cells chosen from
  clkbuf_16 and clkdlybuf4s15, s18, s25 and s50 by the delay each one
  measurably adds, never past L. Groups that hold an SRAM read clock and
  no register are left alone;
- setup and hold are repaired (margins 0.02 and 0.05 ns) and the new
  cells legalized.

Hold is then repaired in ``capture`` and ``shift`` at each corner as in
the ECO, and flow/trim_route.tcl routes the changed nets again.

Two faults of the incremental route showed on the first trial (T1, on
S6's routed ECO):

- the detailed router stopped with DRT-1231 (no access point) on
  ``u_control.u_rx_counters.count[38]`` RESET_B, a pin whose net was
  untouched but whose cell's clock net had changed. Every signal net of a
  cell on a changed net is now drawn again, SRAMs and tree drivers
  excepted;
- the router then cut 18 of the 36 trunk nets that carry the double-width
  rule short: the rx_clk port trunk went from 666 um to 125 um of wire,
  leaving its far pins open, and the own clock check read 0.605 and
  0.650 ns of skew on rx_clk and tx_clk from the broken trees. The trunks
  are now removed and drawn again whole.

Since neither the router nor the antenna check reports such an open,
flow/wire_check.tcl compares each net's routed length with the gap
between its pins' boxes and stops the stage when a wire is more than
10 um and a tenth short of it. On T1's broken route it flags 5 trunks;
on S6's ECO database it flags none. A first version that measured from
pin centres flagged 8,076 nets and was dropped.

T1 predicted on its measured arrivals a skew at ss of 0.529 ns on rx_clk,
0.529 on tx_clk, 0.520 on axi_clk and 0.527 on dux_clk, with 370 clock
cells (169 on rx_clk, 185 on tx_clk, 13 on axi_clk and 3 buffers at slow
pins), setup +0.194 ns at ss and hold +0.059 ns at ff. TR1 repeated it
with the fixed route on 8 threads from R's build. Its ECO equalled S6's,
and the trim route changed 742 nets, drew 6,546 again, took 11, 0 and 0
antenna nets in its rounds and found no short wire. Its mode timing on
the extracted trim route read:

============  ================  ================
Mode          setup at ss       hold at ff
============  ================  ================
``func``      +0.203 ns         +0.058 ns
``shift``     +3.035 ns         +0.097 ns
``capture``   +0.203 ns         +0.097 ns
============  ================  ================

TR1's machine stopped during its hand-off views, so its sign-off never
ran and its build was lost. The flow on main took the eco_19 ECO and
stage 5_4 at commit 8042304, and a clean checkout of that commit (REL4)
is the first full run of both.

REL4 (8042304) ran ``make signoff`` from a fresh clone with an empty build
folder and HOME on 8 threads, uninterrupted, in 5 h 54 min
(runs/clean_checkout_8042304.txt). Its ECO and trim equal S6's and TR1's.
The own clock check on its final database now meets the skew at every
corner:

===========================  ==================  ==================
Own clock check at ss        W18 (release 1.1)   REL4
===========================  ==================  ==================
skew rx / tx / axi / dux     0.84 / 1.04 /       0.54 / 0.58 /
                             1.01 / 0.90 ns      0.56 / 0.53 ns
insertion rx / tx / axi /    6.06 / 5.08 /       5.63 / 5.01 /
dux                          5.19 / 3.51 ns      5.25 / 2.94 ns
===========================  ==================  ==================

The full ``signoff`` passed 28 checks (``clocks``, ``slack``,
``antenna``, DRC and LVS among them) and failed ``record``, whose figures
were release 1.1's::

    fail cell_area_um2: 6.2907e+05, recorded as 6.1581e+05 (within 1.23e+04)
    fail excepted_endpoints: 17224, recorded as 17226 (within 0.02)
    fail power_mw: 184.32, recorded as 175.09 (within 3.5)

The trim's 370 clock cells and the ECO's driver copies are new cells on
the clock trees, so area and power rose. The power was not broken down by
class, and it is an estimate, since the SRAM views are typical only. The
record was renewed from REL4's final database with ``signoff
run --record``. A clean checkout with that record has not run yet. The
insertion delay at ss stays open: the split and the trim add delay to the
early branches and cannot take any from the latest.

Long wires in place of diodes (ant_1 to ant_4)
----------------------------------------------

The global-route stage of a build of 32c1872 (TD, 7 threads, equal to
REL5 up to that stage) repeats the diode count of earlier runs: 9,046
diodes on 969 nets, 17.0% of the 53,263 placed cells, and 329 nets with
ten or more diodes carry 7,344 of them. The stage's log shows why the
count grows. Each round finds fewer violations but puts many diodes on
the nets that are left::

    [INFO GRT-0012] Found 1340 antenna violations.
    [INFO GRT-0302] Inserted 523 jumpers for 464 nets.
    [INFO GRT-0015] Inserted 4646 diodes.
    [INFO GRT-0012] Found 315 antenna violations.
    [INFO GRT-0015] Inserted 2207 diodes.
    ...
    [INFO GRT-0015] Inserted 378 diodes.
    [INFO ANT-0002] Found 8 net violations.

The kit's metal rule allows a side-area ratio of 400 with no diffusion,
and 2,609 plus about 400 per um2 of diffusion beyond 0.0225 um2. A
diode_2 (0.43 um2) lifts the limit to about 2,770, and every further
diode adds only about 170. A single wire of 700 to 1,400 um into a flop
D or SCD pin (gate area 0.159 um2) or an SRAM pin (0.06 um2 in the
run-time LEF) therefore takes 20 to 55 diodes. The longest guide of 249
of the 329 nets is on met3, 35 on met4, 22 on met2 and 23 on met1. We
expect that the router's jumpers cannot serve the met3 and met4 pieces,
since no signal layer lies above met4 (met5 carries the supply straps);
the jumper code's rule was not read.

We cut those wires with buffers on the global-route stage's database.
Each trial ran the stage's own script with the change, from TD's
``4_2_cts_repair.odb``, on 4 threads:

=======  ==========================================================  ============
Trial    Change                                                      Result
=======  ==========================================================  ============
ant_1    after antenna repair, the diodes of the 329 nets with ten   stopped
         or more removed; buf_4 every 300 um on the straight line    (EST-0104 at
         from driver to sinks, points inside a macro moved to its    the first
         nearest edge                                                 buffer)
ant_2    ant_1 with the buffers inserted on the placement estimate   overflow 1
         (280 nets split, 446 buffers)                               after the
                                                                     split
ant_3    every diode of a trial repair removed before timing         overflow 3
         repair, nets split as in ant_2, then the stage's repair     after repair,
                                                                     stopped
ant_4    ant_3 with each buffer placed on the net's own global       overflow 0,
         route (its guides), away from the macros                    4,270 diodes
=======  ==========================================================  ============

In ant_2 and ant_3 the overflow lay at the mouths of the middle channel
(x = 614 and 1,200 um, y = 565 to 690 um, one track over in each gcell).
A point on the straight line between driver and sink is not on the
route's L or Z shape, so the two new pieces took tracks the route had not
used, in the channel that was already the fullest. In ant_4 the buffers
stand on the route itself (the guide boxes, searched breadth-first from
the driver's to the sink's), and the new pieces reuse its tracks.

==========================================  ============  ============
Global route (TD build of 32c1872)          stage         ant_4
==========================================  ============  ============
nets split, buffers added                   none          276, 531
nets left (sinks over 150 um apart)         none          77
overflow after repair                       0             0
setup WNS at ss after repair                -0.016 ns     -0.166 ns
setup TNS at ss after repair                -0.016 ns     -0.229 ns
hold WNS at ff after repair                 +0.020 ns     +0.031 ns
diodes                                      9,046         4,270
diodes on nets with ten or more             7,344 (329)   2,426 (120)
antenna nets after five rounds              8             1
placed cells (taps apart)                   53,263        48,988
diodes among placed cells                   17.0%         8.7%
cell area (taps apart)                      592,806 um2   584,195 um2
==========================================  ============  ============

The split costs 0.15 ns of setup at ss on global-route parasitics, and
the stage's repair reported RSZ-0062 (setup not fully repaired); the
paths were not read. The 120 nets that still carry ten or more diodes are
mostly the 77 left unsplit, whose sinks lie 150 to 640 um apart. The
change is on branch trial/antenna-split (flow/long_wires.tcl and the
stage); it is not in the flow on main, which REL5 runs.

ant_4's database then went through the stage's detailed route and
extraction (flow/detail_route.tcl and flow/extract.tcl, 7 threads, 70
minutes), against REL5's own detailed route of the same build:

==========================================  ============  ============
Detailed route, extracted                   REL5 (5_2)    ant_4
==========================================  ============  ============
setup WNS / TNS at ss                       -0.207 /      -0.650 /
                                            -0.499 ns     -2.363 ns
hold WNS at ff                              -0.019 ns     +0.050 ns
router violations at the end                0             0
antenna nets after the route, then after    107, then 8   111, then 9
one round of diodes
==========================================  ============  ============

Setup at ss lost 0.44 ns, and the failing paths were read. Five of the
seven run through the split buffers: ``u_rx_path.u_parser.record_1[1]``
D (-0.11 ns) behind a chain of seven buf_4 cells on a 2.4 mm route (3.1
ns of it), and the forward read data ``u_fwd_sram.rd_data[16]``,
``[17]``, ``[29]`` and ``[14]`` from macro 0 (-0.65 to -0.13 ns) behind
two to five split buffers, after nine ``wire`` buffers that repair had
put on the same line before. The read-data registers, which the plan
places beside their macro, stand far from it here, so these are long
wires in any case. We did not carry ant_4 into the ECO stage. Before it
goes into the flow, the split must leave out nets on paths with little
setup slack, and the far read-data registers need a cause of their own.
