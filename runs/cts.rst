Clock trees: first runs
=======================

``make cts`` builds the trees of rx_clk, tx_clk, axi_clk and dux_clk on the
detailed placement (flow/cts.tcl) and then repairs timing with the trees in
place (flow/cts_repair.tcl). The figures below are at ss_100C_1v60 and
ff_n40C_1v95 on placement parasitics, in the ``func`` mode of
constraints/dunlin_fxu.sdc. The SRAMs are timed from their typical view at
both corners, so every figure through a macro is an estimate.

The clock figures come from flow/clock_report.tcl. It takes the late
arrival at the slow corner and the early arrival at the fast corner at every
register clock pin, counted from the clock port, so the insertion delay
includes the port buffer, the clock mux and any clock gate. The five
registers of each capture controller are clocked from the port net ahead of
the mux and get a line of their own.

Stock tree
----------

The first run gave the tree builder the whole clock network, as the stock
flow does. rx_clk spread from 2.1 to 10.5 ns::

    Clock rx_clk
      2.123         network latency u_rx_path.u_fwd_writer.fwd_wr_data[109]$_DFF_P_/CLK
             10.452 network latency u_control.u_rx_counters.copy[27]$_DFF_PN0_/CLK
      2.123  10.452 latency
             8.329 skew

We found three causes in the paths.

- The flow frees ``test_mode`` after reading the SDC, so the timer also
  followed rx_clk through the capture gate and the scan mux to the test
  input of the clock mux. The builder balanced the clock gates' trees
  against that path and put chains of up to 17 clkbuf_16 ahead of them.
- The SDC drives every input with a buf_2, the clock ports too. The rx_clk
  port took 1.08 ns to drive its net to the controller.
- The builder moves each clock mux to the middle of its sinks and drives the
  first level of the tree from it. The mux2_4 took 1.33 ns on that load.

Fixes
~~~~~

- The tree is built with ``test_mode`` and ``scan_en`` held at 0, and every
  stage after it times with ``test_mode`` at 0 (flow/post_cts.tcl).
- A clkbuf_8 sits at each clock pin and a clkbuf_16 beside each clock mux.
- The builder gets the four mux nets and the eight gated nets only
  (``-clk_nets``), so it builds nothing on the port nets.
- The gated branches are then late or early by whatever the builder gave
  them, up to 2.2 ns. Each gate's clock pin gets delay cells until its
  registers arrive within 0.15 ns of their domain's mean.
- The axi_clk tree has 265 sinks against 1,245 on tx_clk, and the two
  exchange data as synchronous paths. Delay cells ahead of the axi_clk mux
  bring its mean arrival within 0.15 ns of tx_clk's.
- The SRAM clock pins are taken off their nets before the tree is built and
  put on the nearest leaf buffer of their own tree afterwards, at 10 to
  300 um, so the macros get no tree of their own.
- The builder hung a few registers straight on a branch net three or four
  levels above the leaves. A tx_clk synchronizer arrived at 3.90 ns against
  4.19 to 4.71 ns for the rest of its domain, and one match table register at
  4.83 ns against 5.12 to 5.71 ns. Each such register gets its own delay
  cells.

The builder run over its own choice of nets with only the port buffers
added still gave 4.7 to 7.1 ns on rx_clk, with the controllers' registers
delayed to 6.1 ns, so we kept the list of nets.

Results
~~~~~~~

=====================  =======  ========  =========  =========  ========
Domain                 Sinks    ss mean   ss max     ss skew    ff skew
=====================  =======  ========  =========  =========  ========
rx_clk, stock tree     8,314    6.44      8.97       6.04       2.08
rx_clk, no stray fix   8,293    5.43      5.71       0.88       0.33
rx_clk                 8,293    5.43      5.77       0.64       0.24
tx_clk, no stray fix   1,245    4.37      4.71       0.81       0.27
tx_clk                 1,245    4.38      4.71       0.51       0.22
axi_clk                265      4.46      4.86       0.64       0.23
dux_clk                734      3.38      3.61       0.35       0.13
rx_clk controller      5        0.71      0.71       0.00       0.00
tx_clk controller      5        0.69      0.69       0.00       0.00
=====================  =======  ========  =========  =========  ========

