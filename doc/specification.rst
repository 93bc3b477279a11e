Dunlin-FXU specification
========================

Dunlin-FXU is the cascade-mode downlink forward-and-extract unit of a small-cell
radio unit. Radio units in a chain share one 10GBASE-R fronthaul that carries
O-RAN 7.2x over eCPRI. The block receives the upstream stream as 128-bit words
on ``rx_clk``, forwards every frame to the next unit on ``tx_clk`` after a fixed,
programmable hop delay, and copies the eCPRI messages of this unit's streams to
the up-converter on ``dux_clk``. Software programs it over AXI4-Lite on
``axi_clk``. The block is implemented flat in sky130hd as ``dunlin_fxu``, and
its sign-off covers three modes (``func``, ``shift``, ``capture``) at the
slow, typical and fast corners.

Ports and registers are specified in the interface document (doc/interface.rst).
This note covers function, data flow, clocks, resets, the pipeline and the
floorplan.

Data flow
---------

Every frame travels west to east.

.. code-block:: text

   rx_data -> parser -> match -> rewrite --+--> forward writer --> forward FIFO --> reader --> framer -> tx_data
                  \-> FCS check -----------+--> extract writer --> extract FIFO --> extract reader -> ext_*

============================ ========= ================================================================
Unit                         Clock     Job
============================ ========= ================================================================
``fxu_rx_parser``            rx_clk    lane decode, frame delineation, header realignment, field extraction
``fxu_rx_fcs``               rx_clk    CRC-32 check, 16 bytes a cycle, verdict at Terminate
``fxu_match_table``          rx_clk    ``MATCH_ENTRIES`` eAxC entries, lowest index wins, default action
``fxu_cplane_rewriter``      rx_clk    time reference of forwarded C-plane messages reduced by the hop advance
``fxu_fwd_writer``           rx_clk    idle-column deletion, forward FIFO writes, start and end maps, Gray pointer
``fxu_ext_writer``           rx_clk    realigns local messages to lane 0, extract FIFO writes, end and error maps
``fxu_fwd_reader``           tx_clk    read decision (insert an idle word or advance), read addressing
``fxu_tx_framer``            tx_clk    control characters, FCS regeneration and stomp, output register
``fxu_ext_reader``           dux_clk   extract FIFO reads, valid/ready stream with start, end and error
``fxu_axi_regs``             axi_clk   AXI4-Lite slave, staging, commits, counter reads
``fxu_occ`` (two)            rx, tx    clock selection and two-pulse capture controller
============================ ========= ================================================================

Wrappers keep technology cells out of the units: ``fxu_sram_fwd`` (four
sky130_sram_2kbyte_1rw1r_32x512_8), ``fxu_sram_ext`` (four
sky130_sram_1kbyte_1rw1r_32x256_8), ``fxu_clock_gate`` (sdlclkp),
``fxu_clock_mux``, ``fxu_sync`` (two-flop synchronizer), ``fxu_reset_sync``
and ``fxu_fifo_reset`` (the reset handshake of one FIFO).

Stream format
-------------

A word is 16 lanes. Lane *i* is ``data[8i+7:8i]`` with control bit
``ctrl[i]``. Lane 0 comes first on the line. The control characters are the
usual XGMII ones.

========= ====== =====================================
Character Value  Use
========= ====== =====================================
/I/       0x07   idle
/S/       0xFB   Start, lanes 0, 4, 8 and 12 only
/T/       0xFD   Terminate, any lane
/E/       0xFE   error
========= ====== =====================================

A frame runs from /S/ to /T/. The seven bytes after /S/ are the preamble and
SFD, and the frame data (destination address to FCS) follows. The gap is
counted from /T/ inclusive to the next /S/. A full-rate link starts frames in
lanes 0, 4, 8 and 12, and a word can hold the end of one frame and the start of
the next. At the minimum gap of 12 bytes, 64-byte frames take 5.25 words, so the
receive side must accept every Start lane and one word with two frames.

The receive side classifies each frame as bad when any of these holds:

- its FCS is wrong,
- it has fewer than 64 bytes of frame data (a runt),
- it contains /E/ or any control character other than /T/,
- it is cut by a new /S/ before its /T/ (Start before Terminate).

A /S/ in lanes other than 0, 4, 8 and 12, and a /S/ within the first eight
bytes of a frame, count as error characters. Control characters in a gap are
ignored.

