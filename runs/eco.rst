ECO on the routed database: second round
========================================

The first round (runs/route.rst, eco_1 to eco_6) left the routed database
unrepaired, because the detailed route of the changed nets stopped on an
unchanged reset pin. This round made the ECO stage finish. Every try starts
from drt_2 and its extracted parasitics (``make eco``, flow/eco.tcl), and
every figure below is extracted timing (flow/extract.tcl) unless a sign-off
run is named.

Retry in the same session (eco_7)
---------------------------------

The stage caught the router's error, took the pin from its message,
destroyed the wires of that pin's net and ran ``detailed_route`` again. The
first attempt stopped on the pin that had stopped every try of the first
round, and the second on another reset pin of the rx_clk tree::

    [ERROR DRT-1231] Pin u_rx_path.u_parser.record_2\[26\]$_DFF_PN0_/RESET_B does not have access point
    eco: attempt 1 stopped on u_rx_path.u_parser.record_2\[26\]$_DFF_PN0_/RESET_B, net net11650 routed again
        Completing 10% with 1747 violations.
    [ERROR DRT-1231] Pin u_rx_path.u_fwd_writer.held_columns\[6\]$_DFF_PN0_/RESET_B does not have access point

The second attempt started with the 1,747 violations of the first, so a
failed route leaves its state behind in the session. The third attempt ran
its 64 iterations and ended at 4,189 violations. We stopped the run.

Every wire routed again (eco_8)
-------------------------------

eco_6 of the first round had shown that destroying every signal wire and
routing on the route stage's guides converges. The stage now does that after
the incremental global route of the changed nets. With every net routed
again, nothing has to be kept from repair any longer: the reset, scan enable
and large nets lost their dont_touch, and registers may be resized.

Two more changes came from eco_6 and from the first sign-off:

- The nets that repair creates have no parasitics in the ECO session, so
  repair sees no wire on them (``EST-0027``). A clkbuf_1 that repair had put
  on a long wire cost an SRAM read path 2.1 ns in eco_6. buf_1, buf_2,
  clkbuf_1 and clkbuf_2 are barred from repair.
- The 37 clock pins over 150 ps at tt in the first sign-off sit on long
  wires. Every clock pin over 0.22 ns at ss (which stands for 150 ps at tt)
  is grouped with the slow pins of its net within 100 um, and each group gets
  a clkbuf_8 among its pins: 18 buffers, among them one at each read clock
  of forward macros 0 and 1 and one for the capture controller's registers
  of each of rx_clk and tx_clk.

The repair on extracted parasitics read::

    [INFO RSZ-0034] Found 125 slew violations.
    [INFO RSZ-0036] Found 23 capacitance violations.
    [INFO RSZ-0039] Resized 76 instances.
    [INFO RSZ-0038] Inserted 29 buffers in 137 nets.
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 141 cells new or resized

The full detailed route reached 0 violations in 31 minutes on 7 threads,
with 65 antenna nets. The first round of diodes left 3 nets and the second
none, each round followed by a detailed route of 4 to 5 minutes. The stage
took 51 minutes in all.

=============================  ============  ============  ==========
Figure                         drt_2         eco_8         change
=============================  ============  ============  ==========
setup WNS at ss                -0.207 ns     -0.123 ns     +0.084
setup TNS at ss                -0.499 ns     -0.131 ns
hold WNS at ff                 -0.019 ns     +0.047 ns     +0.066
antenna nets (route checker)   8             0
routing violations             0             0
=============================  ============  ============  ==========

The match compare now passes. The two misses left are reads of forward
macro 0 (``u_macro_0`` to ``rd_data[27]`` and ``rd_data[18]``), which launch
on the falling edge of the macro's read clock. Its new clock buffer sits
700 um from the leaf that drives it, and the read clock now arrives 5.04 ns
after the falling edge at ss, against 4.66 ns on drt_2. The data path is a chain of 13
buffers, one every 130 um, over the 1.7 mm from the macro's pin to the read
register.

The clock buffers also moved arrivals apart. At ss on eco_8's parasitics
(one corner loaded), the skew grew on tx_clk from 0.88 to 1.32 ns and on
axi_clk from 0.68 to 1.02 ns, since each buffered group now arrives one
buffer later than the rest of its tree. rx_clk stayed at 0.87 ns.

