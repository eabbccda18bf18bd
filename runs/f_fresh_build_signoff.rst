S8 to S10: both levels rebuilt from an empty build folder and signed off
========================================================================

S8 was the partition's whole sign-off on P7 (``-D build=build/snap9``, four
threads, ``--record``): SIGNOFF PASS with 28 checks, setup +34.6 ps, hold
+15.7 ps. It stood on a build folder that the machine no longer holds, so both
levels were built again and signed off again.

Rebuild in a fresh checkout
---------------------------

``make -j3 signoff`` ran in a fresh checkout at commit ``f94fc51`` with an empty
``build/`` (the partition's layout had been started a few minutes earlier by
``make lsw_port-final lsw_port-views lsw_port-gds lsw_port-def`` in the same
checkout, and ``make signoff`` found it up to date). The flow is pinned at
eight threads, and the layouts came out as P7 and T10 had:

.. list-table::
   :header-rows: 1

   * - figure (``make flow-gate``)
     - P7 and T10 as first built
     - rebuild
   * - partition setup, hold
     - +26.47 ps, +16.22 ps
     - +26.47 ps, +16.22 ps
   * - top setup, hold
     - +24.56 ps, +9.65 ps
     - +24.56 ps, +9.65 ps
   * - partition whole sign-off (S8 and S9)
     - see below
     - every figure of ``report.json`` equal, so ``--record`` changed no row of
       ``runs/signoff.csv``

The partition took 5 min 46 s from synthesis to GDS, and the top under ten
minutes. The global router's final congestion report gives 1,992 tracks of
overflow for the partition and 111 for the top; the figures of 1,722 and 429
given for P7 and T10 before were not taken from that report line. Detailed
routing leaves no violation at either level.

S9: the partition's whole sign-off
----------------------------------

``signoff run signoff/lsw_port.toml -j 4 --record``, started by
``make signoff`` at 22:31, ended after 5,028 s with SIGNOFF PASS::

    PASS  lvs          7 of 7 items passed, 605 s
    PASS  crossings    8 of 8 items passed, 786 s
    PASS  slack        42 of 42 items passed, 1610 s
    PASS  bench        16 of 16 items passed, 1878 s
    PASS  coverage     3 of 3 items passed, 1943 s
    PASS  power        4 of 4 items passed, 3087 s
    PASS  ir           2 of 2 items passed, 3887 s
    PASS  drc          3 of 3 items passed, 4269 s
    PASS  clocks       16 of 16 items passed, 4637 s
    PASS  gatesim      24 of 24 items passed, 4853 s
    PASS  mutants      2 of 2 items passed, 5028 s
    SIGNOFF PASS lsw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +34.6 ps and hold +15.7 ps over every mode and corner, IR
drop 0.41%, clock pin slew 35.5 ps, 91.82 mW, 197.84 Gb/s a port, coverage
99.2% of lines and 97.8% of branches, mutants 26 of 30 and 18 of 20, die
21,947 um2. The surviving mutants are 14, 18, 25 and 26 (all) and 94 and 96
(control); 26 (``close_first`` for a cut frame) points at cut frames that the
partition's bench does not reach.

Own checks in the same ``make signoff``
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``, ``make flow-gate``, ``make pin-check``
     - pass (575 spine pins level in four pairs, 8,576 lane ports level)
   * - ``make flat-timing``
     - pass: func SS setup +24.56 ps, func FF hold +9.65 ps, ``core_clk``
       556.73 to 591.38 ps at SS, skew 34.65 ps (SS) and 32.29 ps (FF) over
       104,376 registers
   * - ``make gated-share``, ``make vt-share``
     - 99.27% of core flops gated; 0% SLVT at both levels
   * - ``make latency-sim``, ``make reset-sim``
     - pass (6, 4 and 1 cycles; RTL and netlists of both levels)
   * - ``make eqcheck-lsw_port``, ``make eqcheck-loden_lsw``
     - equivalent, RTL to synthesized and synthesized to final, both levels
   * - ``make scan-shift``
     - 22 of 22 chains, with the order of each top chain's partition chains
   * - ``make idle-power``
     - 15.98% (limit 18%), partition alone 16.64%

The top's mutants
-----------------