Frame classification
--------------------

The parser realigns each frame so that its /S/ sits in lane 0 and reads its
headers at fixed offsets.

- Up to two VLAN tags (TPID 0x8100 or 0x88A8) are skipped. A third TPID is
  taken as the EtherType.
- EtherType 0xAEFE is eCPRI. The common header gives the message type (byte 1)
  and the payload size (bytes 2 and 3, big-endian).
- Message types 0 (IQ data) and 2 (real-time control) carry the eAxC in bytes
  4 and 5 of the eCPRI header. Only these are matched.
- Every other frame, and a frame too short to hold the eAxC (both eAxC bytes
  must arrive before /T/, FCS bytes included), is forwarded and never
  extracted.

Match table
~~~~~~~~~~~

The table has ``MATCH_ENTRIES`` entries (16 to 64), each with a valid bit, a
16-bit value, a 16-bit mask and a forward and a local bit. Entry *i* hits when
it is valid and ``(eaxc ^ value) & mask`` is zero. The lowest hitting index
gives the action. With no hit, the default action register gives it.

======= ===== ====================================================
forward local Outcome
======= ===== ====================================================
1       0     sent downstream only
0       1     extracted only, stored in the forward FIFO as idle
1       1     sent downstream and extracted
0       0     dropped (stored as idle, not extracted)
======= ===== ====================================================

The decision is taken once per frame, in one rx_clk cycle, so a frame always
sees either the old or the new contents of an entry that is being loaded.

C-plane rewrite
~~~~~~~~~~~~~~~

For forwarded messages of type 2, the rewriter reduces the time reference of
the O-RAN application header by the programmed hop advance *A* (0 to 13
symbols). The header starts 8 bytes into the eCPRI message. Its byte 1 is
frameId, byte 2 holds subframeId (bits 7:4) and slotId bits 5:2 (bits 3:0),
and byte 3 holds slotId bits 1:0 (bits 7:6) and startSymbolId (bits 5:0).

The subtraction borrows one level at a time:

- symbol: if symbol >= *A*, symbol - *A*; else symbol + 14 - *A* with a borrow,
- slot, on a borrow: if slot = 0, 2\ :sup:`mu` - 1 with a borrow, else slot - 1,
- subframe, on a borrow: if subframe = 0, 9 with a borrow, else subframe - 1,
- frame, on a borrow: frame - 1 modulo 256.

*mu* is the programmed numerology (0 to 4). Fields outside their range go
through the same arithmetic unchanged in kind. Only the forwarded copy is
rewritten. The extracted copy keeps the received header. A frame that ends
before byte 3 of the application header is not rewritten (byte 3 must arrive
before /T/, FCS bytes included).

Forward FIFO
------------

The forward FIFO is four 512 x 32 macros side by side: macro *k* holds lanes
4k to 4k+3. It is a time-true delay line. The writer stores one word every
rx_clk cycle, idle words included, and stores the words of local-only and
dropped frames unmarked, so that they leave as idles. Occupancy (write pointer
minus read pointer) therefore measures elapsed time, and the hop delay holds
for a lone frame as well as for a burst. Pointers are 10 bits (binary with a
wrap bit) and cross the clock boundary in Gray code.

Frame boundaries travel beside the macros in rx_clk flip-flop maps, written
together with each word:

=========== ====== ===========================================================
Map         Bits   Meaning for stored word *w*
=========== ====== ===========================================================
start       1 + 2  a forwarded frame's /S/ is in *w*, and its column (lane / 4)
end         1 + 4  that frame's /T/ is in *w*, and its lane
bad         1      the frame that ends in *w* is bad (written with the end bit)
=========== ====== ===========================================================

Separate start and end maps keep one short fragment from confusing the
boundaries that follow it: a one-word fragment sets both bits, the reader
resynchronizes at every start bit, and an end bit outside a frame is ignored.
The reader reads a map entry only below the synchronized write pointer, so the
maps are a qualified crossing.

Start before Terminate
~~~~~~~~~~~~~~~~~~~~~~

When a new /S/ cuts a forwarded frame, the writer ends the cut frame with its
end bit on the column before the new /S/ (lane 4c - 4, in the previous word
when c is 0) and the bad bit set. The framer then writes a stomped FCS over the
four bytes before that /T/. The output needs no extra word, and the gap left is
four bytes.

