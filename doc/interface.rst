.. ==========================================================================
.. interface.rst : ports, buses and registers of both levels
.. ==========================================================================

=========
Interface
=========

1 Conventions
=============

Byte 0 of every bus is the first byte on the wire and occupies bits
[7:0]; byte i occupies bits [8i+7:8i]. Header fields are big-endian on
the wire, so a 16-bit field that starts at byte k has its upper byte at
byte k.

A lane word has 36 bits. Bytes 0 to 3 are in bits [31:0] and the control
flag of byte b is bit 32+b. Control bytes follow XGMII coding: idle 07,
start FB (lane 0 byte 0 only), terminate FD and error FE. A *control word*
has at least one flag set, and a *data word* has none.

A column is one word from each of lanes 0 to 3, 16 bytes in all, with
lane L holding column bytes 4L to 4L+3. A frame starts with the column
``FB 55 55 55 | 55 55 55 D5 | f0 f1 f2 f3 | f4 f5 f6 f7``, so frame byte j
is byte 8+j of the lane stream. Frames carry no FCS. A frame ends with FD
after its last byte, and idles fill the rest of that column. Between two
frames there is a gap of at least 9 bytes (FD and idles), kept by the PCS
on receive and by the partition on transmit, so in the column before a
start column lanes 1 to 3 each hold a control byte.

The four receive lanes of a port must reach its pins less than 2.56 ns
(two ``rx_fclk`` periods) apart, phase included.

2 Partition ``eth_port``
========================

2.1 Ports
---------

The partition has the following ports. Lane index L is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 18 47

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``rx_fclk_<L>``
     - in
     - 1
     -
     - Forwarded receive clock of lane L, 781.25 MHz
   * - ``rx_data_<L>``
     - in
     - 36
     - ``rx_fclk_<L>`` rise
     - Receive lane word
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Receive lane reset
   * - ``tx_clk``
     - in
     - 1
     -
     - Transmit clock, 781.25 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - Transmit lane reset
   * - ``tx_fclk_<L>``
     - out
     - 1
     -
     - ``tx_clk`` inverted, forwarded with lane L
   * - ``tx_data_<L>``
     - out
     - 36
     - ``tx_clk`` rise
     - Transmit lane word
   * - ``rxs_*``
     - out
     -
     - ``core_clk``
     - Received beats and descriptors (section 4)
   * - ``txs_*``
     - in, out
     -
     - ``core_clk``
     - Transmit beats (section 5)
   * - ``cfg_mac_da``
     - in
     - 48
     - ``core_clk``
     - Destination MAC of transmitted frames; bits [47:40] go first
   * - ``cfg_mac_sa``
     - in
     - 48
     - ``core_clk``
     - Source MAC of transmitted frames, same order
   * - ``stat_rx_frame``
     - out
     - 1
     - ``core_clk``
     - Pulse for each frame delivered without error
   * - ``stat_rx_error``
     - out
     - 1
     - ``core_clk``
     - Pulse for each frame ended with ``rxs_err``
   * - ``stat_rx_csum_error``
     - out
     - 1
     - ``core_clk``
     - Pulse for each frame delivered with ``rxs_csum_ok`` low
   * - ``stat_rx_aligned``
     - out
     - 1
     - ``core_clk``
     - Lanes aligned since the last receive reset
   * - ``stat_tx_frame``
     - out
     - 1
     - ``core_clk``
     - Pulse for each frame handed to the transmit lanes
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Chains 0 to 3 on ``rx_fclk_0`` to ``rx_fclk_3``, chain 4 on
       ``tx_clk``, chains 5 to 7 on ``core_clk``

Every core-side output of the partition (``rxs_*``, ``txs_ready``,
``stat_*``) is driven by a register, and every core-side input enters a
register through a few gates at most. The partition takes ``cfg_mac_da``
and ``cfg_mac_sa`` once per frame, as the frame's first word leaves the
staging bank for the lanes. The parameter ``LANE_FIFO_DEPTH``
sets the depth of each lane FIFO (6, 8, 10 or 12).

3 Top ``ipoib_bridge``
======================

3.1 Ports
---------

