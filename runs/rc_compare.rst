Parasitic estimate against extraction
=====================================

Up to global routing, dunlin_fxu is timed and repaired on estimated
parasitics. The platform's setRC.tcl sets them: ``set_layer_rc`` per layer
for the global-route estimate, and ``set_wire_rc`` for placement and the
clock trees (met1 figures for signals, met3 for clocks). After detailed
routing, flow/extract.tcl extracts the wires with OpenRCX and the kit's
Calibre-fitted rules, max for ss and min for ff. The two disagree. On
placement run 5 the global route read -0.016 ns of setup at ss (grt_4) and
the routed database -0.207 ns, with 1,343 pins over the 1.5 ns slew limit
at ss (drt_2, runs/route.rst), so the ECO stage had to repair thousands of
nets.

We compared the estimate with extraction net by net on run A0 and derived
from it the RC figures and the repair margins that the stages before
detailed routing should use. The figures through the SRAMs rest on their
typical Liberty view and are estimates.

Run and databases
-----------------

Run A0 is a clean build whose flow up to extraction is that of commit
b49f951. We used its global-route database (``5_1_grt.odb``, written after
antenna repair and the clock trunk rule), its detailed-route database
(``5_2_route.odb``) and the two SPEF files that flow/extract.tcl wrote from
it (``5_2_route_slow.spef`` with the max rules, ``5_2_route_fast.spef``
with the min rules). A0 gave the same timing as grt_4 and drt_2:

==========================  ======================  =======================
Figure                      global route (stage)    detailed route (RCX)
==========================  ======================  =======================
setup WNS at ss             -0.016 ns               -0.207 ns
setup TNS at ss             -0.016 ns               -0.499 ns
hold WNS at ff              +0.020 ns               -0.019 ns
==========================  ======================  =======================

Method
------

flow/rc_compare.tcl picks the sample on the routed database, among the
43,914 signal nets that have a driver, a load and a routed wire:

- every net of the timer's clock network (1,079);
- every net on an SRAM pin (684);
- the 500 longest other nets by half-perimeter (class ``long``);
- 400 of the remaining nets drawn with Tcl's ``rand()`` after ``srand(1)``
  (class ``random``).

For each net it records the fanout (antenna diodes counted apart), the
half-perimeter of the pins, the routed length on each layer and the vias on
each cut, decoded from the net's dbWire, and the worst load-pin slew at ss
on the extracted parasitics. flow/rc_compare.py reads the ground and
coupling capacitance and the sum of the resistors of each net from the
SPEF files.

The same script then loads 5_1_grt.odb the way the stages do
(``load_clocked_stage``) and runs ``estimate_parasitics -global_routing``
and ``-placement`` on it, each with ``-spef_file``, so that the estimate is
read by the same parser. The estimate needs the router's routes. The
router rebuilds them from the guides stored in the database when the
estimate asks for them, and these are the guides that the detailed router
followed. Setup at ss on that estimate reads -0.038 ns, against -0.016 ns
in the stage, which timed before the antenna diodes were added.

Capacitance per layer is fitted by least squares through the origin on the
routed length per layer. Resistance is fitted the same way after the vias
are taken off at the platform's resistance per cut. A free fit of the cuts
lands within 8% of the platform's figures (mcon 9.41 against 9.25 ohm, via
4.86 against 4.50, via2 3.54 against 3.37, via3 0.43 against 0.38), so the
via figures stay. The same fits on the global-route lengths show how far
the router's lengths differ from the routed ones. For ``set_wire_rc``, the
Steiner length of each net is read back from its placement estimate, and
capacitance and wire resistance are fitted per Steiner um.

Each fit writes a layer file, which the script applies to 5_1_grt.odb in a
further estimate session, so that every proposal below was checked against
extraction in the same way as the platform's figures. In a checkout with
A0's files copied to build/trial/rc (the two databases, both SPEF files,
5_2_route_timing.rpt, the macros folder and the SDC)::

    export BUILD=build/trial/rc FLOW_SDC=build/trial/rc/dunlin_fxu.sdc \
      MACRO_DIR=build/trial/rc/macros NUM_CORES=2
    RC_STEP=routed openroad -no_init -exit -threads 2 flow/rc_compare.tcl
    RC_STEP=estimate RC_TAG=platform openroad -no_init -exit -threads 2 flow/rc_compare.tcl
    python3 flow/rc_compare.py $BUILD
    for trial in routed_fit grt_fit; do
      RC_STEP=estimate RC_TAG=$trial RC_LAYERS=$BUILD/rc_compare/${trial}_rc.tcl \
        openroad -no_init -exit -threads 2 flow/rc_compare.tcl
    done
    python3 flow/rc_compare.py $BUILD

