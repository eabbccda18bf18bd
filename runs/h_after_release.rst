Surviving mutants, and a drop count lost behind the clock gate
==============================================================

After release 1.0 we went through every mutant that the benches had left alive
in S15 and S16, and asked for each whether any behaviour at the level's ports
or registers differs. Where one does, the bench now fails on it. Working through
the partition's root clock gate found a fault in the RTL.

Fault: a cut frame not counted
------------------------------

After a frame is cut by a loss of link, the reframer discards until it sees the
link return, by comparing ``link_up`` with ``link_before``, a register on the
gated core clock. The discard state was not part of the reframer's ``busy``.
When the link returned with the port idle, the root gate stayed closed, and the
discard ended only when the next frame's rows opened the gate. A frame that was
cut again soon after its start was then dropped without the ``evt_rx_drop``
count that the interface specification requires. With the root gate held open,
the same traffic counted it.

The reframer now reports itself busy while ``link_up`` and ``link_before``
differ, so the gate opens as the link changes (commit ``8b85bb2``). The step is
recorded in the plan's RTL freeze section.

The partition bench's ``sleep`` run now cuts 24 frame pairs by a loss of lock:
the first frame 20 lane cycles in, then the link returns and the port idles for
200 core cycles, then the second frame is cut 0 to 3 lane cycles after the last
lane's first block reached ``phy_rx_data``. Each pair must count 2 drops, and no
frame may be counted or delivered from them. On the reframer before the fix the
check fails in the six earliest-cut trials, for each of 16 seeds::

    BENCH FAIL evt_rx_drop short for frame pairs cut by a loss of lock in trials 0 (1 counted, cut 0 cycles after the first row) 4 ... 8 ... 12 ... 16 ... 20 (1 counted, cut 0 cycles after the first row)

On the fixed RTL all 16 seeds pass. The earliest phase relies on the block at
``phy_rx_data`` in the cycle in which ``phy_rx_ready`` falls being received,
which the design does; the interface specification now says so.

Survivors and their answers
---------------------------

Mutants are drawn per instance, so the top's draw names one port.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - answer
   * - partition 25
     - receive row FIFO's read level not held at 0 while its read side is in reset
     - killed by ``lane_reset``: eight frames wait unpopped below the high mark
       over a lane reset, and the stale level raised an XOFF after the link's
       return (``XOFF blocks after a lane reset with frames waiting below the
       high mark counted 2, expected 0``, seeds 1 to 4, 7, 10 and 20)
   * - partition 14
     - root clock gate's test enable held at 1
     - no difference in the 12 runs. With the gate always open the cut frame
       above was counted, which is how the fault was found; on the fixed RTL the
       open gate counts it as the design does, so the new check cannot tell
       them apart
   * - partition 18
     - one ingress register file written on the falling edge
     - every write input is a register on the same gated clock, and the FIFO
       never reads the word being written (``full``, and the macro wrapper's
       assertion), so a zero-delay simulation shows no difference
   * - partition control 94
     - a lost row at window index 0 not seen
     - a row is marked lost on a loss of alignment, which also drops
       ``link_up`` and cuts the frame anyway, or on a full row FIFO, which the
       specified clocks never reach (the FIFO held at most one row in every
       run)
   * - partition 26, control 111; top control 107
     - as in S15 and S16
     - proved equivalent at the unit's outputs by ``make formal-reframer``
       (26, 111) and ``make formal-crc`` (107), each with a control that must
       fail; both still pass on the fixed reframer
   * - top control 93
     - one reframer slot (entry 0, slot 2, port 5) written whenever its entry
       is touched
     - killed by ``errors``: the far-end lane model can now put idle blocks
       inside frames, as the interface specification allows, so a window can
       lead with one or two idles; a frame from port 5 is then lost (seeds 1 to
       10)
   * - top 4
     - a DROPS counter's clock gate on the inverted clock
     - the count is taken half a cycle early; a read is served through a
       two-stage synchronizer, and the specification gives no cycle for it
   * - top 13
     - bit 2 of an NFC pause count inverted where the pause is raised
     - the internal ``nfc_pause`` moves by one core cycle; at the top the lane
       transmitter enforces the pause and the lane crossing varies by more than
       that, so only an exact check at the partition's pins could see it, and
       none is written
   * - top 15
     - a descriptor store written while nothing is pushed
     - the slot written is always empty and is overwritten by the real push on
       the same edge as before
   * - top 22, control 105
     - a receive core or an ingress held busy
     - keeps the root gate open, power only
   * - top control 100
     - ``drops != 0`` left out of the reframer's busy
     - redundant: ``drops`` is set only after a window was taken, when the core
       was busy, and the registered busy keeps the gate open for the edge that
       moves the count on

Layouts and sign-off
--------------------

The RTL step changed both levels' synthesis (the partition from 64,304 to 65,211
cells, the top's own from 33,686 to 33,719, as the sign-off size check counts them), so both layouts were built again
(``make signoff-layout-loden_lsw``) and both levels signed off again, each with
``--record``. The flow figures are the flow gate's, the sign-off figures each
run's worst over every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - P7, T10, S9, S10 (release 1.0)
     - P8, T11, S17, S18
   * - partition setup, hold in the flow
     - +26.47 ps, +16.22 ps
     - +34.39 ps, +15.93 ps
   * - top setup, hold in the flow
     - +24.56 ps, +9.65 ps
     - +16.72 ps, +9.45 ps
   * - partition setup, hold in sign-off
     - +34.6 ps, +15.7 ps (S9)
     - +40.5 ps, +15.7 ps (S17)
   * - top setup, hold in sign-off
     - +28.4 ps, +9.3 ps (S10)
     - +21.2 ps, +10.1 ps (S18)
   * - IR drop, partition and top (VDD)
     - 0.41%, 2.17%
     - 0.41%, 2.17%
   * - clock pin slew at TT, partition and top
     - 35.5 ps, 28.3 ps
     - 28.1 ps, 35.6 ps
   * - mutants caught, partition (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - mutants caught, top (all, control)
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - flat timing, setup at SS and hold at FF
     - +24.56 ps, +9.65 ps
     - +16.72 ps, +9.45 ps
   * - ``core_clk`` insertion at SS, skew at SS
     - 556.7 to 591.4 ps, 34.7 ps
     - 565.7 to 613.9 ps, 48.2 ps
   * - idle power ratio (partition alone)
     - 15.98% (16.64%)
     - 15.82% (16.45%)

From the reports::

    SIGNOFF PASS lsw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS loden_lsw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    PASS  mutants      2 of 2 items passed, 2528 s
            note: survivor 100 (control): rtl/lsw_reframer.v:676: 'drops != 2'd0' stuck at 0 in 'window_valid || frame_state == TAKE || frame_state == DROP || drain || word_valid || drops != 2'd0', in the logic of u_port7.u_rx_core.u_reframer.busy

S17 ran 55 min at 4 threads beside the own checks, and S18 111 min at 8
threads; its drc check (560 of the top's 2,800 windows) ended last, at 6,685 s,
after the timing audit at 5,398 s. S18's levels check read S17. The own checks
(``make -k own-checks``, ``make pin-check``, ``make scan-chains``,
``make formal-reframer``, ``make formal-crc``) passed on P8 and T11, and
``make handoff`` built all 42 views; the manifest in ``doc/`` is still the
release's.

Not done: the release bars (``--release``) on P8 and T11, ``make signoff`` from
a clean clone at this commit, and an exact check of an NFC pause at the
partition's pins.
