LODEN-LSW plan
==============

LODEN-LSW is the switching core of the FPGA cluster interconnect chip. Eight
boards attach over eight bonded Aurora 64B/66B channels of up to eight lanes at
25.78125 Gb/s, and every frame is switched whole from its input port to one
output port. Routes are fixed by a table and every queue is a plain FIFO, so
frames from one input to one output leave in the order they arrived. This is the
scheme of the crossbar router in "The Architecture of Parallel Inference Machine
PIM/p" (section 5.3 on fixed routing, section 5.5 on the router), scaled to
256-bit words at 1.35 GHz. What is seen at the ports and registers is specified
in the interface specification. This note gives the structure, the budgets and
how they were derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - count
     - contents
     - synthesized cells
     - planned cells
     - outline
     - area goal
   * - port partition
     - ``lsw_port``
     - 8 (``u_port0`` to ``u_port7``)
     - lane receive and transmit, reframer, ingress FIFO, egress buffer,
       transmit framer
     - 65,211 each
     - 135,000 each
     - 120.96 x 181.44 um (21,947 um2)
     - at most 22,100 um2
   * - top
     - ``loden_lsw``
     - 1
     - the spine (stations, descriptor queues, arbiters, crossbar, registers)
       and the eight partitions as hardened blocks
     - 33,719 of its own
     - 64,000 of its own
     - 349.92 x 793.8 um (277,767 um2)
     - at most 280,000 um2

The synthesized cells are those of each level's own netlist, with the register
files and, at the top, the partitions as macros. The sign-off size check leaves
buffers and ties out, which gives 64,949 and 33,716 cells, and allows 1.5 times
the planned cells. Both are the synthesis of the RTL after its second step after the
freeze ("RTL freeze" below), as in runs P8 and T11, whose outlines these are. The partition was
sized for 62.3% starting utilization (63.2% at P8), and the top leaves channels of 9.98 um
between partitions.

The statement of work estimated 34,000 cells for a partition and 32,000 for the
spine. The partition synthesized to about twice its estimate (67,276 cells in
all before the first step after the freeze, 64,304 after it and 65,211 after the
second), and its planned size is
twice the corrected size of about 67,300 cells that was set before that step.
The spine came within 6% of its estimate (33,683 cells against 32,000) and
keeps 64,000 planned cells.

The word width is the parameter ``WORD_BITS``, 256 as planned. Every FIFO is
``WORD_BITS``/64 macros wide, so 256 gives the 64 macros of the chip (four
128x64 and four 64x64 in each partition). A 128-bit word would carry only
172.8 Gb/s and miss the 190 Gb/s goal, so the width stays at 256 although the
partition is twice its estimate.

Cell count by unit
~~~~~~~~~~~~~~~~~~

The tables below are written by ``make unit-cells`` from each level's
synthesized netlist. Synthesis flattens a level and names only its registers,
macros and instantiated cells, so every other cell is counted in the smallest
unit that holds all the registers it drives. An inverter or buffer on a
register's output stays with that register, and logic that drives only macro
pins or output ports goes with what drives it. Cells counted are registers and
other logic, as the sign-off size check counts them, and the target fails unless
its totals equal the figures of the level's sign-off report. A second table
lists the larger groups of logic that are fed by one unit only but counted in
another.

.. include:: unit_cells_lsw_port.rst

The estimate gave no split by unit. The figures in this list are from the
synthesis of release 1.0 (run P7); the tables are generated from the current one
(P8), where the receive row FIFO grew by 7% (9,666 cells) and no other unit of
either level by more than 3%. Five parts of the partition hold 56,264 of
its 64,050 cells, 1.65 times the whole estimate, while the ingress FIFO, the
egress buffer, the synchronizers and the shared logic hold 7,786. The reasons
are these:

* Row FIFOs (9,041 cells receive, 10,418 transmit). Each holds eight rows of
  529 or 528 bits in flops rather than macros (4,232 and 4,224 registers). The
  rows have no clock gate of their own, so every bit also holds through a
  multiplexer, and many add an inverter on the flop output (4,699 and 6,094
  cells of other logic in the rows).