The second run of the Python script writes the whole report to
$BUILD/rc_compare/report.txt and the per-net table to nets.tsv. Every
sampled net had a load slew and a global route, and the timer's wire
capacitance on the extracted parasitics agreed with the SPEF as read by the
script on every net.

Estimate against extraction
---------------------------

The ratios are extraction (max rules) over the platform's estimate, median
and 90th percentile, in run A0. "length" is the routed length over the
global-route length, and "coupling" the share of coupling in the extracted
capacitance. The last column counts the nets whose worst load slew at ss
is over 1.5 ns on the global-route estimate and on extraction.

======  =====  ===========  ===========  ===========  ===========  ===========  ===========  ========  ===========
Class   Nets   Length       C grt        C placement  R grt        Slew grt     Slew place   Coupling  Over limit
======  =====  ===========  ===========  ===========  ===========  ===========  ===========  ========  ===========
long    500    0.94 / 0.98  1.05 / 1.17  1.24 / 1.52  1.48 / 1.79  1.06 / 1.27  1.23 / 1.61  0.53      31 / 37
random  400    0.62 / 0.92  0.95 / 1.34  1.06 / 1.36  0.85 / 1.30  0.93 / 1.06  1.03 / 1.17  0.43      0 / 1
sram    684    0.85 / 0.97  1.06 / 1.25  1.18 / 1.43  1.22 / 1.82  1.01 / 1.16  1.14 / 1.38  0.52      8 / 14
clock   1,079  0.64 / 0.84  0.97 / 1.11  1.04 / 1.17  1.03 / 1.16  0.95 / 1.02  1.01 / 1.06  0.36      0 / 0
all     2,663  0.74 / 0.96  1.00 / 1.19  1.09 / 1.38  1.07 / 1.72  0.97 / 1.14  1.03 / 1.33  0.43      39 / 52
======  =====  ===========  ===========  ===========  ===========  ===========  ===========  ========  ===========

- Capacitance is close. On the long and SRAM nets extraction reads 5% to
  6% more than the global-route estimate at the median, and 17% to 25% more
  at the 90th percentile.
- Resistance is not. On the long nets extraction reads 1.48 times the
  estimate at the median, and 1.79 times at the 90th percentile, since the
  max rules give met1 and met2 almost twice the platform's resistance
  (per-layer fit below).
- On the long nets extraction reads 24% more than the placement estimate,
  because the routed wire is 11% longer than the Steiner tree and its mix
  of layers averages 0.192 fF/um against the 0.172 of met1.
- Global routes of short nets are longer than their routed wires (0.62 on
  the random nets), because the router counts from gcell centres. The
  long nets are within 6%.
- Clock nets already agree within 11% on capacitance, 16% on resistance
  and 6% on slew.

Most of the pins over the limit are not caused by the RC figures. The
timer's check at ss on the whole design read::

    pins over their limit at ss, routed: slew 1372 (1088 of them diodes), capacitance 88 (0 of them diodes)
    pins over their limit at ss, platform: slew 1222 (1086 of them diodes), capacitance 53 (0 of them diodes)

The global-route database already holds 1,222 pins over the slew limit on
its own estimate, 1,086 of them antenna diodes, although ``repair_design``
in the stage had left none on the first route's estimate. After that
repair the stage legalizes, routes every net again and adds 9,046 diodes in
five rounds, and no repair sees the result before the ECO. Some nets carry
40 to 55 diodes (``net13489``: 55 diodes on a single load, 2.10 ns at ss
on extraction, 2.11 ns on the estimate). We did not separate the reroute
from the diodes. Among the sampled nets, 39 are over the limit on the
estimate and 52 on extraction, so the RC figures account for about a
quarter of them.

Worst nets
~~~~~~~~~~

The 15 nets whose worst load slew at ss grows most from the platform's
estimate to extraction (capacitance in fF, resistance in ohm, slew in ns,
lengths in um):

