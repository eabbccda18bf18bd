LODEN-LSW interface specification
=================================

LODEN-LSW switches whole frames between eight bonded Aurora 64B/66B channels.
Each channel ends in a port partition (``lsw_port``), and the top (``loden_lsw``)
holds the eight partitions and the spine between them. This note gives what is
seen at the ports and registers of both levels, fully enough to verify from.
Everything that verification needs is stated here once. The plan gives the
reasons, the floorplan and the clocking.

Parameters and field widths
---------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WORD_BITS``
     - 256
     - core word width, passed from the top to every partition
   * - ``BYTE_BITS``
     - clog2(``WORD_BITS``/8), 5 at 256
     - byte count of a last word, 0 meaning a full word
   * - ``LENGTH_BITS``
     - clog2(16384/``WORD_BITS``), 6 at 256
     - frame length in words, less one
   * - ``LANES``
     - 8
     - lanes per port
   * - ``SCAN_CHAINS``
     - 5 in a partition, 17 at the top
     - scan chains

The rules of this note hold at 256 bits, the only width allowed. At 128 bits a
row of eight lanes takes longer to read than it takes to arrive, and the ingress
FIFO's marks would not fit the longest frame. A frame of N bytes (after the CRC
is stripped) fills ceil(N/32) words. Byte k of a frame sits in word k/32 at bits
``8*(k%32)+7`` down to ``8*(k%32)``, so byte 0 is in the low byte of the first word. The last word
carries the byte count N mod 32, with 0 for a full word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period
     - reset (active low)
     - logic
   * - ``core_clk``
     - both
     - 0.7407 ns (1.35 GHz)
     - ``core_rst_n``
     - reframer, FIFOs, transmit framer, spine
   * - ``lane_clk`` (partition), ``lane0_clk`` to ``lane7_clk`` (top)
     - both
     - 2.56 ns (390.625 MHz)
     - ``lane_rst_n``, ``lane0_rst_n`` to ``lane7_rst_n``
     - lane receive and transmit of one port
   * - ``hclk``
     - top
     - 3.333 ns (300 MHz)
     - ``hresetn``
     - AHB-Lite slave and registers

The three clocks are asynchronous to each other, and each may run up to 200 ppm
from its period. Each reset pin asserts
asynchronously at a reset synchronizer and is released two edges of its own
clock after the pin rises. A reset pin must be held low for at least 32 lane
clock cycles (82 ns), and every clock must run for at least 32 of its own cycles
while any reset pin is low, so that the far side of every row FIFO has seen the
reset before either side leaves it. Every other register takes the synchronized reset
synchronously. Each domain publishes a ready bit (out of reset) to the others
through a two-stage synchronizer.

No port accepts a transfer while the logic behind it is in reset. A transfer
offered while the reset pin of its domain is low, or in the cycle of that clock
in which the pin rises and the next, is ignored (the AHB slave answers it with
OKAY and reset values).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane reset of port p
  Port p's lane side is cleared, and both sides of its receive and transmit row
  FIFOs are flushed. A frame partly received is dropped and counted
  (``evt_rx_drop``). A frame partly sent is cut. While the lane reset is
  asserted, ``phy_tx_data`` of port p carries all zeros (invalid sync headers),
  so the far end loses block lock and drops its own partial frame, and
  ``phy_rx_slip`` is low. Frames already counted by ``evt_tx_frame`` can be
  lost too, because the transmit framer counts a frame when it takes the
  separator, and the core sees the lane reset only two or three core cycles
  after the pin falls, through the ready-bit synchronizer. Nothing is read
  from the transmit row FIFO after the pin falls, so such frames are held in
  at most 11 rows and part of a row: the FIFO's eight rows, the framer's
  finished row and the row it is filling, and the lane transmitter's row and
  output registers, which the reset blanks at once. At eight lanes that is at
  most 95 blocks (31 frames of 12 bytes). Port p's link is down until its
  receiver has block lock and bonding again. While the link is down, the
  transmit framer reads and discards whole frames from the egress buffer,
  returns their credits and counts each (``evt_tx_drop``), so no input waits on
  a dead output. ``nfc_pause`` of
  port p falls. For up to three rows after the lane reset ends, the transmitter
  sends as for one lane, until the lane count has crossed from the core. Other
  ports are not disturbed.