The first row is the stock tree on the earlier placement, read with
``test_mode`` at 0. The others are on the placement with the 160 um middle
channel.

The specification's skew of 0.6 ns per domain is met by tx_clk and dux_clk
and missed by 0.04 ns on rx_clk and axi_clk, where a delay cell overshot
(the match table register now arrives at 5.77 ns). The insertion delay of
3.5 ns is met by none. The rx_clk registers span the whole
die (x = 11 to 4,423 um), and the builder's H-tree puts eight levels of
clkbuf_16 between the mux and a far register, each 0.38 to 0.69 ns at ss.
The controllers' registers are clocked straight from the port and arrive
4.7 ns ahead of their domain. They only drive their own clock gate, so no
path joins them to the tree.

Timing repair
-------------

The SDC is read again with ``clock_tree_built`` set, so its port budgets
count from the mean arrival of the tree. ``repair_design`` then
``repair_timing -setup -hold -hold_margin 0.12`` run with both corners
loaded.

========================  =========  =========
Figure                    Before     After
========================  =========  =========
setup WNS at ss (ns)      +0.942     +0.942
setup TNS at ss (ns)      0          0
hold WNS at ss (ns)       -0.398     +0.400
hold WNS at ff (ns)       -0.224     +0.120
hold TNS at ff (ns)       -19.726    0
hold buffers              0          420
========================  =========  =========

Repair also resized 38 cells and added 17 buffers for 41 slew and two
capacitance violations that detailed placement had left.

Larger sink clusters (trial)
----------------------------

On placement run 5 the builder grouped the 7,643 rx_clk registers into 647
clusters of up to 20 sinks within 50 um, and then split the domain six times
until no region held more than 15 clusters::

    [INFO CTS-0206] Best clustering solution was found from clustering size of 20 and clustering diameter of 50.
    [INFO CTS-0019]  Total number of sinks after clustering: 647.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

A far register's clock then passes the port buffer (0.60 ns at ss), the mux
(0.69), the root buffer (0.39) and nine levels of clkbuf_16 of 0.30 to
0.67 ns each. A trial on a copy of the run 5 placement
(``-sink_clustering_size 30 -sink_clustering_max_diameter 100``) gave 279
clusters and one level fewer, but each leaf buffer then drove about twice the
load:

==========  ============  ============  ============
Domain      ss max, run   ss max,       ss skew,
            5 (cts_2)     trial         trial
==========  ============  ============  ============
rx_clk      5.74          5.75          0.52
tx_clk      4.61          4.90          0.59
axi_clk     4.75          4.75          0.61
dux_clk     3.16          3.56          0.63
==========  ============  ============  ============

The insertion delay did not fall, and dux_clk lost 0.4 ns, so the flow keeps
the builder's own clustering. Three different trees (the stock builder, the
builder on the mux and gate nets with root buffers and hung SRAM pins, and
the larger clusters) have now missed the 3.5 ns target. What limits it is the
depth: about 1.7 ns ahead of the tree's first level, and at least six levels
of about 0.4 ns each to reach 7,700 registers spread over 2.9 mm of the die.
The target stays on the pending list with the best figure, 5.70 ns at ss on
global-route parasitics of run 5 (grt_4).

Not done
--------

- The trunks are not hand-built, so the insertion delay is the builder's.
- The shift and capture modes were not timed in the flow. In shift every
  register runs on scan_clk through the same trees.
- Timing here rests on placement parasitics. runs/route.rst has the figures
  after routing.

Designed trunks
---------------

The trees so far were all the builder's own H-tree from the mux or the
root buffer down. This round places each domain's entry and trunk by script
(flow/clock_trunk.tcl, sourced by flow/cts.tcl) and lets the builder work
only below the taps. The structure and its stage delays are derived in
doc/specification.rst (Clock trees) on the branch trial/cts-trunk (commit
d92efab), which held the scripts as tried. That commit is not in this
repository, since it was never merged, so this record is what remains of
the structure and its figures. The flow on main keeps the
cts_2 tree, because the designed trunk missed skew in three domains and its
global route overflowed (see Results below). Every trial ran on placement run 5,
rebuilt from the working tree in a trial folder on 4 threads. The rebuilt
placement reproduces place_5, and the flow's tree on it reproduces cts_2
(insertion at ss up to 5.74 ns on rx_clk, setup +0.046 ns after repair), so
cts_2 is the reference below. The figures are at ss and ff on placement
parasitics unless global route is named.

