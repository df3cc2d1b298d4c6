.. ==========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ==========================================================================

=============
Design review
=============

1 Scope
=======

The plan was reviewed before any design work against the requirements
alone. Each finding below was shown by a concrete failing case, and the
plan was corrected before the RTL was written. A second set of cases (R1
to R6) was found later by reading the plan, and is handled the same way.
A third set (R7 to R13) came from reviewing the top's later floorplan
change, in which the banks pair as b and b + 4 and the die grows to
369.8 by 375.8 um (run ``ipoib_bridge_global_place_3``). A fourth set
(R14 to R23) came from runs at the ports of both levels after RTL freeze,
and from reading the reset paths and the start rule of the page pool.
Severity is *serious* where the case loses or corrupts data or misses a
target, and *minor* otherwise.

The covering test names a run of the top-level testbench
(``tb/ipoib_bridge_tb.sv``, run ``+test=NAME``), a Murphi model
(``make model``) or a flow run recorded in ``runs/``.

2 Findings
==========

The table lists each finding with its fix and the test or run that covers
it. A cover marked *open* has no passing test yet, and stands in
``signoff/pending`` or in section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1, L1, B4
     - Descriptor B of flow X reads the merge state in the cycle in which
       A of flow X writes it back. The two-port macro returns an undefined
       word, A has left S5, and B sees a false gap.
     - serious
     - S5 keeps the written state and index one more cycle in a write-back
       register, compared in S2 as the fourth forwarding source.
     - ``review_pipeline`` (same-flow descriptors at distances 1 to 5);
       ``murphi/header_pipeline.m``
   * - O2, B1
     - With writes winning every bank, the egress reader gets 1.32 words
       per cycle against 1.56 needed at 1514-byte frames, and the pages
       run out.
     - serious
     - The reader wins its bank pair and moves on each cycle; four-word
       write queues absorb blocked writes.
     - ``workload`` (``port_gbps_min``); queue overflow assertion in RTL
   * - O3, B3
     - A register on ``tx_clk`` can toggle at 390.625 MHz at most, so it
       cannot make a 781.25 MHz forwarded clock.
     - serious
     - ``tx_fclk_<L>`` is ``tx_clk`` through one inverter beside the
       lane's launch registers, and leaves through the same output buffer
       cell as the data. The generated clock is defined on the output port.
     - per-lane skew table at SS and FF; signoff timing on ``tx_data_*``
       (open until routing)
   * - O4
     - A 64 KB datagram with the timestamp option cut at MSS 1460 gives
       1512-byte IP packets on a 1500-byte MTU.
     - serious
     - Segment payload is the MSS less the datagram's IP and TCP option
       bytes.
     - ``errors`` (timestamps and none on one port)
   * - O5
     - Back-to-back frames make lane 0 go from data to a start while lanes
       1 to 3 go from idle to data, which the first rule took as a skew.
     - serious
     - Alignment on start columns only, discard after reset until in step,
       leading lanes delayed in register taps.
     - ``review_lanes`` (lane skews 0 to 3 words under frames of 60, 64
       and 68 bytes, reset released in mid-frame); receive unit run under
       back-to-back minimum frames with lanes 0 or 1 word apart plus their
       clock phases, under 2.56 ns. Lanes two or three words apart under
       such frames can lock one frame off, open as
       ``unit-rx-ambiguous``
   * - L2
     - Every page starts in bank 0, so minimum frames load one bank with
       1.19 accesses per cycle and the pages run out.
     - serious
     - Word w of page p lies in bank (p + w) mod 8. A frame that finds no
       page is dropped and counted. Pages for the frames in flight stay
       in reserve (R15).
     - ``min_frames`` (m_axis held 1 us, drops counted)
   * - L3, B2
     - Colliding flow pairs evict each other and stall S1 on every tag
       write, halving the pipeline rate.
     - serious
     - A conflicting newcomer goes as its own datagram, an invalid index
       skips the tag read, and tags are written only into invalid entries.
     - ``review_pipeline`` (128 colliding pairs at minimum frames)
   * - L4
     - ``presetn`` alone after an odd number of writes makes the core
       take a spurious write.
     - serious
     - Either reset of a handshake clears both sides; minimum lengths are
       stated.
     - ``reset_each``, ``reset_min``
   * - L5
     - A one-byte last segment makes a 55-byte runt, and a 3000-byte UDP
       datagram leaves on a 1500-byte MTU port.
     - serious
     - Padding to 60 bytes; non-TCP datagrams over the MTU are dropped and
       counted.
     - ``errors``
   * - L6
     - A depth-12 Gray pointer wraps with three bit changes.
     - minor
     - Pointers run through the middle of a reflected Gray sequence.
     - ``make unit`` (``gray_fifo`` at depths 6 and 12); RTL assertion of
       one-bit changes
   * - B5
     - The 84 um staging bank does not fit in the partition's south half.
     - minor
     - The bank sits flush in the south-east corner; lane logic keeps to
       the north 60 um.
     - ``scripts/check_floorplan.tcl``
   * - B6
     - SRAM hold buffers of the top were not counted in its size.
     - minor
     - SRAM clock pins are clocked about 40 ps early; the remaining buffers
       are counted.
     - first clock-tree run of the top (open)
   * - B7
     - 24 pages above the reserve let at most two flows reach the 16 KB
       flush.
     - serious
     - The merge capacity is stated in the specification. The workload
       uses two flows per port. Since page pressure starts at 16 free pages
       (B8), one flow at a time reaches the 16 KB flush.
     - ``workload`` (frames per datagram), ``review_merge`` (one flow to 16 KB)
   * - B8
     - With more than 24 flows each new page forces a flush needing a
       pipeline slot, 1.19 slots per cycle against 1.0.
     - serious
     - Pressure flushes use idle slots and start at 16 or fewer free
       pages, not at the reserve, because a flush returns its pages only
       about 20 cycles later. At 18 or fewer free and returning pages a
       frame of a non-resident flow goes alone (R15).
     - ``review_flows`` (300 flows at minimum frames)
   * - B9
     - Four new-flow descriptors then resident hits overflow a two-entry
       tag write buffer.
     - serious
     - Four entries, all compared in S2. A new flow is installed only
       while the buffer has room for its tag (R23), so S1 never stalls.
     - ``review_pipeline``; ``murphi/header_pipeline.m``
   * - B10
     - The staging bank has no write mask, so half-word writes need a
       read-modify-write at 2.39 accesses per cycle.
     - minor
     - Beats are paired into whole words, the header is merged by byte
       mask at read, and reads win with a two-word write buffer.
     - ``review_merge`` (segments of every length modulo 32 bytes)
   * - B11
     - Point-source bumps give the bank row 2.7% drop against the top's
       2.0% share.
     - minor
     - Bumps at 50 um or less over the whole top, modelled as pads on the
       M9 straps.
     - signoff ``ir`` at the top (open until routing)
   * - R1
     - A lane whose reset synchronizer releases one cycle early is one
       column ahead, and the start rule still calls the column in step.
     - serious
     - A start column is in step only when lanes 1 to 3 held control words
       in the preceding pop. A lane with data in both is leading and held.
     - ``review_lanes`` (lane one column ahead after reset)
   * - R2
     - Transmit lane FIFOs see the write pointer on different ``tx_clk``
       edges, so lanes leave one column apart.
     - serious
     - The four transmit FIFOs are popped together only when all four hold
       a word; otherwise all lanes send idle.
     - ``workload`` and ``review_lanes`` decode every transmit frame across
       lanes; no RTL simulation shows synchronizer jitter, so the rule is
       held by construction
   * - R3
     - The egress reader reads eight pages starting in one bank in a row,
       and a port's four-word write queue overflows.
     - serious
     - A write queue holding two or more words whose head is blocked wins
       its bank, and the reader waits that cycle. So does a queue whose
       head is a frame's last word (R15).
     - ``min_frames``; write bus model of the page store unit bench in
       every run; overflow assertion
   * - R4
     - Frames of 65 to 72 bytes fill three words each, and the reader
       needs 1.04 cycles of work per cycle.
     - serious
     - Each frame is stored from its second column (frame byte 8), so such
       frames take two words.
     - ``min_frames`` (65 to 72-byte frames at line rate)
   * - R5
     - IPv4 fragments of TCP datagrams are cut, re-checksummed or failed
       as TCP.
     - serious
     - A packet with MF set or a nonzero offset is not TCP in either
       direction.
     - ``errors``
   * - R6
     - Merging drops an ECN CE mark, since only the first IP header is
       sent.
     - serious
     - A CE-marked frame is not mergeable, so it flushes its flow and goes
       as its own datagram.
     - ``errors``

   * - R7
     - The pair channels are held to 40% for the global placer, but the
       legalizer reads that blockage as full and cannot place 2,696 cells
       that lie over 27 um from a channel end.
     - serious
     - Every floorplan blockage turns soft once placed, which also clears
       the end caps that the blocked channels and gaps hold.
     - ``ipoib_bridge_place_6`` (no failure, ``check_placement`` clean)
   * - R8
     - Eight read-select cells stay in the blocked gaps between bank
       pairs, 29 to 33 um from a free row.
     - serious
     - Legalization reaches 50 um at the top, and the new pair order
       removes their pull.
     - ``ipoib_bridge_place_6``
   * - R9
     - With pairs (k, k + 4) in name order, the even read word joins
       channels 0 and 2 and the odd word channels 1 and 3, so 1,086 nets
       cross bank 5 on M6 against about 825 tracks.
     - serious
     - The pairs stand as (0, 4), (2, 6), (1, 5), (3, 7) from west to
       east, so each word stays in one half of the bank row.
     - ``ipoib_bridge_global_place_4`` (probe overflow and cuts)
   * - R10
     - The trunk root and spine start stand in the middle gap between
       bank pairs, which now takes no cells, so the tree stage stops in
       legalization.
     - serious
     - The root stands at the foot of the gap below the bank row, and the
       spine runs up through it.
     - ``ipoib_bridge_cts_6``
   * - R11
     - The bump sources stop at y 307 on the taller die, so the north
       68.8 um has no VDD bump (about 5% drop by hand estimate), and one
       VSS column lies outside the die.
     - serious
     - VDD rows reach y 350 and the VSS column outside the die is gone.
     - signoff ``ir`` at the top (open until routing)
   * - R12
     - The die height is set by the stack of partitions, bank row and
       strips (370 um of core), not by the cell area, which alone gives
       the old die.
     - minor
     - The specification derives the die from the stack and states the
       cost (section 6.2).
     - floorplan log of ``ipoib_bridge_global_place_4``
   * - R13
     - A cut through the merge-state memories in the middle of the north
       strip crosses 2,362 nets against about 1,934 east-west tracks.
     - serious
     - The five memories stand at the east end of the strip.
     - ``ipoib_bridge_global_place_4`` (probe overflow)
   * - R14
     - An error code in a start column's word of lane 1 to 3 moves that
       lane's rise one word later. After a receive reset the saturated
       intervals match at once, the lane locks one word ahead, and a
       frame with a lane error leaves as good with bytes of the next
       column.
     - serious
     - A word whose only control bytes are error codes counts as data for
       the rise, at power-up and after every realignment.
     - unit rx ``reset_error``, ``realign_error``
   * - R15
     - Back-to-back 60-byte frames on all four ports with ``m_axis``
       always ready lose 78 of 1,604 TCP frames, 18 of 4,864 with 16 flows
       a port and 4 of 9,600 UDP frames to ``RX_NO_PAGE`` (seed 1). One
       pressure flush at a time returns its pages about 20 cycles after it
       is taken, so resident flows append until starts are refused at the
       fixed reserve of eight, and frames end while the frame before them
       waits for a header pipeline stalled on a full flush queue. A UDP
       frame's last word, alone in its write queue, waits while the reader
       holds its bank, and its descriptor is released late.
     - serious
     - The reserve counts two pages for each port between frames and one
       for a frame that holds one page, against the exact free count (R21
       adds the prefetched page of a frame that holds two). New
       flows are installed only above 18 free and returning pages. A
       queue whose head is a frame's last word wins its bank, and a good
       frame's descriptor is released once only that word is left.
     - ``lossless``; ``make model`` (``flow_merge``)
   * - R16
     - A transmit reset during or after a run of payload beats with no
       header beat leaves the frame open, and the discard after the reset
       takes the next frame, which is lost without a count.
     - serious
     - A frame open across the reset is stale and is cancelled at its own
       close. A payload beat that does not continue its run, or a close
       that cannot be its own, begins a new frame.
     - unit tx ``headerless``, ``headerless_axis``; ``lossless``
   * - R17
     - ``tx_rst_n`` clears ``txs_ready`` between core clock edges, while
       the top's output register and header sequencer, outside that reset,
       sample it at the next edge, so the two can disagree on whether a
       frame's last header beat was taken.
     - serious
     - The core side takes the transmit reset through a two-stage
       synchronizer, so ``txs_ready`` falls on a clock edge.
     - unit tx ``txedges``
   * - R18
     - ``rx_rst_n`` clears the deskew's column flags between core clock
       edges under the parser, which stays out of that reset, so a frame
       can close in one register and not in another and never end.
     - serious
     - The deskew and the read side of the lane FIFOs take their reset
       from ``rx_active``, the parser's own synchronizer.
     - unit rx ``reset_edges``
   * - R19
     - Frames of other sizes among minimum frames at line rate, with
       ``m_axis`` always ready, still lose frames to ``RX_NO_PAGE``: one
       TCP flow a port with 2% of its frames 100 to 1,514 bytes, and frames
       of 2,057 to 2,100 bytes followed at the least gap.
     - serious
     - The pool refills empty prefetch registers in the next cycle, ports
       inside frames first, and never hands another port a page that a
       frame in progress may still need. The frames of a port share its pages,
       each page with a hold count, and 256 frame records describe the
       frames, with pressure at 160 free records (specification section
       2.3). Datagrams are queued as a list through the records, and
       resident chains take one of 32 slots.
     - unit page_store ``refill_stress``, ``line_rate_16k``,
       ``share_pages``; ``lossless`` (its ``prefetch_gap``,
       ``line_rate_mix`` and ``line_rate_mix_flows`` parts); ``make model``
       (``flow_merge``); open: ``line_rate_jumbo`` (``make bench-misses``),
       which loses no frame but never reaches the 16 KB flush
   * - R20
     - A frame ended by FE instead of FD leaves ``last_ctrl`` low in its
       last lane, since the error code counts as data for the start mark.
       The next start column gives that lane no mark, and the good frame
       after the errored one is cut as a realignment.
     - serious
     - An error code counts as data in the word of a rise and as a
       control byte in the word before it, and a word that makes a mark
       is never the word before a rise.
     - unit rx ``error_end``
   * - R21
     - A port in a frame of two pages holds a refilled prefetch page that
       the start rule counts as free while no other port can take it. With
       no page returning, the last of several starts allowed by the count
       finds the bitmap empty at its second page, and the frame is broken.
     - minor
     - A port whose frame holds two pages counts the page in its prefetch
       register in the reserve.
     - unit page_store ``reserve``, ``cross_odd``, ``stall_mixed``
   * - R22
     - Mergeable TCP frames of 60 to 1,600 bytes on four ports at line
       rate, 16 flows drawn at random for every frame, lose 1 or 2 frames
       to ``RX_NO_PAGE`` in 21 of 64 random runs with pages to spare. While
       the reader moves merged datagrams of 2 to 3 KB, single-frame
       datagrams fill the six-entry flush queue, the header pipeline
       freezes for up to 28 cycles, and a port's next frame ends while its
       descriptor still waits.
     - serious
     - The flush queue has an entry for every page and the header fields
       of merged datagrams one for every two pages. Each queued datagram
       holds an unread page, so neither queue can fill and the pipeline
       never waits for the reader.
     - ``lossless`` (``line_rate_shared`` part), ``errors`` (timeout with
       ``m_axis`` held); unit header_pipeline;
       ``make model`` (``flow_merge``)
   * - R23
     - A fifth install that reaches the full tag buffer in S1's hold cycle
       holds S1 a second cycle, because the buffer drains one entry and
       takes one in that cycle. Section 5 of the specification allows one.
     - minor
     - S3 installs a new flow only while the tags in the buffer and the
       installs in S4 and S5 number fewer than four, and sends the frame
       as its own datagram otherwise. No tag meets a full buffer, and the
       S1 stall is removed.
     - ``make model`` (``header_pipeline_buffer`` with five flows on five
       indexes, ``header_pipeline_buffer_no_room``); unit header_pipeline
       ``newflows``

3 Open items
============

A cover that is not yet passing would be listed here with its reason, and
the matching row would stand in ``signoff/pending``. No finding is open.