Core reset
  Every core-domain register, both FIFOs of every port, the credit counters, the
  descriptor queues and all words in flight are cleared. The lane side of every
  row FIFO is flushed. The transmit lanes keep sending idle rows, so the far end
  keeps lock. Every port keeps its lane count through the reset, so its lane
  side stays aligned and its link stays up. Every clock gate is held open while
  the synchronized core reset is asserted. As soon as the lane side sees the core in reset, each port's lane
  transmitter closes a frame that the reset cut with an empty separator block,
  and, because the XOFF request is reset to off, sends an NFC XON if it had sent
  an XOFF. The far end may then send frames before the configuration has
  reached the core again (within 32 core cycles after the reset ends), and
  such frames are dropped as arriving at a disabled port and counted in DROPS.
  Every other counter reads 0 after the reset. ``nfc_pause`` falls, but the lane
  transmitter keeps holding frame rows while the far end's XOFF stands, because
  the far end has not reset, and sends them after its XON.

Fabric reset
  The ``hclk`` registers return to their reset values (every port disabled,
  every route invalid). The counters, on the core clock, keep their counts. The
  core follows the registers: frames in progress end, later frames from the
  line are dropped and counted, and frames already queued are read out and
  discarded as unrouted. The AHB slave sees the reset at the first ``hclk`` edge
  after ``hresetn`` falls. From that edge until the reset ends it drives
  ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no transfer, so a
  counter read in its wait states completes at the next edge with OKAY and 0.
  The one exception is an ERROR response whose first cycle was already given,
  which keeps its second cycle. Neither output changes between ``hclk`` edges.

First cycle after a reset ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset that ends
     - access in the first cycle after the pin rises
     - outcome
   * - ``hresetn``
     - AHB access whose address phase is in the ``hclk`` cycle in which the pin
       rises or in the next
     - the slave is still in reset: the access completes with OKAY, a read
       returns the register's reset value (0 for a counter), and a write is
       ignored
   * - ``hresetn``
     - AHB access from the cycle after those
     - ``hclk`` registers work normally; a counter access gets ERROR until
       STATUS.CORE_READY reads 1, two cycles later
   * - ``core_rst_n``
     - AHB access to a counter
     - ERROR until STATUS.CORE_READY reads 1 (at most five ``hclk`` cycles after
       the pin rises); later accesses complete with OKAY and read 0
   * - ``core_rst_n``
     - ``ing_pop``, ``egr_valid`` or ``ing_req_valid`` at a partition
     - ignored during the first two core cycles; accepted from the third
   * - ``lane_rst_n``
     - frame blocks at ``phy_rx_data``
     - not received until block lock (64 valid headers) and bonding are regained;
       nothing is counted for them

An AHB access to a counter while the fabric side does not see the core ready,
including one already waiting for the core when the core reset asserts,
completes at once with an ERROR response, so the bus never waits on a domain in
reset.

Lane interface
--------------

Each lane carries one 66-bit block per lane clock cycle, from and to the PHY
gearbox. Lane l of a port uses bits ``66*l+65`` down to ``66*l`` of
``phy_rx_data`` and ``phy_tx_data``.

.. list-table::
   :header-rows: 1

   * - bits of lane l
     - field
   * - ``66*l+1`` .. ``66*l``
     - sync header: 2'b01 data block, 2'b10 control block, 2'b00 and 2'b11 invalid
   * - ``66*l+65`` .. ``66*l+2``
     - payload; payload bit i is sent i-th, and payload byte k is bits ``8*k+7``
       .. ``8*k`` of the payload

The payload is scrambled with the self-synchronous scrambler
G(x) = 1 + x^39 + x^58 over payload bits in the order sent, and the header is
not scrambled. The scrambler state runs on across blocks of one lane.

Blocks
~~~~~~

The block type values are those of the Aurora 64B/66B Protocol Specification
(SP011, the chapter on block codes). The positions of fields after the block
type are this switch's own.

