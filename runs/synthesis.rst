Synthesis: mapping and MATCH_ENTRIES
====================================

Synthesis is ORFS's (``make synth``, flow/config.mk). It reads the RTL with
the slang frontend (``SYNTH_HDL_FRONTEND = slang``), which ORFS feeds all the
files of design.json at once, keeps the SRAMs as black boxes from their
Liberty views and sets ``MATCH_ENTRIES`` through ``VERILOG_TOP_PARAMS``. The
netlist is copied to build/flow/synth.v for sign-off's ``files.synth``. Yosys
and slang gave no warning on the RTL.

Mapping
-------

We compared the stock sky130hd mapping with ABC's area script, no generic ABC
pass before mapping (``SYNTH_ARGS = -noabc``) and no full-adder map
(``ADDER_MAP_FILE`` empty), on one snapshot of the RTL at 32 entries. Timing
is the worst setup slack per clock at ss_100C_1v60 after ``repair_design
-pre_placement``, so with fanout buffered and no wires.

==================  =======  ============  =============  =============
Mapping             Cells    Area (um2)    rx_clk (ns)    tx_clk (ns)
==================  =======  ============  =============  =============
stock               30,993   2,330,926     -1.46          -1.40
area, no adder map  37,259   2,328,056     +3.02          +3.63
==================  =======  ============  =============  =============

With the stock mapping the worst paths were the increments of the 32-bit
event counters (``u_control.u_rx_counters.count[190]``,
``u_control.u_tx_counters.count[62]``), which the full-adder map turns into
ripple chains of sky130 full adders. Without that map the carries go through
Yosys's Kogge-Stone lookahead, and the worst paths moved to
``u_control.u_rx_counters.count[287]`` and ``u_tx_path.u_framer.fcs_value[0]``
with 3 ns to spare. The area is the same and the cell count is 20% higher. We
took the area mapping.

``SYNTH_HIERARCHICAL`` stays 0. Flat synthesis keeps the hierarchical
instance names that the sign-off configuration and the scan scripts use. A
hierarchical run was not compared.

MATCH_ENTRIES
-------------

With the area mapping, on one later snapshot of the RTL:

=============  ==============  ==================
MATCH_ENTRIES  Cells           Cell area (um2)
=============  ==============  ==================
16             40,612          419,330
24             41,320          430,064
32             41,723          442,648
=============  ==============  ==================

Cells leave out the eight macros. An entry costs about 70 cells and
1,450 um2, so the range 16 to 64 moves the count by only 3,000 cells, while
the choice of mapping moved it by 6,000. Every value already exceeds the
36,000-cell estimate before placement adds its buffers, so 16 is the value
nearest the estimate. The flow keeps the specification's default of 32 until
that choice is made.

At 32 entries the netlist of placement run 3 has 40,305 cells and the eight
macros, 442,407 um2 of cell area. Of the cells, 10,531 are flip-flops and
4,421 buffers or inverters. Placement then adds about 14,500 buffers, most of
them for the SDC's 0.5 ns transition limit at the slow corner, and ends at
54,870 cells (runs/placement.rst).
