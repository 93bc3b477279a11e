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