.. list-table::
   :header-rows: 1

   * - block
     - header
     - byte 0
     - other bytes
   * - data
     - 01
     - data
     - eight frame bytes, byte 0 first
   * - separator (SEP)
     - 10
     - 0x1E
     - byte 1 holds the count n (0 to 6); bytes 2 to n+1 are the last frame bytes
   * - separator-7 (SEP7)
     - 10
     - 0xE1
     - bytes 1 to 7 are the last seven frame bytes
   * - idle
     - 10
     - 0x78
     - byte 1 bit 0 not ready (NR), bit 1 channel bonding (CB), bit 2 clock
       compensation (CC); other bytes zero
   * - native flow control (NFC)
     - 10
     - 0xAA
     - byte 1 bit 0 XOFF; byte 2 the pause count P

Other control block types are ignored on receive and never sent.

Frames
~~~~~~

A frame is a run of data blocks ended by a SEP or SEP7 block. The next frame
starts with the next data block, which may follow in the next lane of the same
row. Idle and NFC blocks may stand anywhere, inside a frame too, and are not
part of it. The frame bytes are the destination byte, the payload and the
CRC-32, in that order:

* byte 0 is the destination. Bits 3 to 0 select the node, and bits 7 to 4 are
  carried unchanged;
* the last four bytes are the CRC-32 of all bytes before them, with the
  polynomial, bit order, preset and final inversion of the IEEE 802.3 frame
  check sequence (IEEE Std 802.3, clause 3.2.9), least significant byte first.

The switch checks and strips the CRC on receive, carries the N bytes before it
(1 to 2,048) unchanged, and computes and appends a new CRC on transmit.

.. list-table::
   :header-rows: 1

   * - received frame
     - outcome
     - event
   * - good CRC, N from 1 to 2,048, port enabled, room in the queue and FIFO
     - committed to the ingress FIFO and forwarded
     - ``evt_rx_frame``
   * - bad CRC, or fewer than 5 bytes in all
     - dropped
     - ``evt_rx_crc_error``
   * - N above 2,048
     - dropped
     - ``evt_rx_drop``
   * - port disabled when the frame starts
     - dropped
     - ``evt_rx_drop``
   * - queue full, or the frame does not fit the ingress FIFO
     - dropped
     - ``evt_rx_drop``
   * - cut by a lane reset, a loss of lock or a loss of bonding
     - dropped
     - ``evt_rx_drop``

At eight lanes, back-to-back frames of 12 bytes (N) and more are taken at line
rate. A row is read in windows of three lanes at a time (lanes 0 to 2, 3 to 5
and 6 to 7 at eight lanes; 0 to 2 and 3 at four; the whole row at one or two). A
frame that starts after a separator block in the same window and also ends in
that window is dropped and counted by ``evt_rx_drop``, whatever its CRC. Such a
frame has at most two blocks, so frames of 12 bytes and more are never dropped
this way. A frame is never delivered corrupted.

When one frame meets several outcomes, the first of these counts: cut or
dropped by the window rule (drop), started while the port is disabled (drop),
CRC error (a bad CRC, fewer than 5 bytes, or a separator count above 6), too
long or no room in the FIFO (drop), commit. A frame that starts while the port
is disabled is counted at its separator or at its cut. After a cut, blocks are
discarded up to and including the next separator, or until the link is down,
since nothing of the cut frame can follow a loss of link. A lost row with no frame in
progress does nothing, and if it held the start of a frame, the rest of that
frame fails its CRC. An empty separator outside a frame, an invalid sync header
and an unknown control block are ignored. An empty separator outside a frame
still counts as a separator for the window rule.

Block lock, bonding and idles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A lane has block lock after 64 consecutive valid sync headers, counted only
  while its ``phy_rx_ready`` is high. Once locked, the blocks are judged in fixed
  windows of 64, the first starting with the header after the one that
  completes the lock, and 16 invalid headers in one window lose the lock. The
  header that loses the lock gives no slip. Lock and its counters are cleared
  while ``phy_rx_ready`` is low, and no slip is given then. The block at ``phy_rx_data`` in the cycle in which
  ``phy_rx_ready`` falls is still received, and the lock clears in the next cycle. While a lane is not locked, an invalid header makes
  ``phy_rx_slip`` high for one lane clock cycle, two cycles after the block was
  at ``phy_rx_data``, and the next 16 headers are judged neither way. The
  gearbox shifts its block boundary by one bit for each slip pulse.
