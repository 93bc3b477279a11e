Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and error cases, mode changes, and the budgets. A
second pass on the plan followed, against the full-rate line format and the
reset and crossing rules. Each row gives the failing case on the unfixed plan,
its severity, the fix now in the specification, and the bench run or sign-off
check that covers it. Run names are those of the top-level testbench
(``+test=NAME``).

First pass
----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Idle words were not stored, so the hop delay was counted in stored
       words. At a 468-cycle hop delay a lone 5-word C-plane frame waited for
       about 450 more words, possibly for ever.
     - serious
     - The forward FIFO stores one word every rx_clk cycle, idle and
       local-only words included, so occupancy measures time.
     - hop_mid, hop_max: each frame's latency checked against the register
   * - 2
     - Whole idle words cannot follow a fast rx_clk at the minimum gap:
       1500-byte frames at a 12-byte gap never leave a whole idle word, so the
       latency grows until the FIFO overflows.
     - serious
     - Idle columns of four bytes are deleted down to a five-byte gap. Frames
       may leave in lanes 0, 4, 8 and 12 (see row 14 for where the deletion
       happens).
     - ppm_plus, ppm_minus
   * - 3
     - Behind two VLAN tags the match decided after word 0 was written, so a
       local-only frame's first word reached the forward FIFO and left joined
       to the next frame with a good FCS.
     - serious
     - A hold stage keeps word 0 until the match has decided, so its start
       bit is final when written.
     - tags: 0, 1 and 2 tags with local-only frames between forwarded ones
   * - 4
     - The extract Gray pointer jumped by a whole message, so a sample of half
       old and half new bits decoded far past the commit.
     - serious
     - Cut-through extraction advances the pointer one word a cycle, and the
       published pointer trails the last written word by one.
     - sign-off crossings; workload with back-to-back messages
   * - 5
     - Store-and-forward extraction lost large and back-to-back local
       messages at 67 to 75% local load.
     - serious
     - Cut-through extraction from the eCPRI common header, realigned to lane
       0, with end and error maps; a full FIFO cuts the message with an error.
     - workload: extract_drops 0 and one word per dux_clk cycle; errors:
       extract FIFO full
   * - 6
     - A reset of one side left the FIFO pointers disagreeing, so tx replayed
       old words with a good FCS; an AXI reset alone changed the tx threshold.
     - serious
     - Each side flushes through a reset handshake (row 16), and configuration
       sits in shadows in its own domain, loaded by commit.
     - reset runs: each reset alone in mid-traffic at 1 ns, one cycle and 1 us
   * - 7
     - In capture mode the axi_clk registers run on scan_clk, so the tx_clk to
       axi_clk paths are not synchronous and fail setup.
     - serious
     - The capture constraints bound them as crossings of that mode only.
     - sign-off timing and crossings in capture
   * - 8
     - Most read-address pins of both macros sit at the write channel's end
       of their east side, where halos and blockages were planned.
     - serious
     - Address buffers have free sites beside those pins, and each macro's
       read address runs up its east gap; the pin table is in the floorplan
       document and held by the floorplan check.
     - floorplan check; placed timing of the read decision at ss
   * - 9
     - Clock roots at the ends of their domains reach 4.0 to 4.2 ns of
       insertion delay against 3.5 ns.
     - serious
     - Each clock enters near the middle of its domain and runs both ways on
       a trunk.
     - clock report after the tree and on the routed database
   * - 10
     - The first outline gave 43.9% utilization.
     - minor
     - The outline is sized from the first synthesis at 46%.
     - floorplan check
   * - 11
     - A 468-cycle range stops at 5.990 us.
     - minor
     - The range ends at 469 cycles (6.003 us).
     - hop_max
   * - 12
     - A frame cut by a new /S/ has data up to lane 15, so a stomped end needed
       one more word than the input spent.
     - minor
     - The cut frame's /T/ replaces the column before the new /S/, so no word
       is added.
     - errors: Start before Terminate at the minimum gap

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A full-rate link starts 64-byte frames at the minimum gap in lanes 0,
       4, 8 and 12 (5.25 words a frame). A parser that accepts /S/ only in
       lane 0 misses or misreads them, including the block's own output one
       hop downstream.
     - serious
     - /S/ is accepted in lanes 0, 4, 8 and 12, headers are realigned for the
       parser, each frame's start column is stored, and one word can hold an
       end and the next start.
     - workload and tags: every start lane, 64-byte frames at the minimum gap
   * - 14
     - Deleting idle columns after the FIFO can't follow a fast rx_clk: with
       76-byte frames back to back (exactly six words) the single read port
       gives one word a cycle, so the occupancy grows by a word every 128 us
       and the FIFO overflows after about 6.4 ms at the longest hop delay.
     - serious
     - Idle columns are deleted in rx_clk before the FIFO, with the lanes
       shifted, so four deletions save one write. The writer compares the
       occupancy seen through the synchronized read pointer with the
       threshold.
     - ppm_plus with back-to-back 76-byte frames
   * - 15
     - With one boundary bit meaning both start and end, a one-word fragment
       (/S/ in lane 0, /T/ in lane 10) sets one bit and inverts every later
       frame and gap until a reset. A tx reset in mid-frame does the same.
     - serious
     - Separate start and end maps; the reader resynchronizes at every start
       bit and ignores an end bit outside a frame.
     - errors: one-word fragment followed by good frames; reset runs
   * - 16
     - A reset of one side cleared the other side's pointers and
       synchronizers asynchronously while its framer kept running, so its
       state could go metastable or inconsistent.
     - serious
     - The other side's reset is caught by a flip-flop set asynchronously,
       synchronized, and acted on synchronously (flush); the reset side waits
       for the acknowledge before it runs.
     - reset runs; sign-off crossings (reset scheme)
   * - 17
     - An AXI reset after the rx_clk side has seen a match commit request but
       before it loads cleared the staged entry, so the shadow loaded zeros or
       a mixture.
     - serious
     - Commit data and request sit in hold registers that axi_rst_n does not
       clear; a reset of the destination abandons the commit.
     - reset runs: AXI reset during a commit, entry checked by traffic
   * - 18
     - A Gray pointer bounded at one destination period (16.276 ns from
       rx_clk to dux_clk) can have two changes in flight, since it steps
       every 12.8 ns; a sample of 0x41 between 0x40, 0xC0 and 0xC1 decodes
       to 126.
     - serious
     - Every crossing is bounded by the shorter of the two periods less
       0.8 ns of launch skew (12.0 ns wherever rx_clk or tx_clk is involved).
     - sign-off timing (constrained, exceptions) on the crossing bounds