The top has the following ports. P is the port index 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 12 45

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - Core clock and reset
   * - ``p<P>_rx_fclk_<L>``, ``p<P>_rx_data_<L>``
     - in
     - 1, 36
     -
     - Receive lanes of port P
   * - ``p<P>_tx_clk``
     - in
     - 1
     -
     - Transmit clock of port P
   * - ``p<P>_tx_fclk_<L>``, ``p<P>_tx_data_<L>``
     - out
     - 1, 36
     -
     - Transmit lanes of port P
   * - ``p<P>_rx_rst_n``, ``p<P>_tx_rst_n``
     - in
     - 1
     - async
     - Lane resets of port P
   * - ``s_axis_tdata``, ``tkeep``, ``tvalid``, ``tready``, ``tlast``,
       ``tdest``
     - in (tready out)
     - 512, 64, 1, 1, 1, 2
     - ``core_clk``
     - Datagrams toward Ethernet
   * - ``m_axis_tdata``, ``tkeep``, ``tvalid``, ``tready``, ``tlast``,
       ``tdest``
     - out (tready in)
     - 512, 64, 1, 1, 1, 2
     - ``core_clk``
     - Datagrams toward InfiniBand
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock (100 MHz) and reset
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     -
     - Bit 8P+k is chain k of port P; bit 32 is the ``pclk`` chain and
       bits 33 to 35 are the top's ``core_clk`` chains

3.2 Datagrams
-------------

A datagram on either stream is an IPoIB datagram: a 4-byte header
(EtherType in bytes 0 and 1, bytes 2 and 3 zero) followed by the network
packet. Every beat but the last has all 64 ``tkeep`` bits set, and the last
beat has ``tkeep`` contiguous from byte 0 with at least one byte. A
datagram on ``s_axis`` is 5 to 65,539 bytes long.

On ``s_axis`` TDEST selects the Ethernet port. Beats of different TDEST
values may interleave, and the beats of one TDEST stay in order.
``s_axis_tready`` is registered and low during core reset, so a beat can
be refused in any cycle. Datagrams of one TDEST leave on their port in
order. The order between ports is free.

The four ports reach line rate together when ``s_axis`` carries the beats
of the four TDEST values in turn. Beats of one TDEST in a row are taken at
most one every other cycle. A beat for a port that cannot take it,
because both of its staging slots stay busy or its transmit side is in
reset, holds ``s_axis`` for every TDEST until that port takes it. The
source should therefore hold back the datagrams of a port while its
``p<P>_tx_rst_n`` is low, to avoid stalling the other ports.

On ``m_axis`` each datagram is sent whole, and TDEST gives the port that
received its first frame. ``m_axis_tvalid`` is low during core reset.

3.3 Toward Ethernet
-------------------

A datagram with EtherType 0800 is IPv4 when its IP version is 4 and its
IHL is 5 or more. Its IP total length then gives the end of the packet, or
the datagram's end where that comes first, and is the length held against
the MTU when the datagram is sent unchanged. Any other datagram, with
EtherType 0800 or not, is handled as not IPv4.

A TCP datagram (IPv4, protocol 6, MF clear and fragment offset 0) whose
IP and TCP headers together take at most 80 bytes is cut into segments. A
60-byte IP header therefore fits only with a TCP header of 20 bytes. The
segment payload is the effective MSS less the datagram's IP option bytes
and TCP option bytes, where the effective MSS is the lesser of the port's
``MSS`` and ``MTU`` less 40, and at least 8. The segment payload is never
less than 8 bytes, even when the option bytes reach the effective MSS.
Segment k (from 0) carries:

- IP total length of its own size, identification of the datagram plus k
  (modulo 65536), and a recomputed header checksum
- sequence number of the datagram plus the payload offset of the segment
- FIN and PSH only when set in the datagram and only on the last segment,
  and CWR only when set and only on the first
- the TCP checksum over pseudo-header, header and segment payload
- the Ethernet header from the port's ``DA`` and ``SA`` registers and
  EtherType 0800

A datagram with no payload gives one segment. Any other datagram (not
IPv4, another protocol, a fragment, a TCP data offset under 5, or IP and
TCP headers over 80 bytes or over the IP total length) is sent unchanged
when its packet (IP total length, or the datagram length less 4 for
non-IPv4) is at most the port's MTU, and is otherwise dropped and counted
in ``TX_MTU_DROPS``.
Every transmitted frame shorter than 60 bytes is padded with zero bytes to
60.

