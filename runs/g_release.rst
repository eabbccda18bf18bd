S11 to S16: the release bars, and make signoff from a clean clone
=================================================================

The top's release bars (S11) were run on the layouts P7 and T10 that
``make signoff`` had built at commit ``f94fc51`` from an empty build folder,
and that S9 and S10 had signed off. The partition's (S13) were run on the same
layout built again by ``make signoff`` at commit ``a3154e0``. S16 ran the
top's release bars again on layouts built once more, after S15 had signed off
the partition, so that the report of a top release run is kept. A release run
holds its figures to the record in ``runs/signoff.csv`` and allows nothing on
the pending list, which is empty.

S11: the top's release bars
---------------------------

``signoff run signoff/loden_lsw.toml -j 8 --release --out
build/release/loden_lsw`` ran on T10 (with P7 in it), with S9's partition
report in place for the levels check:

.. code-block:: text

   SIGNOFF PASS loden_lsw: 30 passed (n/a: frozen, antenna, rebuilt, faults)

It took 11,615 s at eight threads and exited with status 0. The record check
held 20 of 20 recorded figures; bench and gate-level runs passed 24 of 24 each;
the mutant draw caught 26 of 30 and 16 of 20 controls with the same survivors
as S10 (4, 13, 15, 22); the levels check read S9's report and passed; both
goals passed. The drc check drew 560 of its 2,800 windows and judged them
clean (the 472,896 markers of the kit's own 17 rules that it counts are not
judged by it). The timing audit's groups ended at 9,862 s (exceptions and
clocks), 9,865 s (constrained) and 9,901 s (sdc) from the start of the run, and
ir at 4,374 s.

The run's folder did not outlive the machine that ran it: the figures above were
read from its report and log at the end of the run, and no excerpt of the
report file itself was kept.

make signoff in one command from a clean clone
----------------------------------------------

``make -j3 signoff`` ran once, uninterrupted, in a fresh clone of commit
``a3154e0`` with an empty ``build/``, on a machine that had built nothing of
the project before. It built both layouts from synthesis to GDS and views (the
partition in 8 minutes, the top in 11 more), then ran the partition's whole
sign-off (S12, four threads), every own check beside it, and the top's whole
sign-off (S14, eight threads) once S12 had passed. Every step ended with status 0:

.. code-block:: text

   SIGNOFF PASS loden_lsw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: layout-lsw_port exit 0
   make signoff: layout-loden_lsw exit 0
   make signoff: run-lsw_port exit 0
   make signoff: run-loden_lsw exit 0
   make signoff: own-checks exit 0
   exit 0 after 15279 s

S14 gave setup +28.42 ps (func, SS), hold +9.33 ps (func, FF), IR drop 2.17%
and 197.53 Gb/s a port, each as in S10, and ``--record`` changed no row of
``runs/signoff.csv``. Its levels check read S12's report and passed, its
timing audit ended at 8,616 s and drc at 10,304 s, and its mutant draw caught
26 of 30 and 16 of 20 controls with the survivors 4, 13, 15 and 22.

Both levels repeated the flow figures of P7
and T10 (the flow gate lines in the table below), and S12 every recorded
figure of S9.

S12 gave

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 4179 s
   PASS  mutants      2 of 2 items passed, 4488 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lsw_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S12 gave setup +34.551 ps (func, SS), hold +15.73 ps (func, FF), IR drop
0.413% and 197.84 Gb/s a port, each as in S9, so ``--record`` changed no row
of ``runs/signoff.csv``. The mutant draw caught 26 of 30 and 18 of 20 controls,
as in S9, with one difference in the control set. Mutant 96
(``window_lost`` inverted when a window loads) survived in S9 and was proved
equivalent in S12, so the draw took mutant 111 in its place, which survived.
Mutant 111 holds ``ring_last[tail]`` at 1
inside ``!ring_last[tail]`` in the reframer's drained-word write enable, so
every word is written only if it holds more than the four CRC bytes. The
reframer closes a word before a frame's last only when the word is full (32
bytes), and the word that closes a frame carries the last flag, so by reading
of the closing branches the mutant changes no word's write enable.
``make formal-reframer`` now proves it: the reframer with that term held is
equal to the reframer at its word outputs from reset (PDR, 39 s when first run alone), and a
control copy with the whole term held at 1 fails at step 5 on the write
enable, as it must. The same line with the whole term held at 1 (a frame's
last word written even when it holds only CRC bytes), which is a different
mutant, was run by hand in the simulator on the twelve bench runs of the
partition: ten failed on frame length (the workload's 1,024-byte frames end
in a word that holds only the CRC) and ``sleep`` and ``tx_cut`` passed.