CI on commit ``1c9ec27`` ran the top's mutants on the RTL after its step after
the freeze and caught 25 of 30 (83.3%, bar 85%), against 26 of 30 in S5 before
that step changed the draw. The survivors were 4, 5, 13, 15 and 22. Two whole
runs of the top were stopped within their first quarter hour, the first once
the root clock gate check below was seen to stop the mutants check, the second
once the bench caught survivor 5; S10 (below) is the run after that.

* 22 holds one port's receive core busy, which only keeps its root clock gate
  open. A check in the top's workload that every port's gate stays closed
  through the idle window caught it in the RTL simulator (the gate was open in
  540 of 540 core cycles of the window with the busy signal forced), and all
  eight gates stayed closed in the unchanged design. The command's mutant runs
  build the bench against a flattened netlist in which the partitions' internal
  names do not resolve, so the check stopped the mutants check from running
  (``--only bench,mutants``, ``build/so-top-mut``: "Can't find definition of
  'u_port7'"), and it was taken out again.
* 5 holds bit 0 of port 7's synchronized transmit read pointer at 0. With the
  read pointer two rows into a group of four, the write side then sees it one
  row ahead, and a full FIFO takes one row too many, over the row that the lane
  side reads next. With the bit forced in the RTL simulator, the arbitration,
  bonding, errors, short_frames, xoff, reset_lane and workload runs passed: a
  monitor saw the FIFO hold eight rows, but never at that pointer with a row
  waiting. The arbitration run now sends four 1,024-byte frames from four inputs
  behind its slow output's short frames, which keeps port 7's FIFO full at one
  lane; with the bit forced it fails on a frame with a bad CRC at far end 7
  (bench seeds 1, 3, 5 and 6) or on a corrupt frame (seed 4), and the unchanged
  design passes at seeds 1 to 6. The mutants check alone on that bench
  (``--only bench,mutants``, ``build/so-top-mut2``) caught 26 of 30 (86.7%), with
  4, 13, 15 and 22 left.
* 15 writes the descriptor queue's next free entry on every cycle. That entry
  holds a live descriptor only when the queue is full, which the queue's size
  (one entry for every FIFO word) rules out, as its assertion states.
* 13 raises a port's pause for one core cycle when an XON arrives, and 4 moves a
  counter's updates by half a cycle; neither shows at the top's pins.

Survivors 4, 13, 15 and 22 stay, and are listed among the known weaknesses in
the release notes.

S10: the top's whole sign-off
-----------------------------

``signoff run signoff/loden_lsw.toml -j 8 --record`` on T10, at commit
``e5c2565`` (the flow inputs of ``f94fc51``, the bench of ``9a95aab``, an empty
pending list; a later commit changed one document while it ran), started at
00:09 and ended after 11,752 s with SIGNOFF PASS. The
levels check read S9's report::

    PASS  crossings    10 of 10 items passed, 384 s
    PASS  slack        42 of 42 items passed, 1259 s
    PASS  bench        24 of 24 items passed, 1271 s
    PASS  coverage     3 of 3 items passed, 1476 s
    PASS  gatesim      24 of 24 items passed, 1704 s
    PASS  power        12 of 12 items passed, 1862 s
    PASS  lvs          7 of 7 items passed, 2542 s
    PASS  ir           2 of 2 items passed, 3946 s
    PASS  mutants      2 of 2 items passed, 4097 s
    PASS  exceptions   3 of 3 items passed, 9195 s
    PASS  clocks       13 of 13 items passed, 9195 s
    PASS  constrained  19 of 19 items passed, 9198 s
    PASS  sdc          29 of 29 items passed, 9219 s
    PASS  drc          3 of 3 items passed, 11752 s
            note: the deck ran on 560 of the die's 2800 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS loden_lsw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +28.4 ps and hold +9.3 ps (func and shift, FF) over every
mode and corner of the top's own paths with the partitions by their views;
IR drop 2.17% on VDD (15.2 mV at ``u_port6``) and 2.01% on VSS, fed at the
bumps; 756.7 mW at TT in the workload; 197.53 Gb/s a port; coverage 99.1% of
lines and 98.2% of branches; mutants 26 of 30 and 16 of 20; clock pin slew
28.3 ps; die 277,766 um2 against the goal of 280,000. The audit is in
``b_top_audit.rst`` and the drop in ``e_top_ir.rst``.