* The active lanes are lanes 0 to n-1, with n = 1, 2, 4 or 8 from ``cfg_lanes``
  (0, 1, 2, 3). Other lanes are not read, and transmit idle blocks.
* Bonding aligns the active lanes on idle blocks with the CB bit, which is
  recognised by the header and the type 0x78 and byte 1 bit 1. The first CB
  block on any active lane opens a window of five lane cycles that sets each
  lane's deskew delay, and the port is aligned when a later row has CB blocks
  on every active lane after the deskew FIFOs, so aligning takes up to two CB
  rows. Up to four lane clock cycles of skew between lanes are removed. A row
  in which some but not all active lanes hold a CB block, a loss of lock on an
  active lane, or a change of the lane count ends the alignment, and the port
  aligns again. Rows are passed on only while the port is aligned.
* The link of a port is up while its lane side is out of reset and every active
  lane is locked and the lanes are aligned. A loss of alignment for one lane
  cycle does not reach the core: a frame being sent goes on, and ``nfc_pause``
  stands. The core also keeps the link up until it has read the rows received
  before a loss (at most the receive row FIFO's eight rows, one window of three
  lanes every one or two core cycles), so a longer loss that ends first does
  not reach it either: up to 48 core cycles (about 14 lane cycles) at eight
  lanes.
* While idle blocks with the NR bit arrive from the far end (seen on any
  active, locked lane in the last 64 lane cycles, before deskew), every row
  whose count from the lane reset is 15 mod 16 is a CB row, inside frames too,
  so that the far end can align again under load. A CC row in that slot
  carries both flags, and a close row in that slot replaces the CB row.
* A row (the blocks of the active lanes in one lane clock cycle) that holds only
  idle blocks is dropped on receive. Every other row crosses to the core clock
  whole.
* The transmitter sends a row of idle blocks when it has no frame row ready. Of
  every 4,096 rows (counted from the lane reset) it sends one row of CC idles,
  inside a frame too. Every 16th idle row (CC rows count as idle rows) carries
  the CB bit on every active lane. Every idle block that the transmitter makes
  on an active lane carries the NR bit while the port's own receiver is not
  aligned. Inactive lanes carry plain idles. When rows compete, the order is CC
  row, the row closing a cut frame, CB row forced by received NR, NFC row,
  frame row, idle row.

Bring-up time
~~~~~~~~~~~~~

The link of a port comes up at most 5,305 lane cycles (13.58 us) after the
last of these events: the lane reset pin rises, ``phy_rx_ready`` rises, a lane
loses lock, or a new lane count reaches the lane domain (which restarts
bonding only). The testbenches wait for every link with this bound and start
the watchdog of each run at link-up, because the hunt for the block boundary
depends on the bit position at which each gearbox starts.

.. list-table::
   :header-rows: 1

   * - term
     - lane cycles
     - basis
   * - reset release
     - 4
     - the synchronizer releases at the second edge after the pin rises, and a
       header is judged two cycles after it is at ``phy_rx_data``
   * - boundary hunt
     - 5,200
     - 65 slips, each after at most 63 headers that look valid and the invalid
       one, followed by the 16 headers that are held
   * - block lock
     - 64
     - 64 valid headers at the right boundary
   * - bonding
     - 37
     - up to 16 cycles to the next CB row, 4 of skew, 16 to the CB row that
       aligns, and the aligned register
   * - total at ``stat_lock`` and ``stat_aligned``
     - 5,305
     - 13,580.8 ns
   * - PORT_STATUS synchronizers (top)
     - 4
     - three ``hclk`` cycles
   * - total at PORT_STATUS
     - 5,309
     - 13,591.0 ns

A gearbox that starts at an arbitrary bit position needs up to 65 slips of one
bit to reach the boundary of a 66-bit block. The gearbox must apply each slip
within 14 lane cycles, so that the block at the new boundary is the first one
judged after the held headers. The lane model in the testbenches applies it in
the next cycle.

We assume this of the far end:

* ``phy_rx_ready`` is high and every block carries a valid sync header from
  the start of the bring-up.