Idle-column deletion
~~~~~~~~~~~~~~~~~~~~

rx_clk may run up to 100 ppm faster than tx_clk. The writer follows it by
deleting idle columns before the FIFO, in rx_clk, and shifting the rest of the
stream by four lanes. Four deletions save one write. A column (lanes 4c to
4c+3) may be deleted when all four lanes are /I/ outside a frame and at least
five bytes of the same gap (/T/ included) come before it, which keeps the gap at
five bytes or more. At most one column is deleted per cycle.

The writer compares its own view of the occupancy (write pointer minus the read
pointer synchronized into rx_clk) with the threshold. It deletes while that
view is more than 4 words above the threshold. The view runs ahead of the
reader's own view by the two pointer synchronizers, so at equal clock rates the
writer never deletes, and with rx_clk 100 ppm fast the latency stays within
one cycle of *H*. A shift of four lanes is carried into the following
frames, which may then start in lane 4, 8 or 12 where the input had lane 0.

Read decision
~~~~~~~~~~~~~

The reader compares the occupancy in tx_clk (synchronized write pointer minus
read pointer) with the threshold *T*. In each cycle it either advances (reads
the next word) or inserts one idle word. When rx_clk is slow, the occupancy
falls below *T* and idle words are inserted into the gaps between frames, in
one of two ways:

- at a word boundary outside a frame, the reader does not read, and a whole
  idle word goes out,
- in a word that closes the open frame and then starts the next one (its /T/
  lane before its /S/ column), read while the occupancy is below *T*, the
  reader pauses for one cycle and the framer sends that word twice (a split
  word, below).

Every gap either holds a word boundary or lies inside one word, so every gap
can take an idle word, and the reader never interrupts a frame. A split word
is read once and inserts exactly one idle word, after which the reader is
inside the next frame, so a full-rate stream whose gaps all lie inside words
takes one idle word per gap. A raised hop delay is reached the same way. A
lowered hop delay is reached by column deletion on the receive side. A word
that starts and ends one fragment is never split. A word cut by Start before
Terminate in column 1 to 3 holds the cut frame's end before the new /S/ and
can be split like any other.

The frame state at a word boundary follows from the maps: after word *w* the
reader is inside a frame if *w* has a start bit and no end bit after the start
lane, or it was inside a frame and *w* has no end bit.

If the FIFO runs empty inside a frame (possible only after a reset of the
receive side), the framer ends the frame as an abort (below).

Framer
~~~~~~

For each word the framer sends:

- /I/ in every lane outside a frame,
- /S/ in the start lane, and the stored bytes of the frame as data,
- the regenerated FCS in the four bytes before /T/, complemented (stomped)
  when the frame is bad, then /T/ and /I/ to the end of the word.

A split word is sent first as the end of the open frame, with /I/ from /T/ to
lane 15 and no /S/, and in the next cycle as the start of the next frame,
with /I/ up to the /S/. The framer holds the word for the second send, so the
FIFO is read once.

The FCS is CRC-32 over the frame data from the destination address to the byte
before the FCS, so a rewritten C-plane message leaves with a good FCS. A
fragment whose four bytes before /T/ reach back into its first eight bytes is
sent as stored, with no FCS inserted.

An abort ends a frame that can't be completed (the FIFO is flushed, or runs
empty inside a frame). The framer stops reading, discards words already read,
and sends one word with the complemented CRC of the frame data sent so far in
lanes 0 to 3, /T/ in lane 4 and /I/ in the rest.

Extract FIFO
------------

The extract FIFO is four 256 x 32 macros and is cut-through. For each local
frame the extract writer writes the eCPRI message, from its common header to
the last payload byte (4 + payload size bytes), realigned so that the common
header starts in lane 0, one word per cycle. Bytes after the message's last
byte in its last word are undefined. If the frame ends first, the message ends
with the frame's last byte before the FCS and is marked bad.

Two 256-bit maps in rx_clk flip-flops mark each message's last word (end) and
its verdict (error: the frame was bad or the message was cut). The published
write pointer trails the last written word by one, and the last word of a
message is published only once the frame's /T/ has given the verdict. The
extract reader raises ``ext_start`` on the first word of each message,
``ext_end`` on its last word and ``ext_error`` with ``ext_end`` when the error
bit is set.