A first ``make -j3 signoff`` at the same commit, on the machine before this
one, built the same layouts, gave the own checks' figures of the table below
and a whole partition run with S12's result and figures, but the machine was
replaced while its top run was going, and its folders went with it. That
attempt is not counted here.

S13: the partition's release bars
---------------------------------

``signoff run signoff/lsw_port.toml -j 4 --release --out
build/release/lsw_port`` ran in the same clone on the partition layout of that
``make signoff``, beside S12 and the own checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 2221 s
   PASS  gatesim      24 of 24 items passed, 3708 s
   PASS  mutants      2 of 2 items passed, 4319 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lsw_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 4,938 s at four threads and exited with status 0. The record check
held 24 of 24 recorded figures. The mutant draw caught 26 of 30 and 18 of 20
controls with the survivors of S9 (14, 18, 25, 26; controls 94 and 96).

S15 and S16: the top's release bars again, with the report kept
----------------------------------------------------------------

On a new machine with an empty ``build/``, ``make signoff-layout-loden_lsw``
built both layouts again from synthesis to GDS, views and DEF at commit
``fd2f0a6`` (both levels in 5 min 42 s on this machine). ``make flow-gate``
gave the figures of P7 and T10: partition setup +26.47 ps and hold +16.22 ps,
top +24.56 ps and +9.65 ps, 0 router DRC. The sign-off inputs (RTL, bench,
constraints, ``signoff/``) are the same at ``5f8d08b``, the commit that the
tree held for most of both runs.

S15 is the partition's whole run on that layout, without ``--record``, so that
its record check held its figures to ``runs/signoff.csv``; the top's levels
check reads its report. ``signoff run signoff/lsw_port.toml -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  drc          3 of 3 items passed, 2001 s
   PASS  gatesim      24 of 24 items passed, 2245 s
   PASS  mutants      2 of 2 items passed, 2532 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lsw_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It exited with status 0 after 2,548 s. The mutant draw left the survivors of
S12: 14, 18, 25 and 26, and the controls 94 and 111.

S16 followed it. ``signoff run signoff/loden_lsw.toml -j 8 --release --out
build/release/loden_lsw``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 807 s
   PASS  ir           2 of 2 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 2888 s
   PASS  clocks       13 of 13 items passed, 4333 s
   PASS  exceptions   3 of 3 items passed, 4333 s
   PASS  constrained  19 of 19 items passed, 4333 s
   PASS  sdc          29 of 29 items passed, 4343 s
   PASS  drc          3 of 3 items passed, 5550 s
           note: the deck ran on 560 of the die's 2800 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS loden_lsw: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It exited with status 0 after 5,553 s at eight threads. Its report gives setup
+28.422 ps (func, SS), hold +9.33 ps (func, FF), IR drop 2.171% (15.2 mV),
197.53 Gb/s a port, 99.14% of lines and 98.20% of branches, and mutants
caught 86.7% (26 of 30) and 80% of controls (16 of 20), with the survivors of
S10, S11 and S14: 4, 13, 15 and 22, and the controls 93, 100, 105 and 107.
Every figure is as in S11, and the timing audit ended at 4,343 s from the
start where S11's had ended at 9,901 s on the slower machine.

Continuous integration
----------------------

``bash .ci/run`` ran in another fresh clone of ``a3154e0`` with an empty home
folder, beside the runs above:

.. code-block:: text

   PASS signoff-lsw_port (230 s)
   PASS signoff-loden_lsw (700 s)
   PASS formal-reframer (32 s)
   PASS flow-lsw_port (363 s)
   PASS pin-check (25 s)
   PASS flat-timing (625 s)
   21 passed, 0 failed

It took 3,282 s and exited with status 0 (six of its 21 step lines shown).

