Dunlin-FXU interface
====================

This document gives everything seen at the ports and registers of
``dunlin_fxu``. Function and timing inside the block are in the specification
(doc/specification.rst).

Ports
-----

Every input is driven by sky130_fd_sc_hd__buf_2 and every output carries 20 fF.
Budgets count from the mean clock arrival at the port registers.

=============================== ===== ====== ========= =============================================
Port                            Dir   Width  Clock     Meaning
=============================== ===== ====== ========= =============================================
``rx_clk``                      in    1                upstream PCS clock, 78.125 MHz
``rx_rst_n``                    in    1                rx domain reset, asynchronous, active low
``rx_data``                     in    128    rx_clk    received word, lane 0 in bits 7:0 (input 5.1 ns)
``rx_ctrl``                     in    16     rx_clk    control bit of each lane
``tx_clk``                      in    1                transmit clock, 78.125 MHz
``tx_rst_n``                    in    1                tx domain reset
``tx_data``                     out   128    tx_clk    transmitted word (output 5.8 ns)
``tx_ctrl``                     out   16     tx_clk    control bit of each lane
``dux_clk``                     in    1                up-converter clock, 61.44 MHz
``dux_rst_n``                   in    1                dux domain reset
``ext_valid``                   out   1      dux_clk   extract word valid (7.3 ns)
``ext_ready``                   in    1      dux_clk   up-converter accepts the word
``ext_data``                    out   128    dux_clk   message bytes, first byte in bits 7:0
``ext_start``                   out   1      dux_clk   first word of a message
``ext_end``                     out   1      dux_clk   last word of a message
``ext_error``                   out   1      dux_clk   with ``ext_end``: the message is bad
``axi_clk``                     in    1                register clock, 39.0625 MHz, aligned to tx_clk
``axi_rst_n``                   in    1                axi domain reset
``axi_aw*``, ``axi_w*``,        mixed        axi_clk   AXI4-Lite slave, 12-bit addresses, 32-bit data
``axi_b*``, ``axi_ar*``,                               (12.8 ns)
``axi_r*``
``scan_clk``                    in    1                scan clock, 20 MHz
``scan_en``                     in    1      scan_clk  shift enable
``test_mode``                   in    1                static: 1 in shift and capture
``scan_in``                     in    8      scan_clk  chain inputs
``scan_out``                    out   8      scan_clk  chain outputs (tied low before insertion)
=============================== ===== ====== ========= =============================================

The AXI ports are ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.

Transmit stream
~~~~~~~~~~~~~~~

``tx_data`` and ``tx_ctrl`` change every tx_clk cycle. Outside frames every
lane is /I/. Frames start in lane 0, 4, 8 or 12, so the downstream PCS must
accept /S/ in each of these lanes. The gap is at least five bytes except after
a frame cut by Start before Terminate, whose gap is four bytes. During
``tx_rst_n`` the output is all /I/.

Extract stream
~~~~~~~~~~~~~~

A word moves when ``ext_valid`` and ``ext_ready`` are both high at a dux_clk
rising edge. Once raised, ``ext_valid`` and the other outputs hold until the
word moves. Each message is a run of words from one with ``ext_start`` to one
with ``ext_end`` (one word can carry both). The first byte of the eCPRI common
header is in bits 7:0 of the first word. The up-converter finds the valid bytes
of the last word from the eCPRI payload size, and bytes past the message's end
are undefined. ``ext_ready`` may stay low for any time, and no word is lost
while the extract FIFO has room. While ``dux_rst_n`` is low, ``ext_valid`` is
low.

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Address bits 1:0 are
ignored. Reserved bits read 0 and ignore writes. An unmapped address reads 0,
ignores writes and responds OKAY. ``axi_wstrb`` selects the bytes written.
Reset values apply after ``axi_rst_n`` for staging registers and after the
owning domain's reset for shadows and counters.

====== ============== ====== ===============================================================
Offset Name           Access Fields
====== ============== ====== ===============================================================
0x000  ID             RO     0x44465855
0x004  BUILD          RO     [7:0] MATCH_ENTRIES, [15:8] minimum hop delay (16)
0x008  STATUS         RO     [0] rx in reset, [1] tx in reset, [2] dux in reset, [3] axi
                             commit busy (either kind), as seen in axi_clk. A domain is in
                             reset until its own clock has released its reset, so a domain
                             whose clock has not run since the release reads 1
0x010  HOP_DELAY      RW     [8:0] hop delay *H* in tx_clk cycles, staging (reset 16)
0x014  CPLANE         RW     [3:0] hop advance in symbols, [10:8] numerology mu, staging
                             (reset 0, 0)
0x018  DEFAULT_ACTION RW     [0] forward, [1] local, staging (reset forward 1, local 0)
0x01C  COMMIT         RW     write [0] 1: commit timing, [1] 1: commit match entry.
                             Read [0] timing busy, [1] match busy