3.4 Toward InfiniBand
---------------------

Each received frame is classified in the partition. A frame with
EtherType 0800 is IPv4 when its IP version is 4, its IHL is 5 or more, its
IP header fits within its total length, and its total length fits the
frame. Any other frame, with EtherType 0800 or not, is not IPv4
(``rxs_ipv4`` 0, ``rxs_csum_ok`` 1) and is forwarded unchanged. A frame is
*mergeable* when all of the following hold:

- EtherType 0800, IPv4 with a header of 20 bytes, a correct header
  checksum, and a total length that fits the frame
- not a fragment (MF clear and offset 0), protocol TCP, correct TCP
  checksum
- ECN field not CE (11)
- TCP flags exactly ACK or ACK and PSH, with the reserved bits and NS
  ignored
- TCP data offset 5, or 8 with the options NOP, NOP, timestamp and nothing
  else
- payload of one byte or more

A frame with a lane error, one cut by a realignment or a receive reset,
or one over 4,096 bytes is discarded and counted in ``RX_ERRORS``. A frame
with a failing IPv4 or TCP checksum is discarded and counted in
``RX_CSUM_ERRORS``. A frame that finds no free page or frame record is
discarded and counted in ``RX_NO_PAGE``, and so is a frame that ends while the frame
before it on its port still waits for the header pipeline. The pipeline
takes a port's descriptor within a few cycles whatever ``m_axis`` does, so
the second case needs frames shorter than the minimum. A frame that
finds no free page at its start is counted in ``RX_NO_PAGE`` also when it
is discarded for a lane error, its length or a checksum, which is counted
too. A discarded frame does not reach the header pipeline and leaves its
flow as it was. The store holds the frames of every port that arrive
while a 16 KB datagram leaves on ``m_axis``, so no frame is discarded for
want of a page or record at line rate while ``m_axis`` is ready
(specification section 2.3).

A mergeable frame whose flow is resident and whose sequence number equals
the flow's next expected one is appended to the flow, as long as the
flow's payload stays within 16,384 bytes. The flow is flushed as one
datagram in these cases:

- a frame of the flow would take its payload over 16,384 bytes (the frame
  then starts the flow again)
- a frame of the flow arrives with another sequence number (the frame then
  starts the flow again, and the flush counts as a gap also when the
  frame would take the payload over 16,384 bytes)
- a non-mergeable frame of the flow arrives (the flow is flushed and
  removed, and the frame follows as its own datagram)
- 160 or fewer frame records or 16 or fewer pages are free (the flow
  holding the most frames first, one such flush at a time, and the flow
  is removed)
- between 7/8 and 8/8 of ``FLOW_TIMEOUT`` times 1,024 core cycles after the
  flow was installed, plus up to 64 cycles (the flow is removed). The bound
  holds while ``m_axis_tready`` is low, because the header pipeline never
  waits for the egress reader.

A frame whose flow index holds another resident flow is sent as its own
datagram, and so is a frame of a flow that is not resident which arrives
while 164 or fewer frame records are free or held by queued datagrams not
yet read back, while 18 or fewer pages are free, or while 32 flows are
resident. So is a frame that finds its flow index freed by an older frame
still in the pipeline, because installing it would take a second tag
access. So is a frame of a flow that is not resident while the tags of
four newly installed flows still wait to be written into the tag table
(specification section 5).

A merged datagram carries the first frame's IP and TCP headers with the
IP total length, IP header checksum, acknowledge number, window, PSH flag
and TCP checksum rewritten. Acknowledge number, window and PSH are those
of the last frame merged. Every other frame is sent as its own datagram,
with its network packet unchanged (the IP total length decides its end,
so Ethernet padding is removed). When 16 merged datagrams already wait to
leave, a flow that is flushed leaves as one datagram per frame instead.