The project's CI ran the same command on commit ``fd2f0a6`` and passed, in
3,187 s; its log is not kept here. ``bash .ci/run`` ran again in a fresh clone
of ``5f8d08b`` (the commit that made the hand-off views follow their inputs'
content) with an empty home folder, on the machine of S15 and S16 above and
beside S15:

.. code-block:: text

   PASS signoff-lsw_port (178 s)
   PASS signoff-loden_lsw (346 s)
   PASS formal-reframer (22 s)
   PASS flow-lsw_port (166 s)
   PASS pin-check (11 s)
   PASS flat-timing (354 s)
   21 passed, 0 failed

It took 1,726 s and exited with status 0 (six of its 21 step lines shown).

Once more in a fresh clone of ``51757f6``, the commit that makes synthesis
follow its inputs' content, with an empty home folder:

.. code-block:: text

   PASS signoff-lsw_port (178 s)
   PASS signoff-loden_lsw (331 s)
   PASS formal-reframer (20 s)
   PASS flow-lsw_port (159 s)
   PASS pin-check (11 s)
   PASS flat-timing (284 s)
   21 passed, 0 failed

It took 1,622 s and exited with status 0. Its flow gate steps gave the
figures of P7 and T10 (partition setup +26.47 ps and hold +16.22 ps, top
+24.56 ps and +9.65 ps, 0 router DRC).

And in a fresh clone of ``8ac726f``, which adds ``make formal-crc`` as a step:

.. code-block:: text

   PASS signoff-lsw_port (181 s)
   PASS signoff-loden_lsw (330 s)
   PASS formal-reframer (18 s)
   PASS formal-crc (10 s)
   PASS flow-lsw_port (149 s)
   PASS pin-check (11 s)
   PASS flat-timing (310 s)
   22 passed, 0 failed

It took 1,643 s and exited with status 0, with the same flow gate figures.
At ``1e27989``, after the proof's harness and make target were tidied, it
passed 22 of 22 again in 1,639 s (``formal-crc`` 11 s), with the same flow gate
figures.

Survivor proofs
---------------

``make formal-crc`` proves the top's control survivor 107 (S10, S11, S14 and
S16) equivalent at the transmit CRC unit's outputs: ``data_held`` passed (PDR,
10 s) and the control, which loads the state loop in every cycle, failed on
``out_crc`` at step 9. Given the control's copy in place of the mutant, the
proved task failed at step 1, on the invariant that holds the state loop equal.
The proof needs the inductive invariant written out in the harness: without it
PDR had not ended after 25 minutes, nor k-induction in yices after 15.

Own checks
----------

The own checks of the same ``make signoff`` gave the figures of the README.

.. list-table::
   :header-rows: 1

   * - own check
     - ``make signoff`` at ``a3154e0``
     - README (P7 and T10)
   * - ``make flow-gate``, setup and hold
     - partition +26.47 ps, +16.22 ps; top +24.56 ps, +9.65 ps; 0 router DRC
     - the same
   * - ``make flat-timing``, func SS setup and FF hold
     - +24.56 ps, +9.65 ps
     - +24.56 ps, +9.65 ps
   * - worst setup and hold over a partition pin
     - +66.22 ps, +29.41 ps
     - +66.22 ps, +29.41 ps
   * - ``core_clk`` insertion at SS, skew at SS and FF
     - 556.73 to 591.38 ps, 34.65 ps, 32.29 ps over 104,376 registers
     - the same
   * - ``make idle-power``
     - 15.98% (partition 7.845 of 47.140 mW, top 5.400 of 49.418 mW)
     - 15.98%, partition alone 16.64%
   * - ``make gated-share``, ``make vt-share``
     - 99.27%, 0% SLVT at both levels
     - the same
   * - ``make scan-shift``
     - 22 of 22 chains, each top chain's four partition chains in order
     - the same
   * - ``make latency-sim``
     - 6, 4 and 1 cycles
     - the same
   * - ``make check-floorplan``, ``make reset-sim``, ``make eqcheck-LEVEL``
     - pass
     - pass
   * - ``make pin-check`` (not one of the own checks; the step of the same name
       in the CI run above)
     - pass (the CI run's step, in its own clone of ``a3154e0``)
     - pass: 575 spine pins level in each of four pairs, 8,576 lane ports level