* At a wrong boundary no run of 64 headers looks valid, so no lane locks
  there. In scrambled data a header looks valid with a chance of one half, so a
  slip typically costs about 18 cycles and the whole hunt about 1,200 cycles
  (3 us). The bound allows the full 80 cycles a slip.
* A CB row arrives at least every 16 lane cycles while our idles carry NR, as
  our own transmitter sends them, and the lanes are skewed by four cycles at
  most.
* CB rows come no more often than our own transmitter sends them: on every
  16th idle row, and on rows whose count is 15 mod 16 while NR arrives.

The far end must also bond on our transmit before traffic can flow. It sees
valid headers from our lane reset release on and a CB row every 16 idle rows,
so it bonds within about 90 lane cycles, well inside the bound.

Native flow control
~~~~~~~~~~~~~~~~~~~

Receive. An NFC block (on any active lane) with XOFF set pauses the port's
transmit direction until
an NFC block with XOFF clear and P = 0 (XON) arrives. An NFC block with XOFF
clear and P above 0 is a timed pause of 4*(P+1) core cycles, and a later NFC
block replaces it. While paused, ``nfc_pause`` is high: the spine issues no pop
for that output, and the transmit framer sends no frame data or separator after
the current block. ``nfc_pause`` falls on XON, at the end of a timed pause, on a
lane or core reset, on loss of lock or bonding, and when the port is disabled.
``evt_nfc_rx`` pulses once for each NFC block with XOFF set or P above 0 that
arrives while the port is enabled and its link is up, whether or not a pause
already runs.
The lane transmitter decodes the same blocks on the lane clock, from the rows
that bonding passes on (the last NFC block of a row wins), and stops sending
frame rows while paused. There a timed pause withholds exactly P+1 rows, and the
pause clears on a lane reset and in the cycle after the link goes down. At most
8 lane cycles pass from an XOFF block at ``phy_rx_data`` to the last frame block
at ``phy_tx_data``, with up to four cycles of lane skew. This is the reaction
that the switch itself offers as a far end, which leaves 4 of the 12 lane
cycles stated below for the channel and the PHYs.

Transmit. The port asks the far end to stop with an NFC XOFF block, and lets it
go on with XON. These blocks are inserted by the lane transmitter in a row of
their own (the NFC block on lane 0, idles on the other lanes), ahead of frame
rows and also while the port itself is paused. The row goes out within six lane
cycles of the core's request changing, also when CC, close or CB rows come
first. While the link is up, the current state is sent again in the row after
the link comes up and in every row whose count from the lane reset is 0 mod
256, so that a lost NFC block is repeated.

* XOFF is requested when the ingress FIFO level (committed and partial words)
  reaches H = 70 while the committed words are 6 or more, when the receive row
  FIFO holds 6 or more rows, or while 4 or more dropped frames wait to be
  counted. Frames under 12 bytes can be dropped faster than one a cycle, and
  each waits in a count of up to 255 until its ``evt_rx_drop`` pulse.
* XON is requested while XOFF is outstanding, the row FIFO and the drop count are
  below their marks, and the committed words are below L = 6.

The skid S = 58 words is the most that can still arrive after the level reaches
H, at eight lanes: six lane cycles to send the XOFF, a far-end reaction of at
most 12 lane cycles from our ``phy_tx_data`` pins back to our ``phy_rx_data``
pins, and at most eight lane cycles and eight core cycles from ``phy_rx_data``
to the ingress FIFO write. That is about 28.3 lane cycles at two words each,
plus one word for the mark register. H = 128 - S, and L + 64 + S = 128, so a
frame that completes after XON, with the FIFO just below L, cannot overflow the
FIFO in the skid of the next XOFF.

NFC is lossless for traffic that brings at most two words per lane cycle, which
holds for every frame whose length is a multiple of 32 bytes and for the
1,024-byte workload, and for a far end that reacts within the 12 lane cycles
stated. Frames of 32k+1 bytes waste most of a word and bring up to 3.2 words per
lane cycle (33 bytes), so under congestion the skid can exceed S and whole
frames are then dropped at the ingress FIFO and counted. No frame is ever
delivered corrupted. A FIFO of 128 words cannot do better for every size,
because L + 63 + S must not exceed 128.