When the FIFO fills in the middle of a message, the message is cut: its last
written word is marked as its end with an error, and the rest of the frame is
dropped and counted. A message that finds no free word is dropped whole and
counted. A free word is one not yet written, counting unpublished words as
used.

Extraction drains at one word per dux_clk cycle (7.86 Gb/s), which covers
local traffic up to 75% of the 10 Gb/s link as a long-run share. Back-to-back
local traffic at the full link rate fills the FIFO by about 21% of its words,
so such a run may last about 1,200 words (19 KB) before the 256-word FIFO is
full.

Hop delay and latency
---------------------

The hop-delay register *H* counts tx_clk cycles from the first word of a frame
at ``rx_data`` to the same frame's first word at ``tx_data``. Its range is 16
to 469 (6.003 us). The read threshold is *T* = *H* - *P*, where *P* is the fixed
pipeline latency of the design.

The latency is measured from the rx_clk rising edge that samples the word
holding a frame's /S/ to the tx_clk rising edge at which ``tx_data`` first
holds that /S/, in units of 12.8 ns, rounded to the nearest cycle. After the
FIFO has filled to the threshold, every forwarded frame's latency lies in
*H* - 1 to *H* + 1 at equal clock rates, and in *H* - 1 to *H* + 2 with rx_clk
100 ppm away from tx_clk. The target at the minimum hop delay is at most 17
cycles.

A change of *H* is reached between frames, so a frame already in the FIFO when
the change is committed keeps its order and content but not the bound: the
idle words inserted or columns deleted after its arrival add to or take from
its latency. The bound holds again for every frame whose /S/ arrives once the
occupancy has reached the new threshold. Lowering *H* by *D* cycles takes at
least 4 *D* idle columns, so it is reached only as fast as the traffic leaves
gaps. In the RTL, *P* is 13 cycles: 6 on the receive side up to the published
write pointer and 7 on the transmit side from the synchronized pointer to
``tx_data``.

========================================================= ======
Stage                                                     Cycles
========================================================= ======
input register                                            1
decode, realignment and match compare                     1
match priority and C-plane rewrite                        1
hold for an eAxC behind two VLAN tags                     1
column deletion and lane shift                            1
write staging at the macro, map bit and Gray pointer      1
pointer synchronizer in tx_clk, plus one for phase        3
occupancy slack at the minimum threshold                  1
read decision, address into the macro                     1
SRAM read, captured beside the macro                      1
transport east to the framer                              1
framer (FCS lookahead and insertion)                      2
output register at the east edge                          1
total                                                     16
========================================================= ======

The read decision is the designed critical path. In one cycle the synchronized
Gray write pointer is converted, subtracted from the read pointer and compared
with the threshold, and the result selects the read address that the forward
macros register. SRAM read data appears after the falling edge on the
typical-only model, so every macro's ``dout1`` is captured by a register beside
the macro before it travels.

Floorplan
---------

The outline is long and narrow and sits in a channel between the up-converter
array (north) and the control subsystem (south). Frames cross it from west to
east.

.. code-block:: text

    north: dux_clk, ext_* (each 32-bit slice above its macro)
   +--------+----------------------------------------------+---------+
   |        | N channel: dux_clk read capture, skid        |         |
   |  west  | [E0] [E1] [E2] [E3]  extract, R0             |  east   |
   |  rx    | M channel: rx_clk write staging, maps, ptrs  |  tx     |
   |  front | [F0] [F1] [F2] [F3]  forward, MX             |  framer |
   |  end   | S channel: tx_clk read, AXI slave            |  output |
   +--------+----------------------------------------------+---------+
    south: rx_clk, tx_clk, axi_clk, axi_*, resets, scan_*
    west: rx_data, rx_ctrl           east: tx_data, tx_ctrl

- Port 0 of every macro writes on rx_clk and faces the middle channel, so the
  forward row is mirrored (MX) and the extract row stands in R0. Port 1 reads
  toward the south channel (tx_clk) for the forward row and the north channel
  (dux_clk) for the extract row.
- The forward row starts 600 um inside the core, and the extract row stands
  above its west part. Macros are 60 um apart. Soft blockages fill the gaps
  between macros except a 200 um window at the port 0 edge, where the address,
  chip-select and clock pins of both neighbours lie, and each macro's read
  address runs up its east gap. Rows stop 6 um from every macro.