Entry and trunk
~~~~~~~~~~~~~~~

On cts_2 a far rx_clk register's clock passed the port buffer (0.60 ns at
ss, driving 1,261 um to the controller), the mux2_4 (0.56 ns), the root
buffer (0.39 ns) and nine levels of clkbuf_16 below it. The timer's
arrivals along that path, in ns at ss::

    rx_clk_input   clkbuf_8    in 0.053  out 0.652   fanout 7   1261 um
    u_test_mux     mux2_4      in 0.784  out 1.342
    rx_clock_root  clkbuf_16   in 1.342  out 1.735
    ...            clkbuf_16   nine levels, 0.30 to 0.72 ns each
    clkbuf_leaf    clkbuf_16   in 5.215  out 5.734

The port buffer, the capture controller (gate, scan mux, test mux and its
five registers) and the clock mux now stand at the pin. The muxes are
mux2_8, and the root is a clkinv_16 beside the mux. Below it the sinks of
each domain are halved by count across the longer side of their spread,
level by level, into taps. The first trunk (cts_4) put each driver at the
mean of what it drove, all clkbuf_16. The root's wire to two far drivers
then read 0.86 ns of slew at their inputs, and the first level took
1.08 ns (arrivals and slew in ns at ss)::

    rx_clock_root    clkbuf_16   in 0.619  out 1.126  fanout 2  709 um  slew 0.862
    rx_clock_trunk_0 clkbuf_16   in 1.404  out 2.486  fanout 4  1148 um

The builder also split every tap that held a clock gate into a tree for
the gates and one for the registers, a level deeper::

    [INFO CTS-0011]  Clock net "axi_clock_trunk_0" for macros has 4 sinks.
    [INFO CTS-0011]  Clock net "axi_clock_trunk_0_regs" for registers has 138 sinks.

Fixes, in the order they were tried:

- Trunk drivers are clkinv_16 in pairs (cts_5). At 0.4 pF a clkinv_16 takes
  0.39 ns at ss against 0.69 ns for a clkbuf_16, and its 0.038 pF input is
  no burden on a trunk wire.
- The drivers of a level stand together at the branch point of their parent,
  the median of the parent's place and its groups' means, where a
  rectilinear Steiner tree would branch (cts_6). With every driver at the
  mean of its children, the west quarter of rx_clk went from the pin east to
  the domain's middle and back, 4.4 mm of wire for 2.1 mm of distance.
- Clock gates stay off the trunk while the trees are built (cts_7). Left on
  the mux net, their wires loaded the mux2_8 and moved every arrival 0.3 to
  0.6 ns later. Each gate is then hung where its own tree, as built, brings
  its registers nearest the domain's mean.
- A tap whose sinks spread over more than 600 um (half perimeter) is halved,
  since the builder's tree below it grew a level and took 1.4 ns against
  0.95 ns under a dense tap (cts_7). rx_clk went from 32 to 62 taps, tx_clk
  from 8 to 15 and dux_clk from 8 to 12.
- Registers that the builder hung on a branch net move to the nearest leaf
  of their tap. SRAM clock pins hang on a leaf within 150 um. Forward macro
  0's read clock has no tx_clk leaf within 1 mm (macro 1's too, on cts_10),
  so it gets two clkbuf_16, one beside the trunk driver whose arrival suits
  it and one at the pin.
- Leaf slew (cts_10). Where the builder ran out of sink clusters, a branch
  buffer drove registers straight over up to 600 um, and 178 clock pins of
  cts_7 read over 150 ps at tt (264 ps worst). Each such net is halved and
  the second half gets a copy of its driver on the same input. Three rounds
  split 97, 17 and 7 nets, and 7 pins stay over 150 ps (167 ps worst), all
  at tx_clk and axi_clk branch buffers with five or six registers. The taps
  of rx_clk became clkinv_4, whose 0.010 pF input loads a branch with
  many taps less than a clkinv_8.