0x020  MATCH_INDEX    RW     [5:0] entry to commit (reset 0)
0x024  MATCH_VALUE    RW     [15:0] eAxC value, [31:16] mask (reset 0)
0x028  MATCH_ACTION   RW     [0] forward, [1] local, [31] valid (reset 0)
0x040  RX_FRAMES      RO     frames started on rx_data (rx_clk)
0x044  RX_BAD_FCS     RO     frames with a wrong FCS (rx_clk)
0x048  RX_RUNTS       RO     frames under 64 bytes (rx_clk)
0x04C  RX_ERRORS      RO     frames with an error character or cut by a Start (rx_clk)
0x050  FWD_FRAMES     RO     frames marked for forwarding (rx_clk)
0x054  EXT_MESSAGES   RO     messages written to the extract FIFO, cut ones included (rx_clk)
0x058  EXT_DROPS      RO     messages cut or dropped because the extract FIFO was full (rx_clk)
0x05C  COLUMN_DELETES RO     idle columns deleted (rx_clk)
0x060  FWD_OVERFLOWS  RO     words discarded because the forward FIFO was full (rx_clk)
0x064  TX_FRAMES      RO     frames sent on tx_data, aborted ones included (tx_clk)
0x068  IDLE_INSERTS   RO     idle words inserted by the read decision (tx_clk)
====== ============== ====== ===============================================================

Values written to HOP_DELAY are clamped to 16 to 469, the hop advance to 0 to
13 and the numerology to 0 to 4. A read returns the clamped value. MATCH_INDEX
values at or above MATCH_ENTRIES are stored, and a match commit to such an
index changes nothing.

A frame counts in RX_BAD_FCS, RX_RUNTS and RX_ERRORS for each cause it has.
Counters are 32 bits, wrap, and are cleared only by their own domain's reset.

Commits
~~~~~~~

A timing commit copies HOP_DELAY, CPLANE and DEFAULT_ACTION into hold
registers and loads the rx shadows (hop advance, numerology, default action,
*H*) and the tx shadow (*H*). A match commit copies MATCH_INDEX, MATCH_VALUE and
MATCH_ACTION and loads that entry of the table. A busy bit stays set from the
COMMIT write until every destination has acknowledged (about eight axi_clk
cycles). Staging registers may be written while a commit is busy. A COMMIT
write whose kind is still busy is held: its write response is delayed until
the earlier commit completes, and the new commit then starts. A commit toward a
domain that is in reset is abandoned when the reset is seen, and its busy bit
clears. A domain whose clock has not run since its reset was released is in
reset for this purpose, so such a commit is abandoned at once. Destinations
that run still load it. Until a later timing commit reaches both rx and tx,
their copies of *H* can differ, and the writer then deletes idle columns
while the reader inserts idle words.

Counter reads
~~~~~~~~~~~~~

A read of a counter in rx_clk or tx_clk asks that domain for a copy through a
request and acknowledge, so ``axi_rvalid`` follows ``axi_arvalid`` by up to
about eight axi_clk cycles. The value returned is the counter's value at some
cycle between the read's acceptance and its response. If the counter's domain
is in reset, its clock absent since the release included, the read returns 0
within a few axi_clk cycles.

AXI protocol
~~~~~~~~~~~~

The slave accepts one write and one read at a time. AW and W are accepted
independently, in either order, each when its holding register is empty. The
write takes effect when both are held, and ``axi_bvalid`` rises in the next
cycle. The next AW or W is accepted once the B response has moved. A read is
accepted when no read is outstanding, and ``axi_rvalid`` rises at least one
cycle later. Both responses are always OKAY. While ``axi_rst_n`` is low,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low, and the first cycle after its release may accept a
transfer.

Concurrent requests
-------------------

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
write and read of one register in one cycle  the write takes effect first and the read returns the
                                             new value
match commit during traffic                  each frame is decided in one cycle with either the old
                                             or the new entry; frames decided before the load use the
                                             old one, frames decided after it the new one
hop-delay commit during traffic              frames in flight keep their place; the new delay is
                                             reached by inserting idle words between frames (longer)
                                             or deleting idle columns (shorter), never inside a frame
timing commit during traffic                 each frame takes its default action at its match
                                             decision and its hop advance and numerology at its
                                             rewrite, so a frame can pair the old action with the
                                             new rewrite, never the reverse
counter read while counting                  a value the counter held between acceptance and response
counter read or commit while rx_clk or       answered only once that clock runs again, and the AXI
tx_clk is stopped (no reset)                 channel waits meanwhile
COMMIT while the same kind is busy           held until the earlier commit completes (B delayed)
axi_rst_n during a commit                    the commit completes with the values committed
rx_rst_n, tx_rst_n or dux_rst_n alone        as in the specification, Resets; both FIFOs' sides
                                             agree through the reset handshake
first access after a reset                   accepted and served normally in the first cycle after
                                             the release is seen by the port's logic
extract FIFO full                            the message in progress is cut and marked bad, the rest
                                             of the frame dropped and counted in EXT_DROPS
forward FIFO full                            cannot happen while tx_clk runs; a word that finds it
                                             full is discarded and counted in FWD_OVERFLOWS, and the
                                             reader resynchronizes at the next start. A frame that lost
                                             a word, or that the reader closes with another frame's
                                             end, leaves with a stomped FCS
forward FIFO empty inside a frame            the framer aborts the frame (stomped FCS, /T/)
============================================ =====================================================