- The macro pin table is generated from the LEF views (doc/macro_pins.rst),
  and the floorplan check holds the orientations to it.
- Signals route on met1 to met4. Power uses met1 rails, met4 and met5 straps,
  and met5 over the macros joined to their met4 rings. The supply pins are the
  met4 strap ends on the north and south edges.
- Each clock enters near the middle of its domain: rx_clk at a third of the
  south edge, tx_clk and axi_clk side by side near the middle of the tx_clk
  domain, dux_clk at the middle of the north edge over the extract row.

We define the starting utilization as the synthesized standard-cell area plus
the macro area, over the core area, and size the width from it. The height is
fixed by the two macro rows and three channels.

=============================== ================= ===================================
Item                            Size              Reason
=============================== ================= ===================================
south channel                   125 um            tx_clk read capture, read decision,
                                                  AXI slave
forward row                     416.54 um         sky130_sram_2kbyte_1rw1r_32x512_8
middle channel                  160 um            rx_clk write staging, maps, pointers
extract row                     397.50 um         sky130_sram_1kbyte_1rw1r_32x256_8
north channel                   90 um             dux_clk read capture and skid
core height                     1,191.36 um       438 rows, macro edges on the routing grid
synthesized cells               419,402 um2       ``MATCH_ENTRIES`` = 16
macros                          1,901,004 um2     4 x 683.10 x 416.54 + 4 x 479.78 x 397.50
core area at 46%                5,044,576 um2     (419,402 + 1,901,004) / 0.46
core width                      4,234.3 um        on the 0.46 um site grid
die                             4,254.54 x        aspect ratio 3.5
                                1,213.12 um
=============================== ================= ===================================

The middle channel is the widest because, at its west end, it carries the
128-bit forward and extract write data, about 40 address and control lines,
and the forward maps. At 110 um the global-route estimate overflowed there
(runs/floorplan.rst). The floorplan check allows 0.5 points around 46%, so
that the outline stands through a netlist change of about 20,000 um2. The die
is final since RTL freeze (below).

Clocks and modes
----------------

========= ========== ==================================== =====================================
Clock     Period     Source                               Relation
========= ========== ==================================== =====================================
rx_clk    12.8 ns    upstream PCS                         asynchronous, within 100 ppm of tx_clk
tx_clk    12.8 ns    jitter cleaner                       main clock
axi_clk   25.6 ns    same source as tx_clk                synchronous 1:2, rising edges aligned
dux_clk   16.276 ns  radio sample clock                   asynchronous
scan_clk  50 ns      test pad                             test only
========= ========== ==================================== =====================================

Each functional clock enters through its own selector at the top level:

- ``u_rx_occ`` and ``u_tx_occ`` (``fxu_occ``) give ``rx_clk`` or ``tx_clk`` in
  ``func``, ``scan_clk`` in ``shift``, and in ``capture`` exactly two
  functional pulses after ``scan_en`` falls. Each contains a clock gate
  (``u_pulse_gate``) on the functional clock and two muxes (``u_scan_mux``
  selected by ``scan_en``, ``u_test_mux`` selected by ``test_mode``). The
  controller's own registers run on the ungated functional clock, sample
  ``scan_en`` through a synchronizer, and are not scanned.
- ``u_axi_clk_mux`` and ``u_dux_clk_mux`` (``fxu_clock_mux``) give
  ``axi_clk`` or ``dux_clk`` when ``test_mode`` is 0 and ``scan_clk``
  otherwise.

========= ========= ======= ======================================================
Mode      test_mode scan_en Clocks
========= ========= ======= ======================================================
func      0         0       rx_clk, tx_clk, axi_clk, dux_clk
shift     1         1       scan_clk everywhere
capture   1         0       two pulses of rx_clk and tx_clk, scan_clk for axi and dux
========= ========= ======= ======================================================

Clock gates (``fxu_clock_gate``) on register banks that load rarely
(configuration shadows, staging and hold registers) take ``scan_en`` as their
test enable.

Paths between tx_clk and axi_clk are timed as synchronous paths in ``func``. In
``capture`` the axi_clk registers run on scan_clk, so those paths become
crossings of that mode alone. Every other crossing is a Gray pointer, a
qualified bundle behind a request and acknowledge, a map read below a
synchronized pointer, or a reset synchronizer. Each is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The
bound is the shorter of the two clock periods less 0.8 ns of launch skew
(12.0 ns wherever rx_clk or tx_clk is involved), so that a Gray pointer that
steps every 12.8 ns never has two changes in flight.

