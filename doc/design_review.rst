LODEN-LSW design review
=======================

The plan was broken against the statement of work before design started. Each
finding below was worked as a concrete case, the plan was corrected, and each
serious finding has a test or run that would fail without its fix. A second
reading of the plan added the cases S1 to S6. The plan then changed (NFC
blocks sent by the lane transmitter, the XOFF and XON marks, the close after a
core reset, ``egr_wake`` held through the frame, the lane-side rules and the
reset pulse length), and a further reading of the changed plan added C1 to
C10. The column "covered by" names the
testbench run (``lsw_port_tb`` or ``loden_lsw_tb`` with its ``+test`` name), the
model or the flow run that covers the case, and the run records say whether it
has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - An idle eight-lane link sends 2.3 blocks per core cycle into per-lane
       FIFOs, which overflow within about 20 ns once the root gate closes.
       Dropping idles per lane instead leaves later lanes a row ahead after a
       frame that ends on an early lane.
     - Deskew and bonding on ``lane_clk``, whole idle rows dropped there, one
       row-wide FIFO per port into ``core_clk``.
     - ``lsw_port_tb +test=lane_end`` (frames ending at every lane position,
       then idle rows, at 8, 4 and 2 lanes); idle-power run
   * - R2
     - serious
     - Per-lane transmit FIFOs read on their own synchronized pointers split a
       row when a ``lane_clk`` edge falls between the writes of two lane groups,
       and the far end sees the frame out of order.
     - One row-wide transmit FIFO per port, one read decision per row.
     - every run deframes what the far-end model receives; ``+test=bonding``
       at both levels, which bonds again after new lane skews (at 1, 2 and 4
       lanes in the partition, and after a shift of every lane clock against
       the core clock at the top)
   * - R3
     - serious
     - Back-to-back 1- to 11-byte frames at eight lanes arrive faster than one
       frame per core cycle. The ingress level stays low, no XOFF is sent, and
       the lane FIFOs overflow and corrupt bonding.
     - The lane side is never stalled. The reframer reads a row in windows of
       three lanes and drops, and counts, a second frame that starts and ends in
       one window, which is always under 12 bytes. Drops wait in a count that
       raises XOFF at 4. Line rate is specified from 12 bytes up.
     - ``lsw_port_tb +test=short``, ``loden_lsw_tb +test=short_frames``
   * - R4
     - serious
     - With XON on the total level, a partial frame that cannot commit while the
       far end is paused holds the level up and the port hangs. A mark above 64
       words leaves less skid than a peer needs.
     - XON counts committed words only. XOFF at H = 128 - S with S derived from
       the pipelines and a stated far-end reaction.
     - ``lsw_port_tb +test=nfc_tx``, ``loden_lsw_tb +test=xoff``; message model
   * - R5
     - serious
     - Output 5 is locked to input 0 inside a frame when board 5 sends XOFF and
       then resets. ``nfc_pause`` stays set and input 0 blocks its traffic to
       every other output.
     - ``nfc_pause`` falls on lane or core reset, loss of lock or bonding, and
       port disable.
     - ``loden_lsw_tb +test=reset_lane``, ``lsw_port_tb +test=lane_reset``
   * - R6
     - serious
     - Port 5 is held in lane reset. Frames granted to it fill its egress
       buffer, its credits reach 0, and every input with a frame for port 5
       blocks.
     - While a port's link is down or it is disabled, its transmit framer reads
       and discards whole frames, returns their credits and counts them.
     - ``loden_lsw_tb +test=reset_lane``
   * - R7
     - serious
     - Eight descriptors cover only 16 words of one-word frames, so the ninth
       frame into a slow output is dropped while the FIFO is 12% full.
     - The partition keeps a descriptor entry for every FIFO word. The spine
       queue is twelve deep, above the round trip of about 8 cycles.
     - ``loden_lsw_tb +test=arbitration`` (short frames into a one-lane output)
   * - R8
     - serious
     - A bank gate that opens only on a pop or credit never lets a synchronous
       reset in, so after a core reset with a paused output the credit counter
       keeps its old value.
     - Every clock gate, root and bank, is held open while the synchronized
       reset is asserted.
     - ``loden_lsw_tb +test=reset_core``; four-state simulation after reset
   * - R9
     - serious
     - Port 5 is idle with its root gate closed when a frame is granted to it.
       The words reach gated egress registers, nothing is written and no credit
       returns.
     - ``egr_wake`` with each grant, about six cycles ahead of the data. The
       root gate opens on it, on ``ing_pop``, on non-empty FIFOs, on a pause and
       on reset. The pin registers stay ungated.
     - ``lsw_port_tb +test=sleep``, ``loden_lsw_tb +test=idle_gate``
   * - R10
     - serious
     - The spine's stations and crossbar register load every cycle with no
       enable, and at 95% they would need about 120,000 gated flops elsewhere.
     - Stations and crossbar banks are written only on the valid bit one stage
       upstream, so synthesis puts them behind gates.
     - gated-flop count on the synthesized netlists of both levels
   * - R11
     - moderate
     - A 580 um trunk at SS with RVT buffers takes 300 to 345 ps, so 300 ps at
       the top and 300 ps inside cannot meet 650 ps.
     - 350 ps at the top and 270 ps in a partition, LVT clock buffers, clock
       wire RC of M5 and M7.
     - flat insertion delay and skew after the first clock trees
   * - R12
     - moderate
     - With one feed point per bump the top's drop is about 2.6% before the
       standard cells, while a partition uses about 0.2% of its share.
     - IR limit shared as 0.5% in a partition and 2.5% at the top. Each bump
       modelled as points over its pad.
     - IR drop at both levels in sign-off
   * - R13
     - moderate
     - A counter read in the first ``hclk`` cycle after ``core_rst_n`` rises
       still sees the core in reset, and a read waiting on the handshake when
       the core reset asserts was not covered.
     - Each domain publishes a ready bit. Counter accesses before the core is
       seen ready, or waiting when it resets, complete with ERROR. The outcome
       of the first access after each reset is specified.
     - ``loden_lsw_tb +test=reset_core``, ``+test=reset_fabric``,
       ``+test=reset_lane``
   * - R14
     - moderate
     - At 320 bits a last word holds up to 40 bytes, which a 5-bit count cannot
       carry. At 128 bits a 2,048-byte frame is 128 words, which overflows a
       7-bit word count.
     - Field widths derived from ``WORD_BITS``, lengths held as words less one.
     - elaboration at 128, 256 and 320 bits
   * - R15
     - minor
     - M5 runs north to south, so east-west wires over the macros can use only
       M6.
     - Plan corrected to M6.
     - partition congestion map at global route
   * - S1
     - serious
     - A transmit framer that stops on a received pause also stops the NFC
       blocks that it inserts. An XOFF that is due cannot go out, more than S
       words arrive and good frames are dropped. With both ends paused, neither
       can send its XON.
     - NFC blocks are sent by the lane transmitter in a row of their own, ahead
       of frame rows and whatever the pause, so the framer's pause cannot hold
       them. This also takes the transmit row FIFO out of the skid.
     - ``lsw_port_tb +test=nfc_rx`` (both directions paused);
       ``loden_lsw_tb +test=arbitration``
   * - S2
     - serious
     - A word that follows a pause inside a frame arrives about 12 cycles after
       XON. The egress FIFOs are empty by then and the root gate has closed, and
       no new grant sends ``egr_wake``, so the word is lost with its credit.
     - ``egr_wake`` is held from the grant until the cycle after the frame's
       last word, also during pauses.
     - ``lsw_port_tb +test=sleep`` (pause after the first word);
       ``loden_lsw_tb +test=arbitration``; arbiter model
   * - S3
     - serious
     - With XON sent only on the committed level falling through L, an XOFF
       raised by a partial frame with few committed words is never followed by
       XON. With XON sent whenever the level is below L, it cancels the XOFF at
       once and the next skid overflows the FIFO.
     - XON is sent while XOFF is outstanding, the queue and row FIFO marks are
       clear and the committed words are below L, with L + 64 + S = 128 (H = 70,
       L = 6, S = 58).
     - ``lsw_port_tb +test=nfc_tx``; message model
   * - S4
     - serious
     - A core reset alone clears the record of an XOFF sent, so the far end stays
       paused for good, and a frame cut by the reset joins the next frame at the
       far end, which then drops a good frame for a bad CRC.
     - The lane transmitter keeps the record of what it sent. After a core
       reset it closes a cut frame with an empty separator, and the XOFF
       request, reset to off, makes it send XON.
     - ``lsw_port_tb +test=core_reset``, ``loden_lsw_tb +test=reset_core``
   * - S5
     - serious
     - An untimed XOFF arrives at an idle port, the root gate closes, and the
       cable is then pulled. The loss of lock cannot clear ``nfc_pause`` behind
       the closed gate, and inputs with frames for the port stop.
     - The root gate stays open while ``nfc_pause`` is high.
     - ``lsw_port_tb +test=sleep`` (lock lost while paused and idle)
   * - S6
     - moderate
     - The ``lane0_clk`` trunk from the bottom edge delays the partition's lane
       clock by up to 278 ps at FF, and the top's port budgets count from the
       clock at the top's own registers, not from the clock behind the
       partitions' pins. With a rising-edge capture the lane inputs at the top
       missed hold by up to 390 ps, and the top cannot add delay outside the
       partitions.
     - The partition samples ``phy_rx_data`` and ``phy_rx_ready`` on the falling
       edge of the lane clock and registers them again on the rising edge, so
       half a lane period stands against the trunk and every cycle count stays
       the same.
     - top flow run T3: lane-input hold +706 ps or more, setup +381 ps or more;
       both benches
   * - C1
     - serious
     - S assumes two words per lane cycle, but a frame of 32k+1 bytes wastes most
       of a word: back-to-back 33-byte frames bring 3.2 words per lane cycle, so
       the skid is 92 words and 34 words are dropped behind a blocked output.
     - No 128-word FIFO can cover every size, because L + 63 + S must not
       exceed 128. The specification states the traffic for which NFC is
       lossless (at most two words per lane cycle, which covers sizes that are
       multiples of 32 bytes and the workload) and that other traffic may lose
       whole frames, counted, never corrupted.
     - ``lsw_port_tb +test=nfc_tx`` (1,024-byte frames, no drop); the 33-byte
       case is listed as accepted loss
   * - C2
     - serious
     - The lane transmitter drained up to eight frame rows after a pause, so the
       switch as a far end reacts in 14 or more lane cycles and cannot meet the
       12 it assumes of others.
     - The lane side decodes NFC on the lane clock and stops frame rows itself;
       its reaction from ``phy_rx_data`` to ``phy_tx_data`` is at most 8 lane
       cycles (measured 8 with four cycles of skew).
     - ``lsw_port_tb +test=nfc_rx``, and the far-end models of both benches,
       which fail a frame block more than 8 lane cycles after their XOFF
   * - C3
     - moderate
     - NFC was sent only when the request changed, so an XOFF sent before the
       far end has lock, or an XON hit by a bit error, is lost for good.
     - The current state is sent again every 256 rows and when the link comes
       up.
     - ``lsw_port_tb`` NFC resend checks (an NFC block at least every 256 rows
       and after the link returns)
   * - C4
     - moderate
     - A frame cut by a disable or a link-down was never closed, so the far end
       joins its first part to the next frame and drops a good frame.
     - The transmit framer closes a cut frame with an empty separator.
     - ``lsw_port_tb +test=tx_cut`` (a disable and a loss of lock inside a
       transmitted frame; the far end must see one empty separator and take
       the next frame whole)
   * - C5
     - moderate
     - A lane reset flushes frames that ``evt_tx_frame`` has already counted,
       so TX_FRAMES and DROPS do not add up to what the far end received.
     - The specification states the loss and its bound (the rows of the
       transmit row FIFO, at most 21 frames of 12 bytes).
     - ``lsw_port_tb +test=tx_cut`` (a lane reset under short frames;
       ``evt_tx_frame`` and ``evt_tx_drop`` add up to the frames written, and
       the frames lost after the first fit the 64 blocks of the row FIFO)
   * - C6
     - moderate
     - CB blocks went only in idle rows, so under sustained load a far end that
       loses bonding waits up to 131,072 lane cycles for two CB rows.
     - While NR arrives from the far end, the transmitter inserts a CB row every
       16 rows, inside frames too.
     - ``lsw_port_tb +test=tx_rows`` (NR under full transmit load: a CB row
       inside frames at least every 16 rows, none once NR has stopped, and a
       far end that loses bonding aligns again within 100 lane cycles)
   * - C7
     - moderate
     - The rule that transfers in the two cycles after a reset are ignored
       contradicted the table of first-cycle outcomes for ``hresetn``.
     - The table states that an access in those two cycles completes with OKAY,
       reads reset values (0 for a counter) and ignores a write, because the
       slave is still in reset.
     - ``loden_lsw_tb +test=reset_fabric``
   * - C8
     - minor
     - A stopped lane clock during a core reset leaves that side of the row
       FIFO unreset, and it sends stale rows when the clock starts.
     - Every clock must run for 32 of its cycles while any reset is low.
     - stated as an integration requirement, not tested
   * - C9
     - minor
     - The XON after a core reset leaves during the reset, and frames that
       arrive before the configuration is back are dropped and counted, while
       the specification said counters read 0.
     - The specification states both.
     - ``loden_lsw_tb +test=reset_core``
   * - C10
     - minor
     - The NFC row's contents and its delay with a CC row or a close row ahead
       were not stated.
     - NFC block on lane 0, idles elsewhere; six lane cycles at most, also with
       those rows ahead (measured: 6 in the worst collision).
     - ``lsw_port_tb +test=tx_rows`` (XON behind the close row of a core
       reset, and XON requests moved across a CC row with CB rows forced); the
       far-end models of both benches fail an NFC block outside lane 0 or
       beside a non-idle block
