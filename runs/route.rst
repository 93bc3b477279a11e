Routing: first runs
===================

``make route`` routes the repaired tree database: global route with antenna
repair and a timing check on global-route parasitics (flow/global_route.tcl),
then detailed route (flow/detail_route.tcl). ``make final`` adds fill and
writes the final database, DEF and netlist, and ``make gds`` streams the GDS.
Signals use met1 to met4, clocks met3 and met4 between their pins.

Global route
------------

The first global route used the layer adjustments of the placement's
estimate (0.45, 0.35, 0.1 and 0.1 on met1 to met4) and put every clock net
whose loads are all buffers, gates or muxes (171 nets) on a rule of double
width and spacing. It had not converged after 50 minutes. In each round of
15 extra iterations the router gave up the rule on one more trunk net::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1__leaf_tx_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_20__leaf_rx_clock_regs

Trial routes without the rule, on the same database and with 15 extra
iterations each, separated the two causes:

=====  ========================  ====================  ==========================
Trial  Adjustments met1 to met4  Trunk rule            Overflow
=====  ========================  ====================  ==========================
A      0.45, 0.35, 0.1, 0.1      none                  585
B      0.30, 0.25, 0.1, 0.1      none                  8
C      0.25, 0.20, 0.1, 0.1      none                  1
D      0.30, 0.25, 0.1, 0.1      171 nets              rule dropped on 3 nets in
                                                       3 rounds, stopped
E      0.25, 0.20, 0.1, 0.1      171 nets              rule dropped on 5 nets in
                                                       5 rounds, stopped
F      0.25, 0.15, 0.1, 0.1      none                  0
=====  ========================  ====================  ==========================

In trial A the overflow lay between x = 600 and 1,000 um and y = 400 and
900 um, at the west ends of both macro rows and the mouth of the middle
channel. 180 of the 585 overflows were in gcells of zero capacity, over the
macros, where the router had pushed routes that found no room beside them.
The channel itself is wide enough once met1 and met2 give up less of their
tracks. The platform's own adjustment is 0.2 on every layer, so 0.25 and
0.15 hold back about what the stock flow does.

Fixes
~~~~~

- The route stage sets 0.25, 0.15, 0.1 and 0.1 on met1 to met4.
- The trunk rule goes on after global routing, and only on the upper levels
  of each tree (the port buffers' and muxes' nets and the builder's levels 0
  to 2). The detailed router honours it within the global guides.

Global route results
~~~~~~~~~~~~~~~~~~~~

With the new adjustments the route fitted after 15 extra iterations, and the
repair on global-route parasitics left no overflow either::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            696888        201951           28.98%             0 /  0 /  0
    met2            705415        150108           21.28%             0 /  0 /  0
    met3            579931        156476           26.98%             0 /  0 /  0
    met4            363355         10754            2.96%             0 /  0 /  0

Repair added 25 buffers for 26 capacitance violations, resized two cells on
the two setup endpoints and added one hold buffer. The antenna check then
found 1,188 violations. Repair took five rounds, with 489 jumpers and 4,351
diodes, and left none (``repair_antennas -iterations 5 -ratio_margin 30``).
40 trunk nets carry the clock rule.

========================  ===============  ===============
Figure                    Before repair    After repair
========================  ===============  ===============
overflow                  0                0
setup WNS at ss (ns)      -0.109           -0.018
setup TNS at ss (ns)      -0.198           -0.018
hold WNS at ss (ns)       +0.314           +0.279
hold WNS at ff (ns)       +0.045           +0.040
========================  ===============  ===============

The clock figures on global-route parasitics, in ns:

==================  =======  ========  =========  =========  ========
Domain              Sinks    ss mean   ss max     ss skew    ff skew
==================  =======  ========  =========  =========  ========
rx_clk              8,293    5.32      5.75       0.78       0.30
tx_clk              1,245    4.39      4.93       0.71       0.33
axi_clk             265      4.58      4.96       0.64       0.23
dux_clk             734      3.35      3.58       0.36       0.14
==================  =======  ========  =========  =========  ========

Detailed route
--------------

The detailed router started on the global routes above with the trunk rule
on 40 nets. It was far from converging when it was stopped in the fourth of
its 64 iterations, 45 minutes in:

=========  ==========  ================  ==============
Iteration  Violations  met1 shorts       Elapsed (min)
=========  ==========  ================  ==============
0          52,266      23,367            10.0
1          24,864      16,123            11.1
2          23,207      15,280            10.6
=========  ==========  ================  ==============

Shorts and spacing on met1 are four fifths of the violations. The router
laid 1,479 mm of wire on met1 against 1,060 mm on met3 and only 63 mm on
met4. The global route had cut the met1 adjustment from 0.45 to 0.25 to fit
the west ends of the macro rows, and the detailed router then had to place
that extra met1 wiring between the cell pins and rails.