The merge capacity follows from the frame records and pages. Up to 32
flows are resident at once. Pressure starts at 160 free records, and a new
flow is installed only while more than 164 records are free or on their
way back from queued datagrams, so the resident flows hold about 96
frames between them, and a flow of 1514-byte frames can reach the 16 KB
flush. Pressure starts well above the reserve because a flush returns its
records only as the datagram leaves, while four ports of minimum frames
start a frame every 1.6 cycles.

Datagrams of one flow leave in the order of their frames. The order
between flows and ports is free.

4 ``rxs`` bus
=============

The partition sends received frames to the top on ``rxs``, one 128-bit
beat per ``core_clk`` cycle at most and with no back-pressure. The frame
is sent from frame byte 8 on, so stored byte s is frame byte s+8. The
EtherType is stored bytes 4 and 5, and the IPv4 header starts at stored
byte 6.

The signals are listed below. The descriptor fields are valid only with
``rxs_valid`` and ``rxs_last``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Width
     - Function
   * - ``rxs_valid``
     - 1
     - Beat valid
   * - ``rxs_data``
     - 128
     - Stored bytes
   * - ``rxs_keep``
     - 16
     - Valid bytes, contiguous from byte 0; all set but on the last beat
   * - ``rxs_first``, ``rxs_last``
     - 1
     - First and last beat of a frame (both on a one-beat frame)
   * - ``rxs_err``
     - 1
     - Frame must be discarded
   * - ``rxs_csum_ok``
     - 1
     - IPv4 header checksum and, for TCP, TCP checksum correct; set for
       other frames
   * - ``rxs_ipv4``, ``rxs_tcp``, ``rxs_mergeable``
     - 1
     - Classification of section 3.4
   * - ``rxs_ethertype``
     - 16
     - Frame bytes 12 and 13
   * - ``rxs_saddr``, ``rxs_daddr``
     - 32
     - IPv4 addresses
   * - ``rxs_sport``, ``rxs_dport``
     - 16
     - TCP ports
   * - ``rxs_seq``, ``rxs_ack``
     - 32
     - TCP sequence and acknowledge numbers
   * - ``rxs_window``
     - 16
     - TCP window
   * - ``rxs_tcp_flags``
     - 8
     - TCP flags (CWR in bit 7 to FIN in bit 0)
   * - ``rxs_pay_offset``
     - 7
     - Offset of the TCP payload from stored byte 0
   * - ``rxs_pay_len``
     - 12
     - TCP payload bytes
   * - ``rxs_pay_sum``
     - 16
     - Ones'-complement sum of the payload as big-endian 16-bit words,
       carries folded, not inverted
   * - ``rxs_net_len``
     - 12
     - Network packet bytes: IP total length for IPv4, else frame length
       less 14
   * - ``rxs_len``
     - 12
     - Stored bytes, the frame length less 8

A receive reset in mid-frame ends the frame with ``rxs_last`` and
``rxs_err`` within a few cycles, so no frame stays open. A frame that ends
in error before any stored byte (an error in the start column or in frame
byte 8) is sent as one beat with ``rxs_first``, ``rxs_last`` and
``rxs_err`` and an empty ``rxs_keep``.

5 ``txs`` bus
=============

The top sends each frame to the partition as 128-bit beats placed at
their frame offsets: beat index i holds frame bytes 16i to 16i+15. A
transfer takes place when ``txs_valid`` and ``txs_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Signal
     - Dir
     - Width
     - Function
   * - ``txs_valid``
     - in
     - 1
     - Beat valid
   * - ``txs_ready``
     - out
     - 1
     - Beat taken in this cycle; registered
   * - ``txs_data``
     - in
     - 128
     - Frame bytes of beat ``txs_index``
   * - ``txs_keep``
     - in
     - 16
     - Bytes that this beat defines
   * - ``txs_hdr``
     - in
     - 1
     - Low for a payload beat, written to the staging bank; high for a
       header beat, held in registers
   * - ``txs_index``
     - in
     - 8
     - Beat index within the frame
   * - ``txs_last``
     - in
     - 1
     - On a header beat, the last beat of the frame
   * - ``txs_len``
     - in
     - 12
     - With ``txs_last``, the frame length before padding