Resets
------

Each domain has its own asynchronous active-low reset (``rx_rst_n``,
``tx_rst_n``, ``axi_rst_n``, ``dux_rst_n``). Within its domain it is asserted
asynchronously and released through ``fxu_reset_sync``. It clears every
register of the domain, configuration shadows included.

No register is cleared asynchronously by another domain's reset, because a
register next to running logic would then change at an arbitrary time. Each
FIFO has an ``fxu_fifo_reset`` that gives each side a ``flush`` level,
synchronous to that side's clock:

1. A reset of side A is caught in side B by a flip-flop that A's raw reset sets
   asynchronously, even for a pulse far shorter than a cycle. B samples it
   through a two-flop synchronizer.
2. B raises its ``flush``. B stops using the FIFO, ends a frame or message in
   progress with an error, and holds its pointers and synchronizers cleared
   synchronously. B then acknowledges.
3. A's ``flush`` stays high after A's own reset is released until A has seen
   B's acknowledge, so A never runs before B has been flushed. A leaves its
   flush first, and B follows two to three of its own cycles later.
4. B drops ``flush`` once A's reset is released, the request flip-flop has
   been cleared, and A's own busy level, synchronized into B, has fallen. A
   is busy from its reset until it has seen the acknowledge, and its reset
   stays asserted while its clock is stopped, so B stays flushed until A's
   clock runs. Both sides then start from empty.

What each reset does:

============= ==================================================================================
Reset         Outcome
============= ==================================================================================
rx_rst_n      Receive logic, match table (all entries invalid), hop advance, numerology, default
              action and rx counters cleared. tx ends a frame in progress with an abort and sends
              idles. The extract reader ends a message in progress with one extra word
              (``ext_end`` and ``ext_error`` set, data zero). Both FIFOs empty.
tx_rst_n      Framer, reader, threshold and tx counters cleared; ``tx_data`` carries idles. The
              forward writer drops the frame in progress and stores nothing until the handshake
              ends, then resumes at the next /S/. Extraction continues.
dux_rst_n     ``ext_valid`` low. The extract writer drops the message in progress and resumes
              with the next local frame once the handshake ends. Forwarding continues.
axi_rst_n     AXI slave and staging cleared. A commit in flight completes, because its request
              and data sit in hold registers that ``axi_rst_n`` does not clear. The data path
              and the shadows are unchanged.
============= ==================================================================================

No port accepts a transfer while the logic behind it is in reset: the AXI ready
outputs stay low, ``ext_valid`` stays low, and words on ``rx_data`` are
discarded.

Configuration transfer
----------------------

Configuration lives in shadow registers in the domain that uses it: the match
table, hop advance, numerology, default action and a copy of *H* in rx_clk, and
*H* in tx_clk. Software writes staging registers on axi_clk and then writes
COMMIT. The commit copies the staged values into hold registers and raises a
request toward each destination. Each destination synchronizes the request,
loads its shadow in one cycle and returns an acknowledge. The request is a
four-phase handshake that is active low, so a destination in reset sees a
request and answers it without loading.

The hold registers and request flip-flops are cleared only while both
``axi_rst_n`` and the destination's reset are asserted, which happens at power
up. An AXI reset alone therefore lets a commit in flight complete, and the
shadow always receives a complete old or complete new value. Clearing the hold
registers on a destination reset alone was rejected, because a load that the
destination starts just after a short reset could then take a mixture. A reset
of the destination abandons the commit instead: the request is answered
without a load, the busy bit clears, and software commits again. A commit or
counter read made while STATUS shows its destination in reset, or within
about four axi_clk cycles of its release, is abandoned the same way, and a
counter read returns 0.

Each request stays up for at least three axi_clk cycles, so that the
destination, which loads within about 51 ns of seeing it, never samples hold
registers that are changing.

Corner cases
------------

These rules settle cases that the sections above leave open.

- The receive side accepts one /S/ per word. A second /S/ in the same word is
  an error character of the frame it falls in, or is ignored in a gap.