=====================================  ======  ====  ======  =====  ======  =====  =====  =====  =====  =====  =====
Net                                    Class   Load  Diodes  HPWL   Routed  C est  C ext  R est  R ext  S est  S ext
=====================================  ======  ====  ======  =====  ======  =====  =====  =====  =====  =====  =====
net12829                               long    4     12      853    2,837   478.1  528.3  2637   4422   2.454  3.385
net13432                               long    1     22      1,694  1,950   335.4  299.6  2149   3548   0.874  1.415
net15747                               long    1     21      1,314  1,608   277.7  322.3  1908   2909   0.642  1.110
net13380                               long    1     0       714    1,041   168.7  223.2  992    1772   1.308  1.770
net13434                               long    1     22      1,145  1,390   243.1  266.0  1679   2578   0.597  1.034
net13369                               long    1     0       863    938     159.3  204.8  808    1412   1.230  1.653
net9632                                long    32    0       1,253  1,566   260.9  296.0  2108   3112   0.737  1.141
net13386                               long    1     0       793    885     147.8  192.4  849    1521   1.145  1.546
net9634                                long    32    0       1,208  1,485   253.1  281.1  1993   2774   0.705  1.077
net15166                               long    83    0       719    1,617   255.1  257.5  3242   4042   1.103  1.474
net9545                                long    32    0       1,148  1,396   226.4  257.5  1992   2800   0.678  1.046
net13396                               long    1     0       1,296  1,384   242.2  281.0  1030   1943   0.473  0.839
net12807                               long    3     1       847    1,979   332.0  372.4  1467   2568   1.534  1.899
net13395                               long    1     8       1,444  1,498   272.6  331.8  1343   2314   0.578  0.942
u_tx_path.u_framer.transport_data[72]  long    2     0       706    796     135.5  175.7  802    1377   1.100  1.439
=====================================  ======  ====  ======  =====  ======  =====  =====  =====  =====  =====  =====

All 15 are long nets, and in each the resistance grows far more than the
capacitance (1.25 to 1.9 times against 0.9 to 1.3). ``net12829`` is routed
2,837 um for a half-perimeter of 853 um. Its global route was 3,284 um, so
the estimate saw the detour.

Per-layer fit
-------------

Fit on the 1,584 signal nets of the sample (long, random and SRAM), in run
A0. Capacitance is in fF/um, resistance in ohm/um. "max" and "min" are
fitted on the routed lengths against the slow and fast SPEF, "grt" on the
global-route lengths against the slow SPEF.

=====  =======  =====  =====  =====  =======  =====  =====  =====
Layer  setRC C  C max  C min  C grt  setRC R  R max  R min  R grt
=====  =======  =====  =====  =====  =======  =====  =====  =====
met1   0.172    0.192  0.165  0.176  0.893    1.673  0.942  1.541
met2   0.136    0.146  0.118  0.109  0.893    1.682  0.946  1.429
met3   0.215    0.215  0.180  0.205  0.157    0.242  0.132  0.269
met4   0.148    0.179  0.155  0.173  0.157    0.230  0.126  0.229
=====  =======  =====  =====  =====  =======  =====  =====  =====

=========================  ===========  ============  ==========  ======
Fit (signal nets)          RMS          Median error  90th pct.   R²
=========================  ===========  ============  ==========  ======
C max on routed length     13.05 fF     8.1%          22.1%       0.981
C min on routed length     10.27 fF     7.1%          20.7%       0.984
C max on grt length        13.86 fF     12.1%         95.3%       0.979
R max on routed length     5.17 ohm     1.0%          5.5%        1.000
R min on routed length     2.90 ohm     1.0%          5.5%        1.000
R max on grt length        118.84 ohm   15.6%         100%        0.952
=========================  ===========  ============  ==========  ======

The errors are the absolute residuals relative to the extracted figure.

The platform's resistance matches the min rules, within 6% on met1 and
met2. The max rules give 1.9 times that on met1 and met2 and 1.5 times on
met3 and met4, so at ss every wire is underestimated in resistance by that
much. The capacitance of met1 is 11% higher than the platform's, that of
met4 21% higher, and met2 and met3 agree within 7%. The fits on the clock
nets alone give the same layers within 11% on capacitance and 4% on
resistance. Fits on the global-route lengths leave errors near 100% on
short nets, whose global routes are mostly gcell rounding.

For placement and the clock trees the fit per Steiner um reads:

======  =======  =====  =====  =======  =====  =====  ================  ==========================
Nets    setRC C  C max  C min  setRC R  R max  R min  Routed / Steiner  Share of met1 to met4
======  =======  =====  =====  =======  =====  =====  ================  ==========================
signal  0.172    0.213  0.179  0.893    0.996  0.558  1.11              0.26, 0.20, 0.46, 0.08
clock   0.215    0.216  0.180  0.157    0.812  0.454  1.19              0.38, 0.23, 0.25, 0.14
======  =======  =====  =====  =======  =====  =====  ================  ==========================

The clock figure spreads the met1 resistance of the leaf stubs over the
trunks, which run on met3 and met4, so we keep met3 for clock wires at its
fitted figures instead.

Trials of the fitted layers
---------------------------

Both layer fits were applied to 5_1_grt.odb and estimated again. The fit
on the routed lengths (``routed_fit``) gave, against extraction:

======  =====  ===========  ===========  ===========  ===========  ===========  ===========
Class   Nets   C grt        C placement  R grt        Slew grt     Slew place   Over limit
======  =====  ===========  ===========  ===========  ===========  ===========  ===========
long    500    1.01 / 1.12  1.01 / 1.24  0.97 / 1.12  1.00 / 1.12  1.01 / 1.32  36 / 37
random  400    0.87 / 1.23  0.86 / 1.10  0.69 / 0.89  0.90 / 1.02  0.96 / 1.05  0 / 1
sram    684    1.00 / 1.17  0.96 / 1.16  0.89 / 1.19  0.96 / 1.10  0.99 / 1.17  15 / 14
clock   1,079  0.88 / 1.02  0.86 / 0.98  0.79 / 0.86  0.92 / 0.98  0.95 / 1.00  0 / 0
all     2,663  0.93 / 1.12  0.90 / 1.12  0.81 / 1.03  0.93 / 1.06  0.96 / 1.12  51 / 52
======  =====  ===========  ===========  ===========  ===========  ===========  ===========

The long and SRAM nets now agree at the median, and the estimate finds 51
of the 52 sampled nets that extraction puts over the limit. The estimate
of short nets and clock nets comes out 15% to 45% high, through their
longer global routes.
That costs timing accuracy in the other direction::

    timing, extracted: setup_wns_slow_ns -0.207, setup_tns_slow_ns -0.499, hold_wns_fast_ns -0.019
    timing, platform: setup_wns_slow_ns -0.038, setup_tns_slow_ns -0.038, hold_wns_fast_ns 0.016
    timing, routed_fit: setup_wns_slow_ns -0.557, setup_tns_slow_ns -19.717, hold_wns_fast_ns 0.040
    timing, grt_fit: setup_wns_slow_ns 0.090, setup_tns_slow_ns 0.000, hold_wns_fast_ns 0.062

The worst path on ``routed_fit`` is the match compare that also fails on
extraction (``u_parser.in_data[14]`` to ``u_match_table.hit_high_q[15]``),
0.35 ns worse than extraction's worst. The fit on the global-route lengths
(``grt_fit``) misses the long nets as the platform does (slew 1.08 / 1.24,
25 of 37 long nets found) and is optimistic on setup, so we do not propose
it. Hold at ff is optimistic under every set of figures.

Proposed settings
-----------------

We propose the fit on the routed lengths, max rules for the slow corner and
min rules for the fast one, since the slew and capacitance misses that the
ECO repairs are on long and SRAM nets, and only these figures show them
before routing. The lines belong after setRC.tcl in ``load_stage``, and
the platform's via figures stay::

    set_layer_rc -corner slow -layer met1 -capacitance 1.9163e-04 -resistance 1.6733e-03
    set_layer_rc -corner slow -layer met2 -capacitance 1.4562e-04 -resistance 1.6817e-03
    set_layer_rc -corner slow -layer met3 -capacitance 2.1520e-04 -resistance 2.4178e-04
    set_layer_rc -corner slow -layer met4 -capacitance 1.7935e-04 -resistance 2.3015e-04
    set_wire_rc -corner slow -signal -capacitance 2.1280e-04 -resistance 9.9617e-04
    set_wire_rc -corner slow -clock -capacitance 2.1520e-04 -resistance 2.4178e-04
    set_layer_rc -corner fast -layer met1 -capacitance 1.6465e-04 -resistance 9.4158e-04
    set_layer_rc -corner fast -layer met2 -capacitance 1.1797e-04 -resistance 9.4628e-04
    set_layer_rc -corner fast -layer met3 -capacitance 1.8018e-04 -resistance 1.3233e-04
    set_layer_rc -corner fast -layer met4 -capacitance 1.5505e-04 -resistance 1.2581e-04
    set_wire_rc -corner fast -signal -capacitance 1.7889e-04 -resistance 5.5830e-04
    set_wire_rc -corner fast -clock -capacitance 1.8018e-04 -resistance 1.3233e-04