Partition ``lsw_port``
----------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and its reset
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1
     -
     - lane clock and its reset
   * - ``phy_rx_data``
     - in
     - 528
     - lane
     - receive blocks, 66 bits a lane
   * - ``phy_rx_ready``
     - in
     - 8
     - lane
     - PHY receive valid, per lane
   * - ``phy_rx_slip``
     - out
     - 8
     - lane
     - gearbox slip pulse, per lane
   * - ``phy_tx_data``
     - out
     - 528
     - lane
     - transmit blocks, 66 bits a lane
   * - ``ing_req_valid``
     - out
     - 1
     - core
     - descriptor pulse
   * - ``ing_req_dest``
     - out
     - 4
     - core
     - destination node of the frame
   * - ``ing_req_words``
     - out
     - ``LENGTH_BITS``
     - core
     - frame length in words, less one
   * - ``ing_pop``
     - in
     - 1
     - core
     - read one word of the head frame
   * - ``ing_valid``
     - out
     - 1
     - core
     - word presented, three cycles after ``ing_pop``
   * - ``ing_data``
     - out
     - ``WORD_BITS``
     - core
     - word
   * - ``ing_last``
     - out
     - 1
     - core
     - last word of a frame
   * - ``ing_bytes``
     - out
     - ``BYTE_BITS``
     - core
     - bytes in the last word, 0 for a full word
   * - ``egr_wake``
     - in
     - 1
     - core
     - words are coming; opens the root clock gate
   * - ``egr_valid``, ``egr_data``, ``egr_last``, ``egr_bytes``
     - in
     - 1, ``WORD_BITS``, 1, ``BYTE_BITS``
     - core
     - word for the egress buffer
   * - ``egr_credit``
     - out
     - 1
     - core
     - one egress word freed
   * - ``nfc_pause``
     - out
     - 1
     - core
     - far end has paused this port
   * - ``cfg_enable``
     - in
     - 1
     - core
     - port enabled
   * - ``cfg_lanes``
     - in
     - 2
     - core
     - active lanes: 0 one, 1 two, 2 four, 3 eight
   * - ``evt_rx_frame``, ``evt_rx_crc_error``, ``evt_rx_drop``, ``evt_tx_frame``,
       ``evt_tx_drop``, ``evt_nfc_rx``
     - out
     - 1 each
     - core
     - one-cycle event pulses for the counters
   * - ``stat_lock``
     - out
     - 8
     - lane
     - block lock per lane
   * - ``stat_aligned``
     - out
     - 1
     - lane
     - active lanes aligned
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5 each
     -
     - chains 0 to 3 on ``core_clk``, chain 4 on ``lane_clk``

``scan_out`` is tied low in the RTL. The chains are stitched after placement.
``cfg_enable`` and ``cfg_lanes`` arrive on the core clock. The partition takes a
new ``cfg_lanes`` into each domain only while the port is disabled there, so a
change made while the port is enabled takes effect the next time it is
disabled. ``stat_lock`` and ``stat_aligned`` are lane-domain levels that the
reader must synchronize.

Ingress transfers
~~~~~~~~~~~~~~~~~

* The partition sends the descriptor of each committed frame, in commit order,
  as a one-cycle ``ing_req_valid`` pulse with ``ing_req_dest`` and
  ``ing_req_words``. It keeps no more than 12 descriptors outstanding, and frees
  one in the cycle after it serves the last pop of a frame.
* The spine pops the words of the oldest outstanding frame in order, at most
  one each cycle. ``ing_pop`` high in cycle t gives ``ing_valid`` high in cycle
  t+3 with the next word, ``ing_last`` on its last word and ``ing_bytes`` on
  that word. ``ing_valid`` is low in every other cycle, and ``ing_last`` and
  ``ing_bytes`` are 0 on every word but a frame's last. A pop with no
  outstanding frame word is a protocol error of the spine, and an assertion in
  the partition flags it.
* The partition holds a descriptor queue entry for every word of its FIFO, so
  no frame is lost for want of a descriptor.

Egress transfers
~~~~~~~~~~~~~~~~

