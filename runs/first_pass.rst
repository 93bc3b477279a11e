First full pass to GDS and sign-off
===================================

The first pass took placement run 5 (``MATCH_ENTRIES`` = 16) through the
clock trees (cts_2), global route (grt_4), detailed route (drt_2), the ECO
stage, fill and GDS, and then ran ``signoff run signoff/dunlin_fxu.toml`` in
full, in the three modes at ss, tt and ff, with the own checks of ``make
signoff``. The ECO stage stopped in its detailed route (runs/route.rst), so
the final database is drt_2 with fill. The SRAMs have a typical Liberty view
only, so every timing figure through a macro is an estimate, and so are the
power and IR figures, which take the macros at 5 mW each.

Two builds gave the same layout: the working build, and ``make signoff`` in a
fresh clone with an empty build folder. Both gave the same synthesized
netlist, the same cell counts, the same clock figures to the picosecond and
the same slacks. The clean checkout's ``make signoff`` started at commit
49bf937 with ``HOME`` unset. Its checkout was moved forward while the flow
ran, to 50bb637 before the ECO stage began and later to 33966f5. The commits
in between changed flow/eco.tcl, tests/signoff.sh, the pending list and
documents, and no script of a stage that had already run. Without ``HOME``, Magic crashed at start-up in
``lvs`` (exit -11). We stopped that first sign-off run during ``drc``. After
the pending list was committed (33966f5), tests/signoff.sh, the last step of
``make signoff``, ran again in the same checkout with an empty ``HOME``
folder. It gave 7 own checks passed, 2 open (the clock tree check and the
sign-off command) and 0 failed::

    SIGNOFF OPEN dunlin_fxu (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The working build's full run, made before the pending list existed, ended
``SIGNOFF FAIL`` with the same four checks failed, and wrote runs/signoff.csv
(``--record``). The clean run's ``record`` check then held its figures
within 2% of that file.

A second clean checkout then ran ``make signoff`` once, uninterrupted, at
commit fd427f5: a fresh clone with an empty build folder and an empty
``HOME`` folder, on 8 threads, in 1 hour 58 minutes (runs/clean_checkout_fd427f5.txt).
It built the same layout and gave the same figures, with the own checks 7
passed, 2 open and 0 failed::

    SIGNOFF OPEN dunlin_fxu (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

In that checkout ``lock`` reported not applicable, where the working build
passes it.

Result by class
---------------

=====================  =========  ===========================================================
Class                  Result     Figure and cause
=====================  =========  ===========================================================
setup                  miss       -0.208 ns at ss in func and capture, 6 endpoints, all in
                                  the receive match compare (``u_parser.in_data`` to
                                  ``u_match_table.hit_low_q``); shift passes
hold                   miss       -0.019 ns at ff, -0.015 ns at tt, 2 to 4 endpoints in the
                                  match table's scan data path; ss passes
port budgets           pass       ``sdc`` 36 of 36 and ``constrained`` 26 of 26; the shift
                                  budgets count from each domain's own tree
clocks                 miss       sign-off's clock pin slew at tt, 37 of 9,939 pins over
                                  150 ps (worst 449 ps); the own clock check misses insertion
                                  (6.06 ns for 3.5 on rx_clk at ss) and skew at ss (0.66 to
                                  0.88 ns for 0.6); tt and ff meet both
slew and capacitance   miss       1,343 pins over 1.5 ns at ss (worst 3.39 ns) and 88 over
                                  their capacitance limit, from the 9,315 antenna diodes and
                                  the route's detours
routing                pass       6 of 6, 0 router violations, no open or short
antenna                miss       8 nets after one round of diodes in the route stage
DRC                    pass       236 rules of the kit's KLayout deck, no marker, the GDS
                                  equal to the database; density was not checked, and the
                                  SRAMs are the kit's black boxes
LVS                    pass       11 of 11; the SRAMs are the kit's black boxes
IR drop                pass       2 of 2 with ideal supplies on every met4 pin shape of the
                                  north and south edges; worst drop 1.33 mV (0.07%) on VDD and 1.29 mV on VSS
power                  pass       173.2 mW on the workload at tt (SRAMs 68.4 mW, clock
                                  33.7 mW), an estimate
crossings              pass       15 of 15, every crossing with its scheme
equivalence, RTL       pass       ``equiv`` 6 of 6 and ``rtl`` 6 of 6, both with
                                  ``scan_en`` at 0
gate-level bench       pass       24 of 24 on the synthesized and the final netlist
mutants                pass       26 of 30 and 19 of 20 in control logic; five survivors,
                                  as in doc/verification.rst
coverage               pass       99.4% of lines (1,328 of 1,336) and 97.3% of branches
=====================  =========  ===========================================================

The own checks of ``make signoff`` on the final database and netlist:

=====================  =========  ===========================================================
Check                  Result     Figure
=====================  =========  ===========================================================
floorplan              pass       starting utilization 46.00%, orientations, pin sides,
                                  keep-outs, chains
scan shift             pass       eight chains, one domain each, flushed on the final netlist
capture pulses         pass       two functional pulses from each controller, RTL and final
                                  netlist
reset unknowns         pass       no control output unknown after reset (Icarus)
clock tree             miss       see clocks above
clock tree bad input   pass       the check fails a copy with two delay cells on one register
workload               pass       latency 16 cycles; 15 to 17 at +100 ppm with 13 deletions;
                                  15 to 16 at -100 ppm; 5,143 words in 5,143 cycles; 195 in
                                  195 from the backlog; no drop
workload bad inputs    pass       seven doctored logs and a broken build are all failed
=====================  =========  ===========================================================

What the pass found
-------------------

- The ECO is the next work. Routing the changed nets alone stopped on a
  reset pin every time. Routing everything again, on fresh or on the old
  guides, routed clean but lost 0.8 ns on an SRAM read path, through a
  clkbuf_1 that the ECO's repair_design had put on a long wire. The misses
  in setup, hold, slew, capacitance and antennas all wait on it, and its
  repair met the match compare and every hold path.
- The clock trees meet every target at tt and ff. At ss the insertion delay is
  about 1.75 times the target and the skew grows with it.
- Counted from all scan_clk registers, the port budgets in shift failed
  output hold by 2.1 ns, and the paths between domains failed hold by up to
  3.17 ns at 1,178 endpoints. A clock at each domain selector in shift
  cleared both (doc/constraints.rst).
- Structure needed two allowances with reasons: the AXI responses are always
  OKAY, and address bits 1:0 and the protection types are not read.

Not judged
----------

- The IR drop is fed at every met4 pin shape, not at the chip's real bumps,
  which the specification does not give.
- Timing in shift and capture on the SRAMs is as estimated as in func.
- The capture check simulates with zero delay, so the pulse widths are the
  testbench's.