A frame is a run of payload beats with consecutive rising indexes, which
may be empty, followed by one or more header beats in any order of index,
the last with ``txs_last``. A datagram that is not IPv4 is sent as it
arrives, so when it proves longer than the port's MTU its payload beats
already sent are followed by no header beat. The next frame then starts
again from its own first index in the same staging slot, so those beats
are never sent. Header beats carry frame bytes 12 onward: the EtherType
and the IP and TCP headers. The partition supplies bytes 0 to 11 from
``cfg_mac_da`` and ``cfg_mac_sa``. A frame is at most 4,014 bytes.

The partition holds two frames in its staging bank. ``txs_ready`` falls
while both slots are busy, while its write buffer is full, and while the
transmit side is held in reset. The core side takes ``tx_rst_n`` through a
two-stage synchronizer, so ``txs_ready`` falls on the second or third
``core_clk`` edge after the reset is asserted, and a beat taken before
then belongs to the frames that the reset discards.

A transmit reset discards the frames held and the frame on the lanes. A
frame open on ``txs`` when the reset takes effect is stale. Its later
beats are taken as usual, and the header beat with ``txs_last`` that
closes it cancels it. A new frame, which is sent, begins with a payload
beat that does not continue the stale frame's run, or ends with a close
that cannot belong to the stale frame: one whose header beats reach past
the run's first index or whose ``txs_len`` ends before the run's last
beat. A header-only frame that follows a stale run of a single beat at
index i, with header beats up to index i and a length that ends in beat
i, cannot be told from the stale frame's close and is cancelled. The top
never sends such a run, since a run with no header beat passes an MTU of
at least 68 bytes.

6 Registers
===========

6.1 Access
----------

Every APB access crosses to the core clock through a request and
acknowledge handshake, and ``pready`` stays low until the core answers.
An access that starts while another is in flight waits for it, so
accesses complete in order. An unmapped address, or a write to a
read-only register, gives ``pslverr`` high with no effect and read data 0.
An access that starts while ``core_rst_n`` is asserted, or is in flight
when it is asserted, completes with ``pslverr`` high and no effect.
``paddr[1:0]`` are ignored. Bits outside a register's fields read as 0
and are ignored on write, except that an ``MTU`` write is compared as a
whole word. Counters are 32 bits wide, wrap, and clear only on core reset.

6.2 Map
-------

The registers are listed below. Port P has its block at 0x100 + 0x40P.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x1B0E0100
     - Block identifier
   * - 0x004
     - ``FLOW_TIMEOUT``
     - RW
     - 8
     - [15:0] flow timeout in units of 1,024 core cycles; 0 acts as 1.
       A flow resident across a change leaves between 7/8 of the lesser
       and 8/8 of the greater of the two values (times 1,024 cycles, plus
       up to 64)
   * - 0x008
     - ``PAGES_FREE``
     - RO
     - 32
     - [5:0] free coalescing pages
   * - 0x00C
     - ``M_DATAGRAMS``
     - RO
     - 0
     - Datagrams sent on ``m_axis``
   * - 0x010
     - ``M_FRAMES``
     - RO
     - 0
     - Frames carried in those datagrams
   * - 0x014
     - ``FLUSH_SIZE``
     - RO
     - 0
     - Flushes at 16 KB
   * - 0x018
     - ``FLUSH_GAP``
     - RO
     - 0
     - Flushes on a sequence gap
   * - 0x01C
     - ``FLUSH_NONMERGE``
     - RO
     - 0
     - Flushes by a non-mergeable frame
   * - 0x020
     - ``FLUSH_PRESSURE``
     - RO
     - 0
     - Flushes on page pressure
   * - 0x024
     - ``FLUSH_TIMEOUT``
     - RO
     - 0
     - Flushes at the flow timeout
   * - 0x028
     - ``S_DATAGRAMS``
     - RO
     - 0
     - Datagrams taken from ``s_axis``, each counted when its last beat
       leaves the input queue, which can be later than its handshake
   * - base + 0x00
     - ``DA_LO``
     - RW
     - 0
     - Destination MAC bits [31:0]
   * - base + 0x04
     - ``DA_HI``
     - RW
     - 0
     - [15:0] destination MAC bits [47:32]
   * - base + 0x08
     - ``SA_LO``
     - RW
     - 0
     - Source MAC bits [31:0]
   * - base + 0x0C
     - ``SA_HI``
     - RW
     - 0
     - [15:0] source MAC bits [47:32]
   * - base + 0x10
     - ``MTU``
     - RW
     - 1500
     - [11:0] MTU; a written word over 4,000 is stored as 4,000 and one
       under 68 as 68
   * - base + 0x14
     - ``MSS``
     - RW
     - 1460
     - [11:0] MSS of TCP segmentation
   * - base + 0x18
     - ``RX_FRAMES``
     - RO
     - 0
     - Frames received without a lane error, realignment, reset or length
       error, those discarded for a checksum or for want of a page
       included
   * - base + 0x1C
     - ``RX_ERRORS``
     - RO
     - 0
     - Frames discarded for a lane error, realignment, reset or length
   * - base + 0x20
     - ``RX_CSUM_ERRORS``
     - RO
     - 0
     - Frames discarded for a checksum
   * - base + 0x24
     - ``RX_NO_PAGE``
     - RO
     - 0
     - Frames discarded for want of a page
   * - base + 0x28
     - ``TX_FRAMES``
     - RO
     - 0
     - Frames sent on the lanes
   * - base + 0x2C
     - ``TX_MTU_DROPS``
     - RO
     - 0
     - Datagrams over the MTU, dropped
   * - base + 0x30
     - ``STATUS``
     - RO
     - 0
     - Bit 0: receive lanes aligned