The markers of the end of iteration 1 (16,170 in the router's report) are
spread over every dense region, not only the west ends: 2,324 in the receive
front end west of the macros (x below 500 um, y 500 to 750 um), 1,338 to
1,661 along the middle channel, and 2,800 in the framer east of the forward
row. The next run should give met1 back its 0.45 and relieve the west ends
in placement instead, so that met3 and met4 take the long horizontal and
vertical wiring.

Truncated route and hand-off
----------------------------

To carry the flow through to its views, a scratch copy of
flow/detail_route.tcl stopped the router after iteration 2
(``-droute_end_iter 2``) and skipped the antenna round after it. Everything
below rests on that database and is not a clean layout.

- ``make -f Makefile -f flow/backend.mk BUILD=build/be views`` ran the fill,
  final database, GDS and views from it and exited 0. The fill stage placed
  the fill cells and ``check_placement`` was clean.
- The GDS holds 500 cells, the router's vias among them, and no layer
  outside the kit's map.
- The views directory holds the GDS, the abstract LEF, the netlist, SPEF and
  Liberty for each of the three corners, and the SDC of each mode.
- 23,207 routing violations are left, and ``check_antennas`` found 109 nets
  (122 pins) over the rule after the router moved them.

Sign-off layout checks
----------------------

``signoff run --only placement,macros,grid,routing,antenna`` on the final
database from a scratch copy of the configuration whose ``[files]`` point at
build/be/6_final.odb and build/be/6_final.gds, with the macro LEFs from
build/be/macros:

=========  =======  ==================================================
Check      Result   Items
=========  =======  ==================================================
placement  PASS     4 of 4
grid       PASS     7 of 7
macros     PASS     11 of 11
antenna    FAIL     109 nets over the rule, up to a ratio of 556 (400)
routing    FAIL     4 of 17: no opens in 57,090 signal nets, nothing
                    outside the die or above met4 (signals) and met5
                    (supplies); 7,376 shorts and 21,465 router markers,
                    13,759 of them met1 shorts
=========  =======  ==================================================

The check reports 1,471 mm of signal wire on met1, 1,108 mm on met2,
1,054 mm on met3 and 63 mm on met4, with 482,242 vias, 61,424 placed cells
and a utilization of 52.96%.

Placement run 5 to a clean route
--------------------------------

Global route (grt_4)
~~~~~~~~~~~~~~~~~~~~

The routing trial above stalled on met1, so we first looked for the
largest met1 and met2 reserve that still fits placement run 5, which has a
quarter fewer cells than run 3. Each trial routed the repaired tree
database (cts_2) with 30 extra iterations:

=====  ========================  ========  ===========  ===========
Trial  Adjustments met1 to met4  Overflow  met1 demand  met4 demand
=====  ========================  ========  ===========  ===========
run 5  0.25, 0.15, 0.1, 0.1      0         200,052      12,265
G      0.35, 0.25, 0.1, 0.1      0         182,422      16,633
H      0.40, 0.30, 0.1, 0.1      0         174,005      21,839
I      0.45, 0.35, 0.1, 0.1      68        162,129      31,416
=====  ========================  ========  ===========  ===========

The route stage now holds back 0.40 on met1 and 0.30 on met2, which moves
13% of the met1 wiring to met3 and met4.

The stage of grt_3 had repaired timing and then routed the changed nets
incrementally, which left one overflow at the top edge of the first extract
macro. The detailed router then refused to start::

    [ERROR DRT-0352] Input route guides are congested.

The stage now routes the whole design again after repair and legalization,
and stops with an error on any overflow. On run 5 both routes fitted:

========================  ===============  ===============
Figure                    Before repair    After repair
========================  ===============  ===============
overflow                  0                0
setup WNS at ss (ns)      -0.950           -0.016
setup TNS at ss (ns)      -14.094          -0.016
hold WNS at ff (ns)       +0.048           +0.020
========================  ===============  ===============

Antenna repair found 1,340 violations and left 8 after five rounds, with 569
jumpers and 9,046 diodes. Most of the diodes sit on the SRAM inputs, whose
run-time LEF gives a gate area of 0.06 um2 to every input pin.

Detailed route (drt_2)
~~~~~~~~~~~~~~~~~~~~~~

On these guides the detailed router converged in seven iterations and 21
minutes on eight threads:

=========  ==========  ==============
Iteration  Violations  Elapsed (min)
=========  ==========  ==============
0          39,296      5.5
1          17,130      5.3
2          14,734      4.3
3          2,099       4.4
4          316         0.9
5          20          0.3
6          0           0.0
=========  ==========  ==============

The antenna check then found 107 nets. The stage's round of diodes and a
second detailed route (0 violations) left 8 nets. The router laid
1,299 mm of wire on met1, 1,088 mm on met2, 1,143 mm on met3 and 136 mm on
met4 (run 3's trial: 1,479, 63 mm on met4), with 434,404 vias.

ECO on extracted parasitics (eco_1 to eco_5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/extract.tcl extracts the routed database with OpenRCX and the kit's
Calibre-fitted rules (max RC for ss, min RC for ff) and reports timing.
On drt_2 it read::

    setup_wns_slow_ns      -0.207
    setup_tns_slow_ns      -0.499
    hold_wns_fast_ns       -0.019

The setup misses are the match compare of the receive pipeline
(``u_parser.in_data`` to ``u_match_table.hit_low_q``, 18 levels of logic). A
sign-off run of the timing group on drt_2 also found 1,343 pins over the
1.5 ns slew limit at ss (up to 3.39 ns) and 88 over their capacitance limit,
among them ``dout1[3]`` of the first extract macro (64 fF against 27.56 fF).
The antenna diodes, 9,315 of them, add capacitance that the repair before
routing had not seen.

The ECO stage (flow/eco.tcl) took six tries:

=====  ===================================  ==========================================
Try    Routing of the changes               Result
=====  ===================================  ==========================================
eco_1  extraction in the ECO session,       detailed route stopped: ``DRT-1010
       changed nets routed again            Unsupported non-orthogonal wire``
eco_2  extraction in a session of its own   ``DRT-1231 Pin u_rx_path.u_parser.
                                            record_2[26]/RESET_B does not have access
                                            point``, far from any changed cell
eco_3  every signal net routed again from   routed clean, two antenna nets, but setup
       a fresh global route                 -0.801 ns at ss
eco_4  changed nets only, registers and     repair stopped: ``RSZ-3006 Failed to
       nets over 30 pins dont_touch         insert buffer before loads``
eco_5  flip-flops barred from repair,       82 cells changed, 205 nets routed again,
       reset, scan enable and large nets    and the same ``DRT-1231`` on the same pin
       kept, their resized cells restored
=====  ===================================  ==========================================

- eco_1: extraction reorders the wires of the database with joints that the
  detailed router rejects, so the stage extracts in a session that writes
  nothing.
- eco_2: repair had resized one input register (``in_data[23]``, sdfrtp_1 to
  sdfrtp_2) on the rx_clk reset net, so we first took the reset net for the
  cause. Destroying the nets within 10 um of every changed cell did not help,
  since the pin was 500 um away.
- eco_3: the fresh route moved wires everywhere. A forward SRAM read path
  went from +0.23 to -0.80 ns, through a clkbuf_1 that repair had put on a
  long wire (2.13 ns). The trunk rule had to be lifted during that global
  route, as in the route stage, or nine gcells overflowed.
- eco_4: with dont_touch on a register, repair stops as soon as it wants a
  buffer ahead of it.
- eco_5 kept every reset, scan enable and large net whole, and still failed
  on the same reset pin. The pin's access fails in an incremental route
  whatever is routed again, so the cause is not the reset net.

At the first full pass the stage kept the routed database unrepaired when
that route stopped, so the flow reached GDS and sign-off, and the misses of
drt_2 stood. The second round, which routes every wire again, is recorded in
runs/eco.rst.

A trial outside the flow (eco_6, a copy of eco_5's script in a scratch
folder) destroyed every signal wire after the same repair and routed again
on the old guides. The detailed route converged to 0 violations in about 20
minutes, and 67 antenna nets followed. Its first attempt then stopped in
antenna repair, because a diode cannot join a dont_touch net (ODB-0373), so
the kept nets must be released first. Extracted before the antenna repair,
its timing read::

    setup_wns_slow_ns      -0.820
    hold_wns_fast_ns        0.049

The worst path is the same forward SRAM read path that eco_3 lost, through a
``clkbuf_1`` that repair_design had put on a long wire (2.13 ns on
``wire15845`` in eco_3). The loss therefore comes from that repair buffer,
whose wire repair saw only as an estimate, and not from the fresh routes of
eco_3. The next ECO should bar the weakest buffers from repair and time the
changed nets on global-route parasitics before it routes them. The rest of
the repair held: the match compare and every hold path pass.

Not done
--------

- Detailed routing has not converged, so there is no clean layout. DRC,
  LVS, timing on extracted parasitics and static IR drop were not run.
- No decap was inserted.
- Metal density fill was not added.
- The Liberty views were written on the truncated route and are estimates
  for the SRAM paths as well, since the SRAMs have a typical view only.
