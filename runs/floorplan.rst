Floorplan: outline, macro rows and pins
=======================================

The floorplan stage (``make floorplan``, flow/floorplan.tcl) reads the
synthesized netlist, sizes the outline from it and places the eight SRAMs,
the channel blockages, the pins and the taps. The figures below come from
placement run 3 (runs/placement.rst), on the RTL with ``MATCH_ENTRIES`` = 32
and the area mapping described in runs/synthesis.rst.

Outline
-------

We fix the height from the macro rows and channels and let the starting
utilization set the width. The starting utilization is the synthesized
standard-cell area plus the macro area, over the core area.

==============================  ==============  ====================================
Item                            Size            Reason
==============================  ==============  ====================================
south channel                   125 um          tx_clk read capture of 128 bits, read
                                                decision, AXI slave
forward row (MX)                416.54 um       sky130_sram_2kbyte_1rw1r_32x512_8
middle channel                  160 um          rx_clk write staging, maps, pointers
extract row (R0)                397.50 um       sky130_sram_1kbyte_1rw1r_32x256_8
north channel                   90 um           dux_clk read capture and skid
core inset                      10.12 x 10.88   22 sites and 4 rows
==============================  ==============  ====================================

Each macro's top edge is moved up to 0.8 um above a multiple of the 6.9 um
global-routing cell, which put the forward row at y = 136.26 um and the
extract row at y = 714.20 um. The rows then need 438 rows of 2.72 um, a core
height of 1,191.36 um and a die height of 1,213.12 um.

The cells and macros fix the core area:

- synthesized cells: 442,407 um2
- macros: 4 x 683.10 x 416.54 + 4 x 479.78 x 397.50 = 1,901,004 um2
- core area at 46%: (442,407 + 1,901,004) / 0.46 = 5,094,372 um2
- core width: 5,094,372 / 1,191.36 = 4,276.1 um, on the 0.46 um site grid
- die: 4,296.40 x 1,213.12 um, an aspect ratio of 3.5

The forward row starts 600 um inside the core (609.96 um from the west edge,
on the site grid) and ends at 3,523 um, which leaves 773 um for the framer
east of it. The extract row starts above the forward row's west end.
Neighbouring macros are 60.26 um apart, 60 um rounded up to the site grid.

The middle channel is the busiest. At its west end it carries the 128-bit
forward and 128-bit extract write data and about 40 address and control
lines. With the layer adjustments of the global-route estimate (0.45 on met1,
0.1 on met3) it offers about 2.9 horizontal tracks per micrometre. At 110 um
(320 tracks) the estimate overflowed at the channel's west end, where the
placer also packs the receive logic, so the channel is now 160 um (460
tracks). Each macro takes its own 32-bit slice, so the demand falls by 64 bits
at every macro going east.

Keep-outs
---------

- Rows are cut 6 um around every macro (``tapcell -halo_width_x/-y``), so no
  cell sits on a macro's pins.
- A soft blockage covers each 60 um gap between neighbouring macros except a
  200 um window at the port 0 edge. The window holds the address, chip-select
  and clock pins of both neighbours (the macro pin table in
  doc/macro_pins.rst), and the read address of each macro enters up its east
  gap to ``addr1`` near that edge.

Pins
----

==========================================  =====  ===============================================
Pins                                        Edge   Place
==========================================  =====  ===============================================
rx_data, rx_ctrl                            west   lane by lane (8 data bits, then the control bit),
                                                   lane 0 southmost, 7.48 um apart on met3
tx_data, tx_ctrl                            east   as on the west edge
ext_data                                    north  each 32-bit slice above the dout1 pins of its
                                                   extract macro, on met2
dux_clk, ext_valid, ext_start, ext_end,     north  at the middle of the extract row, which is the
ext_error, ext_ready                               middle of the dux_clk domain
rx_clk, rx_rst_n                            south  a third of the south edge (1,432 um)
tx_clk, axi_clk, tx_rst_n, axi_rst_n,       south  middle of the tx_clk domain, between the forward
dux_rst_n                                          row's west end and the east edge (2,453 um)
axi write channel, axi read channel         south  west and east of tx_clk, 2.76 um apart
scan_clk, scan_en, test_mode, scan_in,      south  between the two clock controllers
scan_out
==========================================  =====  ===============================================

Power grid
----------

The grid (flow/pdn.tcl) has met1 rails, met4 straps 1.6 um wide every
27.14 um and met5 straps 1.6 um wide every 27.2 um. Over the SRAMs the met5
straps drop onto the macros' vccd1 and vssd1 rings on met4. The met4 straps
run to the die edge and their ends on the north and south edges are the
supply pins. pdngen also made pin shapes of 67 VDD and 68 VSS strap pieces
that end at a macro halo inside the die, and the stage removes them.

pdngen warns (PDN-0110) at about 140 places where a met5 strap overlaps the
end of a met4 strap cut by a macro halo by less than a via. Both nets pass
``check_power_grid``. Static IR drop has not been run.