Idle insertion inside a word
----------------------------

Back-to-back frames of 12 modulo 16 bytes sent from lane 12 at the minimum
gap leave no word boundary outside a frame, so with rx_clk 100 ppm slow the
reader found no place for an idle word. The read side was changed to split a
word that closes one frame and starts the next (specification, Read
decision). The change was reviewed as the plan was, against the requirements
and the specification alone, before it was accepted.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - rx_clk 100 ppm slow, 1,500-byte frames from lane 12 at the 12-byte
       gap: each frame takes exactly 95 words and every gap lies inside one
       word. The latency fell from 16 to 14 cycles by frame 150 and, over 700
       frames, two frames ran the FIFO empty and were aborted.
     - serious
     - A word that closes the open frame and starts the next is split when
       read below *T*: the reader pauses a cycle and the framer sends the
       word twice, first as the end and then as the start.
     - ppm_minus (full-rate phase); tx unit bench, 100 ppm section
   * - 20
     - With the split defined only by "occupancy below *T* and the next word
       closes and starts", a hop delay raised by 3 sent the first half three
       times, so three /T/ went out in the gap with no frame open.
     - serious
     - The split is decided from the word just read, and after the pause
       the reader is inside the next frame, so a word is split at most once
       and a raise takes one idle word per such gap.
     - tx unit bench: *H* raised from 16 to 20 at full rate in exactly four
       split words
   * - 21
     - If both sends carried the word's map entry, the first send would open
       the next frame and the second would send its /S/ again.
     - minor
     - The first send carries the end only and the second the start only.
     - tx unit bench: both halves checked byte for byte, FCS included
   * - 22
     - Deciding the split from the map entry at the read pointer puts the
       512-entry map read in series with the read decision, the designed
       critical path.
     - minor
     - The split is decided from the registered map bits of the word just
       read, which adds one side input to the decision's last gate.
     - signoff timing at ss on the routed database
   * - 23
     - A split inserts no whole idle word between frames, so an insertion
       count of idle words alone would miss it.
     - minor
     - IDLE_INSERTS counts the pause of each split as one inserted idle word.
     - tx unit bench, insertion count
   * - 24
     - Start before Terminate in column 0 leaves a four-byte gap on the line
       (/T/ in lane 12 of the previous word), below the five bytes that
       column deletion keeps. This predates the split.
     - minor
     - None. It follows only a frame cut by an error, whose input had no gap
       at all. The integration notes state it.
     - errors: Start before Terminate at the minimum gap