* ``egr_wake`` is high from at least three cycles before the first
  ``egr_valid`` of a frame until the cycle after its last ``egr_valid``, also
  while the output is paused inside the frame.
* Each ``egr_valid`` writes one word (with ``egr_last`` and ``egr_bytes``) into
  the egress buffer of 64 words. The spine never sends a word without a credit,
  so the buffer cannot overflow, and a word into a full buffer is a protocol
  error that an assertion flags.
* ``egr_credit`` pulses once for each word that leaves the buffer, whether it
  was sent or discarded. At most one pulse is given in a cycle.

Transmit
~~~~~~~~

The transmit framer reads whole frames from the egress buffer, packs them into
rows of the active lanes (byte 0 of a word in the lowest block position), ends
each frame with a SEP or SEP7 block holding its last bytes and the new CRC-32,
and starts the next frame in the next block position of the same row. The lane
transmitter scrambles and sends one row per lane clock cycle. ``evt_tx_frame``
pulses when a frame's separator has been written. While the link is down or the
port is disabled, whole frames are read out and discarded instead, each counted
by ``evt_tx_drop``. A frame being sent when the link goes down or the port is
disabled is cut at that point, closed with an empty separator block (so the far
end drops its first part as a CRC error and takes the next frame whole), and
counted by ``evt_tx_drop``. A frame cut when only its own empty separator is
left to send reaches the far end whole, and is still counted by
``evt_tx_drop``.

Top ``loden_lsw``
-----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``laneN_clk``, ``laneN_rst_n`` (N = 0 to 7)
     - in
     - 1
     -
     - lane clock and reset of port N
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock and reset
   * - ``phyN_rx_data``, ``phyN_rx_ready``
     - in
     - 528, 8
     - ``laneN_clk``
     - port N receive, as at the partition
   * - ``phyN_rx_slip``, ``phyN_tx_data``
     - out
     - 8, 528
     - ``laneN_clk``
     - port N slip and transmit
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     -
     - chains 0 to 7 on ``core_clk`` (chain k runs through port k), 8 to 15 on
       ``lane0_clk`` to ``lane7_clk``, 16 on ``hclk``

Switching
~~~~~~~~~

* Every committed frame's descriptor enters a queue of 12 entries for its input
  in the spine. The route table maps the destination node of the head
  descriptor to an output when the descriptor reaches the head.
* A frame whose route is invalid is popped by the spine, discarded and counted
  as a drop of its input port.
* The route table must not send frames that arrived from a port back to that
  same port when its far end holds its own XOFF until it sees ours. Such a route
  closes a loop of pauses through the far end that no rule inside the switch
  can break.
* One arbiter per output grants whole frames in round-robin order over the
  inputs whose head frame routes to it, starting after the input it granted
  last. It stays locked to the granted input until that frame's last pop, and
  in every cycle of the lock it issues one pop if it holds a credit and the
  output is not paused. The credit check and the grant are made in one cycle,
  and the first pop issues in the grant cycle.
* Each output starts with 64 credits, loses one with each pop and gains one with
  each ``egr_credit`` of its partition.
* The crossbar delivers each popped word to the output that popped it. Frames
  from one input to one output leave in the order they were committed, and their
  words are never interleaved with another frame's on one output.
* Ingress SRAM read to egress SRAM write takes six core cycles, and at most 8 are
  allowed. The cycles of one word, counted from the arbiter's grant cycle g:

  .. list-table::
     :header-rows: 1

     * - cycle
       - event
     * - g
       - grant and first pop decided
     * - g+1
       - arbiter pop register
     * - g+2
       - ``ing_pop`` at the source partition; ``egr_wake`` at the destination
     * - g+5
       - ``ing_valid`` at the source partition
     * - g+6
       - input station
     * - g+7
       - crossbar output register
     * - g+8
       - ``egr_valid`` at the destination partition
     * - g+9
       - egress SRAM write at the end of the cycle

* ``nfc_pause`` high at the partition pin in cycle p (decoded in the partition in
  p-1) masks grants and pops decided from p+2, so the pop register stays low
  from p+3, which is four cycles after the decode against the bound of five.
  Pops resume at the source pin four cycles after ``nfc_pause`` falls.
* A descriptor at the partition pin in cycle r can give a pop at that pin in
  r+5 at the earliest.

