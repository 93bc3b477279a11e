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