* Lane side (14,035 cells). The eight receivers sample each 66-bit block on the
  falling edge, register it again and keep 58 bits of the block before for the
  descrambler (1,640 registers with block lock). The bonding holds four 66-bit
  blocks a lane for the deskew and the 528-bit row register (2,724 registers),
  and its count includes the descramblers that feed it (601 cells, mostly full
  adders used as three-input XORs). The transmitter holds the
  528-bit row and output registers and the scrambler (1,079 registers, 4,530
  cells).
* Reframer (8,722 cells of its own). Every cycle it selects a window of three
  of the eight 66-bit lanes of a 529-bit row, decodes the blocks and places the
  data blocks in the four 64-bit slots of a word, with multiplexers for every
  lane and slot. Its count includes the receive row FIFO's read multiplexer
  (2,122 cells).
* CRC units (2,087 cells in the receive check, 3,156 in the transmit
  generator). Both fold 256 data bits a cycle into the 32-bit register through
  an unrolled XOR matrix and a 32 x 32 loop matrix. The generator adds five
  stages that step back over the zero tail of a short last word (252 registers
  against 104), while the check compares with a residue chosen by the byte
  count.
* Transmit framer's own logic (8,805 cells, 1,922 registers). It holds two
  256-bit words, a group of up to five 65-bit blocks and two 520-bit rows, and
  its row packer can put any block of the group into any of the eight block
  positions of a row.

.. include:: unit_cells_loden_lsw.rst

The spine counts 33,716 cells. The crossbar is its largest unit (12,690 cells),
eight 8:1 multiplexers of 262-bit lanes with their output registers (2,096).

Throughput
----------

One word moves per port per core cycle, which is 256 x 1.35 GHz = 345.6 Gb/s.
An eight-lane channel carries 8 x 64 bits x 390.625 MHz = 200 Gb/s of block
payload. A 1,024-byte frame with its CRC is 1,028 bytes, which is 128 data blocks
and one separator holding four bytes. Frames are packed back to back, the next
one starting in the lane after the separator, so the payload rate is
200 x 1,024 / (129 x 8) = 198.4 Gb/s. A frame gap of one row per frame would cost
a row of eight blocks, and 200 x 1,024 / (17 x 64) = 188 Gb/s would miss the
190 Gb/s goal. Both sides of the partition therefore pack frames without gaps.

The ingress FIFO takes one frame per core cycle at most. A frame of 12 bytes is
16 bytes with its CRC, which is two data blocks and an empty separator, so an
eight-lane row carries at most 8/3 of them. Rows arrive at most once every 3.456
core cycles, so 0.77 frames per core cycle arrive and line rate holds from 12
bytes up. The reframer reads a row in windows of three lanes, one window a
cycle, which takes 3.2 cycles a row in the worst case at 256 bits. A second
frame that both starts and ends inside one window has at most two blocks, so it
is under 12 bytes, and it is dropped and counted.

Partition
---------

Data flow
~~~~~~~~~

A partition has a lane side on ``lane_clk`` and a core side on ``core_clk``.

* Lane receive, for each of eight lanes: block lock with ``phy_rx_slip``, and the
  descrambler.
* Bonding: per-lane deskew FIFOs align the active lanes on channel-bonding idle
  rows. Rows that hold only idles are dropped, and every other row is written
  whole into the receive row FIFO (529 bits, eight rows deep). The lane side is
  never stalled, because the PHY cannot be held. A row that finds the FIFO full
  is lost and the next row is marked, so the core side drops the cut frame.
* Reframer: decodes data, separator and NFC blocks, packs frame bytes into
  256-bit words, checks and strips the CRC-32 and finds the destination byte.
* Ingress: a fixed two-word delay that lines the words up with the CRC
  verdict, the FIFO of 128 words with commit and rewind, a descriptor queue with
  an entry for every word of the FIFO, the descriptor sender and the pop
  pipeline. The delay never stalls, so no queue fills in front of the FIFO.