- Branches held to 1,200 um (cts_11). Halving only the sparse taps had left
  the driver of rx_clk's west quarter with 16 taps over 1,237 um (0.43 pF),
  and its taps read 0.99 ns of slew at ss. A group above the taps that
  spreads over 1,200 um is now halved as well, which gives rx_clk 18
  drivers at that level for 8, tx_clk 7 for 2 and dux_clk 5 for 2.

Sizing trials that failed
~~~~~~~~~~~~~~~~~~~~~~~~~

- Taps sized one step a round towards the domain's mean (cts_8). A
  clkinv_8 tap loads its parent with 0.020 pF and a clkinv_2 with 0.005 pF,
  so a weaker tap sped its whole branch up rather than slowing its own
  registers. After three rounds 56 of the rx_clk taps were clkinv_2 and the
  rx_clk skew had grown from 0.98 to 1.21 ns. With clkbuf taps, whose
  inputs differ little, clkbuf_2 still added too little delay to close the
  spread (rx_clk skew 1.41 ns).
- The driver above the taps of an early branch stepped down to clkinv_8 or
  clkinv_4 (cts_9). tx_clk skew fell from 0.65 to 0.43 ns, but two rounds
  put rx_clk at 4.32 ns (skew 1.24 ns) and one round at 4.16 ns, with a
  clock gate's registers latest. Not kept.

Results
~~~~~~~

========================================  ==============  ==============
Figure                                    cts_2           cts_11
========================================  ==============  ==============
rx_clk insertion, ss / ff (ns)            5.74 / 2.07     3.72 / 1.38
tx_clk insertion, ss / ff (ns)            4.61 / 1.70     3.22 / 1.21
axi_clk insertion, ss / ff (ns)           4.75 / 1.65     2.70 / 0.97
dux_clk insertion, ss / ff (ns)           3.16 / 1.13     2.53 / 0.92
capture controllers, ss (ns)              0.73            0.33
rx_clk skew, ss / ff (ns)                 0.53 / 0.19     0.95 / 0.37
tx_clk skew, ss / ff (ns)                 0.44 / 0.20     0.75 / 0.30
axi_clk skew, ss / ff (ns)                0.61 / 0.23     1.07 / 0.39
dux_clk skew, ss / ff (ns)                0.49 / 0.19     0.57 / 0.23
axi_clk mean less tx_clk mean, ss (ns)    +0.02           -0.64
clock pins over 150 ps at tt              37              1
worst clock pin slew at tt (ps)           418             154
setup WNS at ss after repair (ns)         +0.046          +0.092
hold WNS at ss / ff after repair (ns)     +0.41 / +0.12   +0.39 / +0.12
hold buffers from repair                  381             424
clock buffers (clkbuf)                    1,254           1,394
trunk inverters (clkinv)                  none            131
========================================  ==============  ==============

The clock pin slews are at tt on placement parasitics, in a session with
the tt library only. cts_2's worst pin is a capture controller register on
the port buffer's 1.3 mm wire.

The trials on the way, at ss:

======  ==========================================  ====================  ====================
Trial   Change                                      Insertion rx/tx/axi/  Skew rx/tx/axi/dux
                                                    dux (ns)              (ns)
======  ==========================================  ====================  ====================
cts_4   own trunk, clkbuf_16 at children's mean     5.59/4.71/3.32/2.88   1.07/1.60/0.66/0.34
cts_5   clkinv_16 pairs, gates off the taps         4.36/4.17/2.44/2.47   0.93/1.44/0.65/0.30
cts_6   branch points at the median                 3.64/4.22/2.52/2.45   0.84/1.57/0.89/0.30
cts_7   gates timed off the mux, sparse taps split  3.62/3.14/2.54/2.36   0.98/0.65/0.90/0.29
cts_8   taps sized towards the mean (failed)        3.75/3.12/2.54/2.37   1.21/0.62/0.91/0.28
cts_9   early branches downsized (failed)           4.16/3.15/2.68/2.36   1.20/0.43/1.04/0.29
cts_10  cts_7 with leaf splits, clkinv_4 taps       3.71/3.41/2.70/2.57   1.12/0.92/1.07/0.50
cts_11  cts_10 with branches held to 1,200 um       3.72/3.22/2.70/2.53   0.95/0.75/1.07/0.57
======  ==========================================  ====================  ====================