- A frame with fewer than four bytes of frame data counts as a bad FCS.
- A frame cut by Start before Terminate raises only the error event, because
  it has no /T/. For the extract copy, the cutting /S/ acts as the end: the
  last message byte is the fifth byte before it, and the message is bad.
- A stored word can hold two starts or two ends only for frames under 16
  bytes, as received or after a column deletion. The later start wins, and a frame that would need
  a second end in that word is not forwarded.
- Idle columns may be deleted from the idles after a reset, before any /T/.
- The forward map entry of a word is written at the edge that publishes it.
  The maps are not reset, because every entry is written before the reader may
  read it.
- Both full flags are registered and may report full one word early. They
  never let a FIFO overflow.
- A word discarded at a full forward FIFO leaves no mark in the maps. After a
  forwarded frame loses a word (its start, end or any word inside it), the
  next stored end that closes the frame open before it is marked bad, so the
  reader, which may close the frame there with another frame's bytes, sends
  a stomped FCS. A stored start clears the mark, because the reader
  resynchronizes there.
- The read address of the forward macros is the read pointer register, and
  the read decision drives only the read enable.
- The pause of a split word is not an underrun. A flush or underrun in the
  cycles that follow aborts the frame open on the line as specified.
- After an underrun abort, the rest of the frame is sent as idles until the
  next start bit. A frame cut by a start bit with no end bit (possible only
  after an overflow) is sent up to the new /S/ with no /T/.
- The abort word carries the complemented CRC of the frame data already sent.
  Bytes of an FCS that straddles two words and was partly sent are not part
  of that CRC.
- The extract reader finishes a word it has already offered before it sends
  the abort word, and a dux reset sends no abort word.

Scan
----

Scan has eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), each inside one
domain: four in rx_clk, two in tx_clk, one in axi_clk and one in dux_clk. The
scan ports stand in the RTL with ``scan_out`` tied low, and the chains are
inserted after synthesis. No chain ends on a synchronizer's first stage, and
the clock controllers' registers are not scanned.

Sizing
------

``MATCH_ENTRIES`` is the sizing parameter, and it is set to 16. An entry costs
about 70 cells, so the allowed range of 16 to 64 moves the count by only about
3,400 cells. Synthesis gave 40,612, 41,320 and 41,723 cells (macros excluded)
at 16, 24 and 32 entries, all above the 36,000-cell estimate before placement
adds a single buffer, so the smallest setting is the one nearest the estimate
(runs/synthesis.rst). The count is above the plan's estimate mainly because
the forward maps hold nine bits per word rather than one, and because the
area mapping, chosen for timing, turns the counter carries into more and
smaller cells. The placed count is in runs/placement.rst.

RTL freeze and final outline
----------------------------

The RTL is frozen at commit 755bd49, the last commit that changed rtl/ (the
sizing to 16 entries and the 1.5 ns transition limit). From here an RTL
change needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

The die outline is final at 4,254.54 um by 1,213.12 um, with a core of
4,234.3 um by 1,191.36 um (table in Floorplan). It comes from the frozen
RTL's synthesized cell area of 419,402 um2 and the eight macros at a starting
utilization of 46.00%. Later RTL changes keep the outline and move the
utilization, which must stay within 46 +/- 0.5% (422,797 um2 of cells on
REL9: 46.07%).

Unit boundaries
---------------

Signals between units are named here so that each unit can be built and tested
alone. Domain clocks and resets inside the top are ``rx_clock``, ``tx_clock``,
``axi_clock`` and ``dux_clock`` (from the selectors) and ``rx_reset_n``,
``tx_reset_n``, ``axi_reset_n`` and ``dux_reset_n`` (from ``fxu_reset_sync``,
which passes the raw reset through when ``test_mode`` is 1). Every unit
register is reset by its own domain's reset only.

Forward FIFO
~~~~~~~~~~~~

================================ ====== ====== ==================================================
Signal                           Width  Clock  From, to and meaning
================================ ====== ====== ==================================================
``fwd_wr_en``                    1      rx     writer to ``fxu_sram_fwd``, write this cycle
``fwd_wr_addr``                  9      rx     writer to SRAM
``fwd_wr_data``                  128    rx     writer to SRAM, lane 0 in bits 7:0
``fwd_wptr_gray``                10     rx     writer register, published pointer
``fwd_rd_en``                    1      tx     reader to SRAM, read this cycle
``fwd_rd_addr``                  9      tx     reader to SRAM
``fwd_rd_data``                  128    tx     SRAM wrapper register, valid in the cycle after
                                               the edge that follows the address edge