A full sign-off run on eco_8 (``make signoff`` in the working build, with
eco_8's database in place of the stage's output) read::

    SIGNOFF FAIL dunlin_fxu (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical
    antenna pending/nets fail nothing fails under the pending row dunlin_fxu:antenna:nets: remove the row
    clocks pending/slew/* fail nothing fails under the pending row dunlin_fxu:clocks:slew/*: remove the row
    slack setup/func/ss_100C_1v60 fail -0.12445 ns (at least 0), u_fwd_sram.u_macro_0/dout1[27] to u_fwd_sram.rd_data[27]$_DFF_P_/D; 3 of 26448 endpoints miss
    slack setup/capture/ss_100C_1v60 fail -0.005413 ns (at least 0), u_rx_path.u_parser.in_data[14]$_DFF_PN0_/Q to u_rx_path.u_match_table.hit_low_q[8]$_DFF_PN0_/D; 3 of 26401 endpoints miss
    slack hold/capture/ff_n40C_1v95 fail -0.001554 ns (at least 0), scan_in[6] to u_control.u_axi_regs.match_hold_mask[6]$_DFF_PN0_/SCD; 1 of 25768 endpoints miss
    electrical slew/func/ss_100C_1v60 fail 95 pins over; worst u_ext_sram.u_macro_0/din0[16] 1.849 ns (at most 1.5)
    electrical capacitance/func/ss_100C_1v60 fail 18 pins over; worst u_ext_sram.u_macro_0/dout1[3] 62.95 fF (at most 27.56)

The antenna and clock pin slew misses are gone, and their pending rows
failed only because nothing failed under them any more. The record check
failed on a changed figure of the exceptions (17,192 excepted endpoints
against 17,188 recorded). The slew misses left are nets that the stage's
antenna rounds gave diodes after repair (``ext_wr_data[16]``, a sdfxtp_1
with six diodes and 260 um of wire). The own clock check read, at ss, skew
0.87 ns on rx_clk, 1.32 on tx_clk, 1.02 on axi_clk and 0.93 on dux_clk, and
insertion 6.12, 5.32, 5.20 and 3.55 ns, with tx_clk's skew at tt (0.75 ns)
over as well.

Copies of the driver (eco_9)
----------------------------

To keep the buffered groups level with their trees, eco_9 gave each group a
copy of its driver fed from the driver's own input, in place of a buffer
after it. The copy for macro 0's read clock then hung on the level-4 net of
the tx_clk tree through 700 um of wire, and the other leaves of that net
slowed as well::

       1.71   11.78 v clock_slew_12/X (sky130_fd_sc_hd__clkbuf_16)
       0.00   11.78 v u_fwd_sram.u_macro_0/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)

    timing: setup_wns_slow_ns      -0.557
    timing: hold_wns_fast_ns       -0.126

We did not keep eco_9.

Copy beside the leaf (eco_10) and a slew margin (eco_11)
--------------------------------------------------------

eco_10 kept eco_8's buffers for the registers, and gave each SRAM read
clock a copy of its leaf buffer placed beside the leaf and fed from the same
net, so that only the copy drives the long wire to the macro. Macro 0's
read clock then arrived at 4.81 ns after the falling edge at ss, between
drt_2 (4.66) and eco_8 (5.04), and its read path missed by 0.026 ns.

eco_11 added a margin to the repair of slew and capacitance
(``repair_design -slew_margin 50 -cap_margin 20``), so that the diodes of
the antenna rounds after it do not push nets back over the limit. Repair
then worked on many more nets::

    [INFO RSZ-0034] Found 3389 slew violations.
    [INFO RSZ-0039] Resized 3080 instances.
    [INFO RSZ-0038] Inserted 499 buffers in 613 nets.
    [INFO RSZ-0098] No setup violations found
    eco: 3600 cells new or resized

The full detailed route still converged to 0 violations, in 30 minutes on 8
threads, but left 106 antenna nets, and the two rounds of diodes left 11
and then 7.

=============================  ==========  ==========  ==========  ==========
Figure (extracted)             drt_2       eco_8       eco_10      eco_11
=============================  ==========  ==========  ==========  ==========
setup WNS at ss                -0.207 ns   -0.123 ns   -0.026 ns   +0.095 ns
hold WNS at ff                 -0.019 ns   +0.047 ns   +0.040 ns   +0.046 ns
antenna nets after the stage   8           0           1           7
cells new or resized           (none)      141         137         3,600
=============================  ==========  ==========  ==========  ==========

The stage became eco_11. Its full sign-off (``signoff run --record`` in the
working build at 95a6a75 with eco_11's database, runs/signoff_eco11.txt)
read::

    SIGNOFF OPEN dunlin_fxu (not signed off): 26 passed; open: antenna, slack, electrical
    slack hold/capture/ss_100C_1v60 fail -0.16872 ns (at least 0), scan_in[7] to u_dux_reset_sync.meta$_DFF_PN0_/SCD; 1 of 25768 endpoints miss
    slack output_hold/capture/ff_n40C_1v95 fail -0.023777 ns (at least 0), u_control.u_axi_regs.axi_rdata[27]$_DFFE_PN0P_/Q to axi_rdata[27]; 6 of 315 endpoints miss
    electrical capacitance/func/ss_100C_1v60 fail 7 pins over; worst u_ext_sram.u_macro_0/dout1[3] 65.61 fF (at most 27.56)

Setup passes in every mode (+0.093 ns at ss in ``func``, +0.186 ns in
``capture``), hold passes in ``func`` and ``shift`` (+0.046 ns at ff), and
``clocks`` passes, with 145 ps at tt on the worst clock pin. The hold misses
are in ``capture`` only. The clock buffer at ``u_dux_reset_sync`` made that
register later, and the stage repairs hold with the functional constraints
only, where the scan inputs are not timed as in ``capture``. The own clock
check read skew at ss of 0.82 ns on rx_clk, 1.02 on tx_clk, 1.01 on axi_clk
and 0.91 on dux_clk, and insertion of 6.08, 5.00, 5.20 and 3.51 ns.

Two more rounds of diodes (eco_12)
----------------------------------

eco_12 ran eco_11's script with up to four rounds of diodes in place of two.
The third and fourth rounds left 3 and then 2 nets (``ext_wr_data[73]`` at
an extract macro's data input, ratio 906 against 400 on met1, and
``net13944``), and the added diodes took setup at ss from +0.095 to +0.055
ns on extracted parasitics, with hold at ff unchanged at +0.046 ns. ``make signoff`` in the working build then ran the stage with four rounds
(same result, 2 antenna nets) and the whole sign-off::

    SIGNOFF FAIL dunlin_fxu (not signed off): 26 passed; failed: electrical; open: antenna, slack
    electrical slew/func/ss_100C_1v60 fail 24 pins over; worst ANTENNA_9679/DIODE 1.534 ns (at most 1.5), ANTENNA_9642/DIODE 1.534 ns (at most 1.5)

The diodes of the third and fourth rounds put 24 pins just over the slew
limit, after the repair's margin was spent. The stage went back to two
rounds, so its output is eco_11 again, and the last antenna nets need a fix
that does not add load after repair (a jumper to a higher layer, or repair
again after the diodes).

Not done
--------

- Forward macro 0's read clock reads 0.41 ns of slew at ss on the copy's
  700 um wire. It is within 150 ps at tt, where sign-off judges clock pins,
  with little to spare.
- Hold in ``capture`` is not repaired by the stage.
- Seven antenna nets are left after two rounds of diodes in eco_11. Four
  rounds (eco_12) left two but broke the slew limit on 24 pins.
- The skew at ss grew on tx_clk and axi_clk with the clock buffers (the own
  clock check stays open).
- The trials ran in scratch folders on 4 to 8 threads. ``make eco`` runs the
  same script on ``NUM_CORES`` threads (8 by default), as eco_11 did.

Next round
----------

The stage now also buffers the SRAM outputs and repairs hold in
``capture`` and ``shift`` (eco_13, runs/closure.rst). It still routes every
signal wire again after repair, because the incremental detailed route of
the changed nets stopped on unchanged pins (DRT-1231) in every try of the
first round, and a failed route leaves its violations in the session
(eco_7). A full route of the 44,700 nets takes about 25 minutes on 8
threads and has converged every time since eco_8, so the cost is
accepted.

Since eco_16 the stage also buffers the slow SRAM address pins and the
clock wires ahead of the trees, and repairs hold in ``capture`` and
``shift`` at each corner alone, on the route's extraction for the nets it
left as they were and on the placement estimate for the rest
(runs/closure.rst). The full route after it took 53 minutes with three
antenna rounds.