Global route
~~~~~~~~~~~~

Each tree was routed globally after its timing repair, with the route
stage's layers and adjustments (0.40, 0.30, 0.1, 0.1) and 30 extra
iterations, in a session of its own that also loads tt. The figures are on
global-route parasitics before any repair on them, which the stage runs
only once the routes fit.

=====================================  ==============  ==============  ==============
Figure (global route)                  cts_2 (grt_5)   cts_10 (grt_6)  cts_11 (grt_7)
=====================================  ==============  ==============  ==============
overflow                               0               0               2
rx_clk insertion / skew, ss (ns)       5.82 / 0.67     4.63 / 1.99     4.14 / 1.29
tx_clk insertion / skew, ss (ns)       4.76 / 0.69     3.65 / 1.17     3.44 / 0.95
axi_clk insertion / skew, ss (ns)      4.84 / 0.63     2.70 / 1.03     2.70 / 1.03
dux_clk insertion / skew, ss (ns)      3.21 / 0.56     2.49 / 0.42     2.48 / 0.50
rx_clk skew, ff (ns)                   0.26            1.23            0.54
setup WNS / TNS at ss (ns)             -0.95 / -13.7   -1.52 / -47.7   -1.31 / -24.6
hold WNS at ff (ns)                    +0.048          -0.706          +0.001
clock pins over 150 ps at tt           35              47              37
worst clock pin slew at tt (ps)        416             298             287
=====================================  ==============  ==============  ==============

The insertion delay falls at global route by 1.7 ns on rx_clk, 1.3 ns on
tx_clk, 2.1 ns on axi_clk and 0.7 ns on dux_clk, and dux_clk meets 3.5 ns
and 0.6 ns at both stages. rx_clk still misses 3.5 ns (3.72 at the tree,
4.14 at global route), and the skew of rx_clk, tx_clk and axi_clk is over
0.6 ns, so setup at global route is 0.36 ns worse than cts_2's and hold at
ff has no margin left. The leaf splits hold the clock pins to 150 ps at tt
on placement parasitics but not on global routes, where 37 pins read up to
287 ps. cts_11's first global route also left 2 overflows, where the stage
stops.

What limits rx_clk is the upper trunk and the builder's trees under sparse
taps. The worst rx_clk path at the tree (cts_11), stage by stage at ss:

============================================  ==========  ===========  =======
Stage                                         Cell        Arrival out  Delay
============================================  ==========  ===========  =======
port buffer                                   clkbuf_8    0.315        0.26
test mux                                      mux2_8      0.699        0.38
root (668 um) and first level (14 loads)      clkinv_16   1.546        0.85
second level (1,283 um) and tap               clkinv_16,  2.384        0.84
                                              clkinv_4
builder's root (20 loads, 692 um)             clkbuf_16   3.082        0.70
builder's leaf                                clkbuf_16   3.717        0.60
============================================  ==========  ===========  =======

(The port's own edge from the SDC's buf_2 adds 0.05 ns.) The first level
now drives 14 second-level inverters (0.53 pF) and the builder's root 20
loads over 692 um, each with 0.56 to 0.65 ns of slew at ss. The skew has
three sources that this round did not remove: the trunk drivers of a level
carry different loads once sparse groups are halved (rx_clk's tap outputs
range over 0.5 ns), the builder's tree under a tap takes 0.6 to 1.4 ns
depending on its spread, and axi_clk's taps of 17 registers get a
one-level tree while its gated registers sit behind a gate and a two-level
tree (1.63 against 2.70 ns). axi_clk arrives 0.64 ns before tx_clk on the
mean. The structure leaves the two apart rather than adding delay to
axi_clk.

Not done
~~~~~~~~

- The trunk has no non-default rule. The route stage's rule goes on nets
  driven by the builder's levels 0 to 2, the port buffers and the muxes, so
  it now reaches the builder's trees below the taps but not the trunk
  inverters (``*_clock_root*``).
- A limit on the loads of a trunk driver (the first level of rx_clk drives
  14), and leaf splits judged on global-route parasitics, were not tried.
- Detailed route, extraction and the own clock check (tests/clock) did not
  run on cts_11, and the stage would stop on its 2 global-route overflows.
- Shift and capture modes were not timed with the new trees.