``fwd_rptr_gray``                10     tx     reader register, published pointer
``fwd_map_rd_addr``              9      tx     reader register, map entry to read
``fwd_map_start``                1      rx     writer's maps at ``fwd_map_rd_addr``,
``fwd_map_start_col``            2             read combinationally (qualified crossing)
``fwd_map_end``                  1
``fwd_map_end_lane``             4
``fwd_map_bad``                  1
``fwd_flush_rx``                 1      rx     ``fxu_fifo_reset`` to writer
``fwd_flush_tx``                 1      tx     ``fxu_fifo_reset`` to reader and framer
================================ ====== ====== ==================================================

The SRAM wrapper writes ``fwd_wr_data`` at ``fwd_wr_addr`` on the rx_clock edge
where ``fwd_wr_en`` is high, and registers ``dout1`` of each macro beside the
macro on the tx_clock edge after the read edge. Each side synchronizes the
other's Gray pointer with ``fxu_sync`` instances of its own.

Extract FIFO
~~~~~~~~~~~~

================================ ====== ====== ==================================================
Signal                           Width  Clock  From, to and meaning
================================ ====== ====== ==================================================
``ext_wr_en``                    1      rx     writer to ``fxu_sram_ext``
``ext_wr_addr``                  8      rx
``ext_wr_data``                  128    rx
``ext_wptr_gray``                9      rx     writer register, published pointer
``ext_rd_en``                    1      dux    reader to SRAM
``ext_rd_addr``                  8      dux
``ext_rd_data``                  128    dux    SRAM wrapper register, as for the forward FIFO
``ext_rptr_gray``                9      dux    reader register
``ext_map_rd_addr``              8      dux    reader register
``ext_map_end``                  1      rx     writer's maps at ``ext_map_rd_addr``
``ext_map_error``                1      rx
``ext_flush_rx``                 1      rx     ``fxu_fifo_reset`` to the extract writer
``ext_flush_dux``                1      dux    ``fxu_fifo_reset`` to the extract reader
================================ ====== ====== ==================================================

Configuration
~~~~~~~~~~~~~

``fxu_axi_regs`` holds staging and hold registers and one request per
destination. ``fxu_config_port`` in each destination domain synchronizes the
request, loads the shadow registers and acknowledges.

================================ ====== ====== ==================================================
Signal                           Width  Clock  Meaning
================================ ====== ====== ==================================================
``cfg_rx_hop_delay``             9      rx     shadow of *H*
``cfg_rx_hop_advance``           4      rx     shadow of the hop advance
``cfg_rx_numerology``            3      rx     shadow of mu
``cfg_rx_default_forward``       1      rx     shadow of the default action
``cfg_rx_default_local``         1      rx
``match_load``                   1      rx     one-cycle pulse: load one table entry
``match_load_index``             6      rx     held stable while the request is up
``match_load_valid``             1      rx
``match_load_value``             16     rx
``match_load_mask``              16     rx
``match_load_forward``           1      rx
``match_load_local``             1      rx
``cfg_tx_hop_delay``             9      tx     shadow of *H*
================================ ====== ====== ==================================================

Counter events
~~~~~~~~~~~~~~

Units raise one-cycle event pulses. ``fxu_counter_bank`` instances in rx_clk
and tx_clk count them and answer AXI counter reads.

============================== ===== ====================================================
Event                          Clock Raised by and when
============================== ===== ====================================================
``event_rx_frame``             rx    parser, once per /S/ accepted as a frame start
``event_rx_bad_fcs``           rx    at /T/ of a frame whose FCS is wrong
``event_rx_runt``              rx    at /T/ of a frame under 64 bytes
``event_rx_error``             rx    at the end of a frame with an error character or cut
``event_fwd_frame``            rx    forward writer, per frame whose start bit is written
``event_ext_message``          rx    extract writer, per message whose first word is written
``event_ext_drop``             rx    extract writer, per message cut or dropped when full
``event_column_delete``        rx    forward writer, per deleted column
``event_fwd_overflow``         rx    forward writer, per word discarded when full
``event_tx_frame``             tx    framer, per /S/ sent
``event_idle_insert``          tx    reader, per inserted idle word
============================== ===== ====================================================