``MSS`` and ``MTU`` take effect at the next datagram of the port, and
``DA`` and ``SA`` at the next frame to start on its lanes, which can fall
inside a datagram being cut.

7 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer. A reset of either side of a clock-domain crossing
clears both sides, so a reset on one side alone never makes a spurious
transfer. The minimum length of each reset is four cycles of the slowest
clock on either side of every crossing that it clears.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Reset
     - Effect
     - Minimum length
   * - ``core_rst_n``
     - All core logic of the top and the partitions, both sides of every
       crossing with ``core_clk``, and every register. ``s_axis_tready``
       and ``m_axis_tvalid`` are low. An APB access in flight completes
       with ``pslverr``.
     - 40 ns
   * - ``presetn``
     - The APB side and both sides of its handshake. The registers keep
       their values.
     - 40 ns
   * - ``p<P>_rx_rst_n``
     - Lane capture, both sides of the receive lane FIFOs and the deskew
       stage of port P. The frame in flight ends with an error, and
       columns are discarded until the lanes are in step again.
     - 5.12 ns
   * - ``p<P>_tx_rst_n``
     - Launch registers (the lanes send idle), both sides of the transmit
       lane FIFOs, the staging slots and the frame being sent of port P.
       ``txs_ready`` is low from the third ``core_clk`` edge after the
       assertion at the latest (section 5).
     - 5.12 ns

Each unit accepts transfers again within 16 core cycles after its reset
is released at its last synchronizer stage.

8 Requests that meet
====================

The outcome is fixed wherever two requests meet on one address or
resource, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two writes to one coalescing bank
     - One access per bank per cycle. The egress reader normally wins its
       pair of banks. A port whose write queue holds two or more words, or
       whose head word is the last word of a frame, wins the bank, and the
       reader waits. Such a port also goes first among the ports of its
       write bus, and the grant is otherwise round robin. No word is lost.
   * - Frame start with no free page or record
     - The frame is discarded and counted in ``RX_NO_PAGE``. A frame
       starts only while the free pages cover two for every port between
       frames, its own port included, and two less those already taken for
       every port inside a frame (eight with all ports between frames), and
       while the free frame records cover the frames in flight with room
       to spare (specification section 2.3). Starts in one cycle are judged
       together against the same counts.
   * - Tag conflict on a flow index
     - The resident flow stays, and the newcomer is sent as its own
       datagram.
   * - Same-flow descriptors in consecutive cycles
     - Each sees the state left by the one before it, at any distance.
   * - Descriptors of several ports in one cycle
     - Taken in round-robin order. Frames of one flow from several ports
       merge in the order in which their descriptors are taken.
   * - APB access during a configuration transfer
     - The access waits until the transfer is acknowledged.
   * - Two staging slots busy
     - ``txs_ready`` is low until a slot is free.
