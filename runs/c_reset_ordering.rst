Reset of one side alone: row FIFOs, transmit framer, reframer
=============================================================

The row FIFOs' reset ordering was a known weakness of the RTL at its freeze:
when one side was reset alone, the write pointer cleared at once and its Gray
value jumped back to 0, and the read side learned of the reset only through a
two-stage synchronizer of the other domain's ready bit. Simulation always
delivered the read side's reset first, but a synchronizer may resolve one cycle
later. Rows written while the read side was in reset were also skipped, since
the read side took over the live write pointer.

New bench runs
--------------

The partition's ``lane_reset`` and ``core_reset`` runs now reset the lane side
or the core alone twelve times in busy receive and transmit traffic, each at its
own row count after a received frame's start or a transmitted frame's end and at
its own offset in the clock cycle; the top's ``reset_lane`` and ``reset_core``
do it four times. The checks: no frame delivered twice, none lost without the
count that the specification gives, none read stale or mixed. Core reset alone
passed every seed swept (24 at the partition, 16 at the top). Lane reset alone
failed:

.. list-table::
   :header-rows: 1

   * - seeds 1 to 24, partition ``lane_reset``
     - Poppy
     - Verilator
     - cause
   * - RTL of the freeze
     - 13 to 14 fail
     - 11 to 12 fail
     - rows of a frame from before the reset sent after it; a second drop count
   * - with the framer fix
     - 3 fail
     - 3 fail
     - the loss bound of 64 blocks; the second drop count (seed 5)
   * - with the reframer fix as well
     - 2 fail
     - 3 fail
     - the loss bound of 64 blocks
   * - with the bound derived from the design (95 blocks)
     - 24 pass
     - 24 pass
     -

Causes and fixes (commit ``b46374a``)
-------------------------------------

* Transmit framer: it saw only ``row_full``, which stays high while the
  transmit FIFO's write side is held in reset, so it kept its finished row and
  its partly filled row and wrote them into the flushed FIFO when it opened. A
  new input ``row_reset`` (the FIFO's write-side reset) now makes it treat the
  link as down: the open frame is cut and counted once, the held rows are
  dropped, and later frames are read, discarded and credited.
* Reframer: a loss of link cut the open frame at once, while the window already
  read still held the separator of a whole frame, and the end-of-window state
  then reopened the next frame while the link was down, which was cut again.
  The cut now waits until the loaded window has been walked, and discard lasts
  until the link returns.
* Row FIFO: the read side clears its own pointer at once and sends its reset
  level to the write side through a two-stage synchronizer. The write side stops
  writing at its own reset, and clears its pointer and writes again only as that
  level says, so a running read side never sees the pointer step back and no
  row is written while the read side is in reset.
* Specification: the transmit data that a lane reset loses, counted by
  ``evt_tx_frame``, was given as the FIFO's eight rows. The design also holds
  two rows in the lane transmitter and a finished and a partly filled row in the
  framer before the core sees the reset, so the bound is 11 rows and part of a
  row (95 blocks, 31 frames of 12 bytes); the bench takes it from there.

The sign-off bench check passed every listed run at both levels throughout;
the failures showed only across seeds and in the second simulator.
