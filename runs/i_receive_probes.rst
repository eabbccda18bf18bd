Receive probes: the discard at the link's return, and XOFF over a lane reset
============================================================================

Two receive weaknesses in the release notes ("Known weaknesses") came from
reading the RTL and had never been shown by a run. The first is the reframer's
discard after a frame cut by a loss of link: the branch that ends the discard at
the link's return is skipped when a window is taken in the same cycle. The
second is an XOFF request that a real mark raises while the receive row FIFO's
read side is in reset, and that might outlive its cause after the link returns.
We wrote one directed partition run for each. Each sweeps the phase that matters
over every core cycle in which it can fall, uses internal signals only to place
and measure that phase, and judges at the partition's pins. Both pass on the
released RTL, and each fails on a deliberate fault.

The runs are kept as patches to the partition bench under ``eco/`` (``0001``
and ``0002``, with the far-end model's bonding rows in ``0000``), so the
signed-off bench stays as it is. ``make -j4 eco-run`` copies ``rtl/`` and
``tb/``, applies the bench patches and then the RTL patches, compiles the
benches with the sign-off command's Verilator options and runs these two and
the runs of the ECO on release 1.1 (``runs/k_eco_1_1.rst``) for seeds 1 to 4;
``ECO_RTL=released`` leaves the RTL patches out. The target fails unless every
run ends in ``BENCH PASS`` with no error line. The figures below were measured
on the released RTL, when the target held these two runs alone and took 54 s.

A failed trial is reported as an error line that names the trial and its phase,
and the run goes on to the next trial. The simulator stops at its first
``$error`` by default, so the target raises the error limit.

link_return
-----------

Each trial sends a 2,048-byte frame from the far end and cuts it with
``phy_rx_ready`` low on every lane for 10 lane cycles. The far-end model holds
back its bonding rows until the port has lock again, then sends one bonding
row, 0 to 4 idle rows and two frames of 12 to 200 and 12 to 900 bytes, so the
first frame row follows the row that aligns the port by that many rows. In half
the trials ``egr_wake`` holds the root clock gate open, and in the others the
gate closes while the link is down. There are 40 trials a seed.

From the interface specification (sections "Frames" and "Block lock, bonding
and idles"), the cut frame is dropped and counted once by ``evt_rx_drop``, the
discard after a cut ends at the link's return at the latest, and rows are passed
on while the port is aligned. Each trial therefore expects both later frames
delivered whole, two ``evt_rx_frame`` pulses, no ``evt_rx_crc_error`` and one
``evt_rx_drop``.

The phase is counted in core cycles from the reframer's first gated edge that
sees ``link_up`` with ``link_before`` clear to the edge that takes the first
window after the return. The suspected fault needs a phase of 0. Over the 160
trials of seeds 1 to 4, every trial passed, and the phases fell as follows.

.. list-table::
   :header-rows: 1

   * - rows after the aligning row
     - phase, gate closed at the return
     - phase, gate open
   * - 0
     - 3 (7 trials), 4 (9)
     - 4 (8), 5 (8)
   * - 1
     - 6 (2), 7 (14)
     - 7 (2), 8 (14)
   * - 2
     - 10 (8), 11 (8)
     - 11 (9), 12 (7)
   * - 3
     - 13 (1), 14 (15)
     - 14 (1), 15 (15)
   * - 4
     - 17 (12), 18 (4)
     - 18 (10), 19 (6)

Phases 0 to 2 cannot be reached from the pins. The bonding writes the first row
after alignment into the receive row FIFO from ``row_valid``, a register that
takes the row in the same lane cycle in which ``link_up_held`` takes the link's
rise, and the FIFO's write side then needs one more lane edge. Both cross to the
core through two-stage synchronizers. The reframer needs two core edges after
the FIFO shows the row (the window register, then the take), against one for
the link (``link_before``). So the first take falls at least three core cycles
after the link's rise with the gate closed, and four with it open. The skipped
branch is therefore a latent hazard and not a fault at the pins. It is safe only
as long as the row path stays a lane cycle behind the link path, and control a2
below shows what follows when it does not. Phases 9 and 16 were not reached,
because the first row can only be placed in steps of one lane cycle.

xoff_reset
----------

Each trial holds a 1,024-byte frame (32 words) committed in the ingress FIFO
while the spine does not pop. Then a 2,048-byte frame from the far end takes the
ingress level to the high mark H = 70 at its 38th word. A first pass without a
reset finds the core edge at which the level first reads 70, counted from the
lane edge that sends the big frame's first row. That lane edge is placed at a
fixed fraction of a core cycle (0.3, 0.5, 0.7 or 0.9 for seeds 1 to 4). The lane
reset pin then falls 0.3 core cycles after each core edge from 16 before the
mark to 32 after it, and stays low for 40 lane cycles. In one trial of each
pair the spine pops every word while the link is down. In the other the 32 words
wait until the link has returned, and the spine then pops down to 5. The far end
ignores XOFF while the frames go in and obeys it from the link's return on.
There are 98 trials a seed.

From the interface specification (sections "Native flow control" and "Reset of
one domain alone"), XOFF is requested when the level reaches H with 6 or more
words committed, XON once the marks are clear and fewer than L = 6 words are
committed, the NFC row leaves within six lane cycles of the request changing,
and the port sends its state again in the row after the link comes up and every
256 rows. A frame partly received at a lane reset is dropped and counted by
``evt_rx_drop``. Each trial checks the following:

* With the FIFO popped empty while the link was down, no XOFF reaches the far
  end after the reset, and the far end is free within 272 lane cycles of the
  link's return.
* With 32 words held over the return, XON reaches the far end within
  ``nfc_bound_ns(3)`` (3 core cycles and 7 lane cycles) of the pop that leaves 5
  committed words, if the far end was paused.
* Four frames from the far end then go through, and the trial counts five
  frames delivered (the held frame among them), five ``evt_rx_frame``, no CRC
  error and one ``evt_rx_drop`` for the cut frame. No XOFF arrives while fewer
  than 6 words are committed.

The read side's reset began 3 core cycles after the pin in every trial. Seeds 1
to 4 gave the same regimes, and all 392 trials passed.

.. list-table::
   :header-rows: 1

   * - lane reset pin, core cycles after the mark
     - mark crossed
     - XOFF request in the read side's reset
     - far end at the reset
   * - -16 to -9
     - no
     - none
     - free
   * - -8 to -2
     - yes, inside the read side's reset (at -8 in one trial of the pair)
     - raised there
     - free
   * - -1 to 13 (seeds 3, 4) or 16 (seeds 1, 2)
     - yes, before the reset
     - held
     - free
   * - 14 or 17 to 32
     - yes, before the reset
     - held
     - paused

An XOFF request that stands in the reset stays standing after the return while
the 32 words stay committed. That is the hysteresis the specification asks for,
since XON needs fewer than L committed words, and it ends within the bound once
the spine pops below L. From 38 cycles after the mark on, the big frame can
arrive whole before the reset, so the sweep ends at 32.

Controls
--------

Each control is an RTL patch applied with ``ECO_RTL_PATCHES`` to the copy only.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - control
     - change
     - result, each of seeds 1 to 4
   * - a1
     - the reframer's discard does not end at the link's return
     - ``link_return`` fails 40 of 40 trials
   * - a2
     - the reframer sees ``link_up`` through four more gated core cycles
     - ``link_return`` fails 21 to 23 of 40: every trial at phase -3 or 0, none
       at phase 1 or above
   * - b
     - the XOFF request to the lane side is held from any core cycle in which
       the read side is in reset with XOFF requested, until a core reset
     - ``xoff_reset`` fails 81 of 98, at phases -8 to 32
   * - b2
     - as b, but only when the request rose inside the read side's reset
     - ``xoff_reset`` fails 13 of 98, at phases -8 to -2

At phase 0 under a2, the trial is the skipped branch itself. The window taken in
the link's rise cycle leaves the reframer discarding, and the first frame after
the return is lost without a count::

    link_return trial 10 (rows 0, root gate open, phase 0): frames delivered after the return counted 1, expected 2
    link_return trial 10 (rows 0, root gate open, phase 0): evt_rx_frame counted 1, expected 2

Under b2 the far end stays paused with nothing committed::

    xoff_reset trial 18 (lane reset -7 core cycles after the mark, pops while the link is down): far end still paused 272 lane cycles after the link returned with no word committed
    xoff_reset trial 18 (lane reset -7 core cycles after the mark, pops while the link is down): 2 XOFF blocks after the lane reset with no word committed

Not checked
-----------

* The row FIFO's term of the XOFF marks (``row_level`` at ``ROW_MARK``) is
  still not reached at the specified clocks, so ``xoff_reset`` raises its mark
  with the ingress level. The row FIFO read side forces its level to 0 in reset,
  so that term cannot rise there in any case.
* The probes name internal signals (the gated core clock, the reframer's
  ``link_before``, ``take`` and state, ``core_side_reset``, the ingress levels
  and ``rx_row_valid``). The runs therefore build against the RTL only, and not
  against the flattened netlist of the sign-off command's mutant runs.
* The far-end model keeps its pause over a loss of lock until the port's XON. A
  far end that is paused inside a frame and ends that frame after the link's
  return is not exercised.
* At core periods of 1.5 and 3.0 ns, outside the specification,
  ``link_return`` gives earliest phases of 2 and 1. It also loses frames there,
  because the reframer cannot read a row a lane cycle and the row FIFO fills.
  Those runs were not examined further.
* Within a seed, ``xoff_reset`` repeats its trial set at one fraction of a core
  cycle. Its resets are 40 lane cycles, against the specified minimum of 32.