Registers
~~~~~~~~~

The AHB-Lite slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. Any other size or alignment gets an ERROR response. ``ahb_hburst``
and ``ahb_hprot`` are not used, and a burst is served as single transfers. A
transfer is taken when ``ahb_htrans[1]`` is set, so NONSEQ and SEQ are alike.
Bits outside a register's fields read 0. Unmapped addresses read 0, and writes
to them and to RO registers are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C535701
     - identification
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0 CORE_READY: the core is out of reset, as seen on ``hclk``
   * - 0x040 + 4*n, n = 0 to 15
     - ROUTE[n]
     - RW
     - 0
     - bit 3 VALID, bits 2 to 0 PORT: output for destination node n
   * - 0x080 + 4*p, p = 0 to 7
     - PORT_CFG[p]
     - RW
     - 0x30
     - bit 0 ENABLE, bits 5 to 4 LANES (0 one, 1 two, 2 four, 3 eight)
   * - 0x0C0 + 4*p
     - PORT_STATUS[p]
     - RO
     - 0
     - bits 7 to 0 LOCK of every lane, active or not, bit 8 ALIGNED
   * - 0x100 + 0x20*p + 4*k
     - counter k of port p
     - RW
     - 0
     - k = 0 RX_FRAMES, 1 RX_CRC_ERRORS, 2 DROPS, 3 TX_FRAMES, 4 NFC_PAUSES

* ROUTE, PORT_CFG and STATUS are ``hclk`` registers and complete without wait
  states. Their values reach the core within 16 core cycles after the data phase
  of the write, and within 32 core cycles after a core reset ends.
* A write that sets ENABLE and a new LANES to a disabled port uses the new
  count.
* STATUS.CORE_READY rises within five ``hclk`` cycles after ``core_rst_n``
  rises, and falls within three ``hclk`` cycles after it falls.
* PORT_STATUS reads the partition's ``stat_lock`` and ``stat_aligned`` through
  synchronizers.
* Counters are 32 bits on the core clock and wrap. RX_FRAMES counts
  ``evt_rx_frame``, RX_CRC_ERRORS ``evt_rx_crc_error``, TX_FRAMES
  ``evt_tx_frame``, NFC_PAUSES ``evt_nfc_rx``, and DROPS ``evt_rx_drop``,
  ``evt_tx_drop`` and the spine's discards of unrouted frames from that input
  (so DROPS can rise by up to three in a cycle).
* A counter access is carried to the core clock by a request and acknowledge
  handshake, with ``ahb_hreadyout`` low until the answer returns (four or five
  wait states). A read
  returns the count at the moment the core takes the request. A write sets the
  counter to the written value. An event in the core cycle in which the write is
  applied is lost, and later events add to the written value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AHB write to a counter and an event in the same core cycle
     - the written value stands and that event is lost. Which core cycle the
       write lands in is not visible on the bus, so a bench may accept the
       written value plus any number of events counted in a window of eight
       core cycles around the completion.
   * - two inputs whose head frames route to one output in one cycle
     - round-robin: the first input after the one granted last wins, the other
       waits for the end of the frame
   * - ``nfc_pause`` seen in the cycle of a grant
     - the grant is not made; it is made in the first cycle that is not paused
   * - route write with frames in flight
     - frames whose descriptor reached the head before the new value reached the
       core keep the old route; the order between the write and a descriptor
       reaching the head within the 16-cycle window is free
   * - lane count change with frames in flight
     - takes effect only while the port is disabled, as stated above
   * - port disabled inside a received frame
     - that frame completes normally; frames that start later are dropped and
       counted
   * - port disabled inside a transmitted frame
     - that frame is cut, closed with an empty separator and counted by
       ``evt_tx_drop``; later frames are discarded and counted; credits are
       returned for all
   * - read of an SRAM address in its write cycle
     - never done: the FIFO pointers keep read and write apart, and an assertion
       in each memory wrapper checks it
   * - pop and descriptor for the same frame in one cycle
     - the pop waits: a frame is popped only after its descriptor is in the
       spine queue
   * - egress buffer read and write on one address
     - never done: the buffer is empty at that address until the write, and the
       framer reads only written words