Units are those of setRC.tcl (pF/um and kohm/um).

The margins for ``repair_design`` in the global-route stage follow from the
95th percentile of extraction over estimate, on the 709 sampled nets whose
extracted slew at ss is at least 0.5 ns (a third of the limit). The load
ratio is the whole load (wire and pins) on every sampled net. "No diodes"
takes the diodes off the load the repair sees, since the repair runs ahead
of every antenna round:

==========  ==============  ===========  ==========  =============  ===================
RC          Estimate        Slew median  Slew p95    Slew margin    Load p95 (margin)
==========  ==============  ===========  ==========  =============  ===================
platform    grt             1.08         1.36        26%            1.15 (13%)
platform    grt, no diodes  1.10         1.40        29%            1.17 (14%)
platform    placement       1.25         1.87        47%
routed_fit  grt             1.02         1.18        15%            1.10 (9%)
routed_fit  grt, no diodes  1.04         1.19        16%            1.11 (10%)
routed_fit  placement       1.04         1.55        36%
==========  ==============  ===========  ==========  =============  ===================

With the proposed figures the global-route repair should run with
``repair_design -slew_margin 20 -cap_margin 10`` (16% and 10%, rounded up
to the next 5%). With the platform's figures it would need
``-slew_margin 30 -cap_margin 15``. The placement estimate keeps a long
tail on nets that the router detours (up to 3.7 times the estimated
slew), which no margin at placement can cover sensibly, so the
placement and clock tree repairs keep no margin and the global-route
repair catches those nets.

The diodes change the 95th percentile little, but a net with 40 to 55
diodes is pushed over the limit by them alone. A ``repair_design`` after
the stage's antenna rounds, on the final global routes, would cover those
nets, where a margin cannot.

The proposed figures in the flow (rc_1)
---------------------------------------

A fresh clone with the proposed lines sourced after setRC.tcl in every
stage (flow/wire_rc.tcl on that clone) and ``repair_design -slew_margin 20
-cap_margin 10`` in the global-route stage ran from synthesis on 6 threads.
Placement and the trees repaired more on the resistive estimate (3,363
buffers in placement, 2,088 after the trees), and the tree stage closed
setup at ss (+0.002 ns). The first global route then overflowed:

===========================  ==============  ===============
Figure                       A0              rc_1
===========================  ==============  ===============
setup WNS at ss, trees       +0.046 ns       +0.002 ns
global route overflow        0               101
setup WNS at ss, global      -0.950 ns       -3.657 ns
route (before repair)
setup TNS at ss, global      -14.1 ns        -101.0 ns
route (before repair)
===========================  ==============  ===============

The overflow (71 horizontal, 20 vertical) lies in the middle channel
between x = 500 and 1,500 um, where the west ends of the macro rows meet
the datapath. The stage repairs only a route that fits, so it stopped, and
no routed figures exist for the proposed set. The flow keeps the
platform's figures. A next try should keep the fitted resistance for the
long and SRAM nets that it was fitted on, rather than for every net, since
the global route of a short net is longer than its routed wire and the
whole-design setup estimate went 3.4 ns pessimistic.

Not checked
-----------

- No routed database exists with the proposed figures (rc_1 overflowed at
  the global route). Placement, the clock trees and the global route
  changed with them.
- The proposed figures make setup at ss on global-route parasitics 0.35 ns
  more pessimistic than extraction (-0.557 against -0.207 ns, TNS -19.7
  against -0.5 ns), so ``repair_timing`` will do more work before routing.
  Its cost in area and run time is not known.
- Hold at ff is optimistic on every estimate (+0.016 to +0.062 ns against
  -0.019 ns), and we did not look for the cause.
- The reroute after repair and the diodes were not separated as causes of
  the 1,222 pins over the limit on the global-route database.
- The placement estimate was taken on the global-route database, after
  the clock trees, repair and antenna diodes, and not on the placed
  database.
- The margins treat the slew as proportional to the load where diodes are
  taken off, which holds to first order only.