* Egress: input registers, the buffer of 64 words with the last-word flag and
  byte count beside it, and the credit return.
* Transmit framer: unpacks words into blocks for the lane count, appends the new
  CRC-32, ends each frame with a separator and starts the next in the next block
  position, and writes whole rows into the transmit row FIFO (528 bits, eight
  rows deep).
* Lane transmit: reads one row per lane clock cycle, sends idle rows when the
  FIFO is empty, inserts clock compensation, channel bonding and NFC rows, and
  scrambles.

NFC blocks are sent by the lane transmitter in their own row, not by the
transmit framer. A paused framer therefore never holds back an XOFF or an XON,
and the XOFF does not wait behind the rows already in the transmit row FIFO,
which keeps the skid small.

Flow-control marks
~~~~~~~~~~~~~~~~~~

The skid S is the number of words that can still reach the ingress FIFO after
its level reaches the XOFF mark H, at eight lanes (two words a lane cycle):

.. list-table::
   :header-rows: 1

   * - step
     - lane cycles
   * - mark register, synchronizer and NFC row to ``phy_tx_data``
     - 6
   * - far end: our ``phy_tx_data`` back to our ``phy_rx_data`` (stated)
     - 12
   * - ``phy_rx_data`` to the ingress FIFO write (8 lane and 8 core cycles)
     - 10.3
   * - total
     - 28.3, so 57 words, and S = 58 with the mark register

H = 128 - S = 70. XON is sent while XOFF is outstanding, the queue and row FIFO
marks are clear, and the committed words are below L. A frame of up to 64 words
can complete after XON, and the next XOFF can let S more words in, so
L + 64 + S must not exceed 128, which gives L = 6. The XON rule counts committed
words only, because a partial frame cannot drain until it is committed and
counting it could hold XOFF for good. Any partial frame cut by XOFF is finished
after XON, because XON depends on nothing that the partial frame holds.

Pipeline across the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

Stations in core cycles, counted from the ingress SRAM read:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 0
     - ingress SRAM read (read clock edge)
     - source partition
   * - 1
     - ``ing_data`` output register
     - source partition, at its pins
   * - 2
     - input station
     - spine, beside the source
   * - 3
     - crossbar output register (8:1 on the registered grant)
     - spine centre
   * - 4
     - output station
     - spine, beside the destination
   * - 5
     - ``egr_data`` input register
     - destination partition, at its pins
   * - 6
     - egress SRAM write (write clock edge)
     - destination partition

That is 6 of the 8 cycles allowed, and two remain for a repeater station if
placed timing asks for one. The NFC path is decode (0), partition output
register (1), station (2) and the arbiter's pause register (3), which masks the
grant and pop decided in that cycle, so the pop register is low from cycle 4,
against a bound of 5. The credit check and the grant are one cycle.

The descriptor round trip, from the partition's descriptor register through the
station to the spine queue, and from the last pop back to the partition, is
about 8 cycles, so the spine queue of 12 entries covers it with room for a
repeater station. The credit loop, from a pop to the egress write (8 cycles), the
framer's read and the credit back through a station, is about 14 cycles, well
inside the 64 credits, so one word per cycle holds on every output.

Resets and clock gating
~~~~~~~~~~~~~~~~~~~~~~~

Each reset asserts asynchronously at a reset synchronizer, and every other flop
takes the synchronized reset synchronously, because ASAP7 has no scan flop with
an asynchronous reset. The row FIFOs flush on either side's reset: each side is
held in reset while the other side's ready bit, seen through a synchronizer, is
low.

Each partition has a root clock gate on ``core_clk``. It is open while the
receive or transmit row FIFO is not empty, while either FIFO holds words, on a
registered ``ing_pop`` or ``egr_wake``, while ``nfc_pause`` is high or a timed
pause runs, while the synchronized reset is asserted, and for a few cycles after
the last of these. The pin registers of ``ing_pop`` and ``egr_wake``, the
receive row FIFO's read pointer and the gate's own logic run on the free
branch. Register banks with an enable are behind gates that synthesis infers,
except the rows of the two row FIFOs, which keep a hold multiplexer on every
bit (about 4,200 cells each): the transmit rows sit only behind the root gate,
and the receive rows run on the lane clock without a gate. The spine's stations and crossbar banks are written only when the
valid bit one stage upstream is high, so they are gated too, and only valid
bits and control run free. The target is at least 95% of core flops behind a
gate.

``egr_wake`` is held from the grant until the cycle after the frame's last word,
also while the output is paused inside the frame, so that a word never reaches
an egress register behind a closed gate. The gate stays open while
``nfc_pause`` is high, so that a loss of lock or a disable can still clear it.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 1.5:1 rectangle standing on its short edge, so both long
edges are vertical. In its own frame (orientation R0) the outward pins are on
the west edge and the spine pins on the east edge. The outline follows from the
synthesized area at 62% starting utilization (see the run records for the
figures of each synthesis).

* Lanes are bands from top to bottom in lane order, each with its ``phy_*`` pins
  beside it. The 1,072 outward pins share M4 (48 nm pitch) and M6 (64 nm pitch)
  on the west edge, which offer over 5,000 tracks on a 145 um edge.
* The lane-side logic forms a column along the west edge, and the core logic
  fills the middle.
* The eight macros stand in two columns in the east half, with their pin edge
  facing the core logic. The ingress read data and egress write data cross over
  them on M6, because M5 runs north to south. A strip of at least 15 um between
  the macros and the east edge holds the boundary registers.
* Spine pins follow the order of the crossbar bit slices from top to bottom, so
  that both mirror images present the same order to the spine.

Top
~~~

The top stacks four pairs from top to bottom. Pair k holds port k on the west
(R0) and port k+4 on the east (MY), so the left edge carries ports 0 to 3 and
the right edge ports 4 to 7. Channels between partitions are at most 12 um.

The spine width is set by its vertical buses rather than its cells. Each port
trades about 550 signals with the centre, and the four ports above the centre
send theirs across its middle, so about 2,200 wires cross there. Vertical tracks
on M3, M5 and M7 give 1/0.036 + 1/0.048 + 1/0.064 = 64 tracks per um, and at half
use the buses need 2,200 / 32 = 69 um. With the stations beside them the spine
is about 80 um wide.

The die is 349.92 x 793.8 um (277,767 um2, runs T8 to T10). Its width is two partitions
of 120.96 um, the 80 um spine and a 14 um strip on each side for the buffers of
the lane ports. Its height is four partitions of 181.44 um, three channels of
about 10 um (9.98 um as placed), a 24 um strip at the bottom for the bus, clock
and reset logic and 14 um at the top. The die was first expected at about
275 x 610 um, before the partitions were synthesized at twice their estimate and
the port buffers were added. Partitions route on M1 to M6, the top on M1 to M7,
and the top's grid runs on M8 and M9.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - tree
   * - ``core_clk``
     - 1.35 GHz
     - bottom centre
     - trunk up the spine to its centre, balanced to the eight partition pins,
       the stations and the crossbar
   * - ``laneN_clk``
     - 390.625 MHz
     - bottom edge
     - one trunk and tree per partition, not balanced against each other; the
       lane inputs are sampled on the falling edge against the trunk
   * - ``hclk``
     - 300 MHz
     - bottom edge
     - registers at the bottom of the spine

The farthest partition pin is about 580 um of wire from the ``core_clk`` port.
The insertion delay budget at SS is 350 ps to a partition pin and 270 ps inside
a partition, against the limit of 650 ps. That needs LVT clock buffers and clock
wires with the RC of M5 and M7 rather than the platform's default. Skew is held
to 120 ps over both levels, and the spine's flops are balanced to the partition
flops, not to the partition pins.

Uncertainty is 22 ps for setup and 8 ps for hold on every clock, with 5% OCV on
cells and nets. The SRAMs have a typical view only (218 ps clock to data), so
their paths carry a 10% derate, and every figure that rests on them is an
estimate.

Port budgets
~~~~~~~~~~~~

``phy*`` ports have 1.0 ns of input and output delay against their lane clock
and ``ahb_*`` ports 1.6 ns against ``hclk``, counted from the mean clock arrival
at the registers. The partition's spine-side ports are driven by a spine station
and received by a register at the partition pins, so a core cycle of 740.7 ps
less 22 ps of uncertainty is split between the spine wire and the partition's
pin logic. The integration notes give the budgets and their derivation.

Power
-----

The static IR-drop limit of 3% per rail is shared as 0.5% inside a partition and
2.5% at the top, because the top carries the current of the whole die and the
drops add. The SRAMs alone draw 32 x 5 mW + 32 x 3 mW = 256 mW, which was 1.5 W/mm2
before the standard cells over the die first expected (about 0.17 mm2) and is
0.92 W/mm2 over the die as built. The top is fed at
the chip's bumps, one rail's bumps 50 um apart, and each bump is modelled as
feed points spread over its 16 um pad on the M9 straps, never as every strap.
That gives 112 VDD and 105 VSS bumps over the die of 349.92 x 793.8 um. The
partitions draw about 90 mW each, so the die carries about 2.6 W/mm2, and M8
and M9, which carry no signals, get 2.0 um straps (their widest) in pairs every
10 and 12.5 um. The M9 pitch divides the bump pitch, so that each bump stands on
a strap of its own net.
Inside a partition, each register file gets a strap pair every 1.35 um on M5
of its own, because one core pair per macro carried its whole current through
a few cuts.

Test
----

Full scan uses ASAP7's SDFH flops, swapped in after the floorplan and stitched
by location after global placement, one chain set per clock domain: chains 0 to
3 on ``core_clk`` and chain 4 on ``lane_clk`` in a partition, and at the top
chains 0 to 7 on ``core_clk`` (chain k through port k), 8 to 15 on the lane
clocks and 16 on ``hclk``. Clock gates take ``scan_en`` on their test pin. No
chain ends on a synchronizer's first stage. Scan ports are declared in the RTL
of both levels.

RTL freeze
----------

The RTL is frozen as it stands since commit ``7210e4f``, the last that changed
``rtl/``. It was declared frozen once these held on it: the benches of both
levels pass in the sign-off command's bench check, with the directed runs for
every review and model case, their coverage is at least 90% of lines and
branches at each level (``coverage`` runs in CI from here on), the equivalence
checker proves the RTL equal to each level's synthesized netlist and that
netlist equal to the final one, and both levels reach GDS from the committed
scripts. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in its
commit.

One such step followed (commit ``b46374a``), with these reasons:

* The top's gate-level runs in sign-off run S5 stopped at time 0 on an
  assertion from random and all-ones starts. Every assertion now waits until
  its domain's reset has been applied once. This part is simulation-only, and
  the equivalence checker shows the netlists unchanged by it.
* The same runs locked about 2,700 ns late from random starts: the slip
  register's power-up value reached the gearbox before the lane reset
  synchronizer was cleared. The lane reset pin now holds ``phy_rx_slip`` low
  itself.
* The row FIFO's reset relied on the read side's reset arriving before the
  write pointer stepped back, which two synchronizers do not guarantee. The
  read side now tells the write side of its reset through a synchronizer, and
  the write side clears its pointer and writes again only as that says.
* The partition bench's lane reset run, which resets the lane side alone in
  traffic at several phases, found rows of a frame from before the reset sent
  after it (the transmit framer held them while its FIFO was in reset) and a
  second drop count for one partly received frame (the reframer cut a whole
  frame and reopened another while the link was down). Both are fixed at those
  units.

A second step followed after release 1.0, with this reason:

* A directed partition run found a frame cut by a loss of lock that was not
  counted by ``evt_rx_drop``, as the interface specification requires. After a
  frame cut by a loss of link, the reframer discards until it sees the link
  return, on a register of the gated core clock. When the link returned with
  the port idle, the root gate stayed closed and the discard ended only when the
  next frame's rows opened it, so a frame cut soon after its start was dropped
  without a count. The reframer now reports itself busy while ``link_up`` and
  its registered copy differ, so the gate opens as the link changes.
