LODEN-LSW release notes
=======================

Release 1.1
-----------

Release 1.1 releases the layouts P8 and T11, which the whole runs S17
(``lsw_port``) and S18 (``loden_lsw``) signed off after release 1.0, with new
hand-off SDCs. The RTL and the testbenches are frozen at this release: a change
of function is made from here on as an ECO, with the RTL and bench changes as
patches under ``eco/`` applied to a copy.

Changes since 1.0
~~~~~~~~~~~~~~~~~

* RTL (commit ``8b85bb2``, the plan's "RTL freeze"): the reframer reports itself
  busy while ``link_up`` and its registered copy differ. Working through the
  surviving mutant 14 (the root clock gate held open) showed that a frame cut by
  a loss of lock soon after the link returned to an idle port was dropped
  without its ``evt_rx_drop`` count, because the discard ended only when the
  gate next opened. The partition's ``sleep`` run now cuts 24 frame pairs, and
  on the RTL of release 1.0 it fails in 6 of the 24 trials for each of 16 seeds.
* Bench runs: the partition's ``lane_reset`` run holds frames unpopped over a
  lane reset and checks that no XOFF follows (it catches mutant 25), and the
  far-end lane model can put idle blocks inside frames and NFC blocks into frame
  rows, which the top's ``errors`` run uses on every port (it catches control
  mutant 93).
* Every mutant that survived S15 and S16 was answered
  (``runs/h_after_release.rst``). 26 and 111 are proved equal by
  ``make formal-reframer`` and 107 by ``make formal-crc``.
* Hand-off SDCs: ``make handoff`` writes each level's constraints in plain SDC,
  one file a mode and corner, with each budget's reference register written
  out and each exception's reason as ``-comment``, so the views need no file of
  the sign-off command. ``make handoff-timing`` checks that each file, read
  with only the hand-off views, gives the figures of the project's own
  constraints (``runs/j_release_1_1.rst``). The flat SDC is no longer handed
  off.
* ``make flat-timing`` also reports the ``core_clk`` skew between registers on
  timed paths, apart from the root clock gates' enable checks.
* ``make congestion`` reports each global route of the route stage.

Signed off
~~~~~~~~~~

* ``lsw_port``: S17, SIGNOFF PASS, 28 checks, on P8. Release bars S19, SIGNOFF
  PASS, 29 checks, every recorded figure held.
* ``loden_lsw``: S18, SIGNOFF PASS, 29 checks, its levels check reading S17.
  Release bars S20, SIGNOFF PASS, 30 checks, its levels check reading S19,
  every recorded figure held (``runs/j_release_1_1.rst``).

The figures are in the README's targets table, each with its run.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* ``make -j3 signoff`` from a clean clone of the release commit has not been
  run. At commit ``7ff1b22``, which differs from the release only in the hand-off
  SDC writer, the worst-path and flat-timing reports and documents, it ended with status 0 after
  7,454 s with every figure of S17, S18 and the own checks.
* The hand-off SDCs' worst slacks in shift mode, and the top's output setup at
  FF, differ from the sign-off runs' by more than the parasitics explain; the
  differences are listed in ``runs/j_release_1_1.rst`` and not explained.
* Global route overflow into the detailed-routing reserve at both levels, and
  the unproved survivors, as in the README.
* The weaknesses below.

After release 1.1
-----------------

The two receive weaknesses that came from reading the RTL were each given a
directed partition run, kept as a patch to the bench under ``eco/``
(``make -j4 eco-run``, ``runs/i_receive_probes.rst``). Neither fails on the
released RTL at any phase that the pins can produce, and each fails on a
deliberate fault in a copy of the RTL. No ECO was made, since no run shows a
fault, and the known weaknesses below say what each run showed.

ECO 1 on release 1.1
--------------------

Four faults in the RTL of release 1.1 are mended at once, as RTL patches under
``eco/`` applied to a copy of the frozen RTL and as scripted edits of the
released routed databases, which give the layouts P11 (``lsw_port``, from P8)
and T14 (``loden_lsw``, from T11). ``runs/k_eco_1_1.rst`` gives each fault's
cause and runs, and the earlier rounds of edits (P9 and T12, P10 and T13),
which P11 and T14 replace. Each register that the ECO adds is a scan flop,
stitched into a chain of its own clock beside the register it is placed by.

* ``WORD_BITS`` now reaches the partitions (``eco/0003``), and the interface
  specification allows 256 bits alone, the only width at which its rules hold.
* The link level crossed to the core falls one lane cycle after the lane
  side's, and the core sees the link down only once the receive row FIFO has
  been empty for a cycle, so a frame whose separator arrives as
  ``phy_rx_ready`` falls is forwarded (``eco/0004``). So a loss of alignment
  for one lane cycle no longer cuts a frame being sent or ends a pause, and a
  longer one does not while the core still reads the rows received before it
  (interface specification, "Block lock, bonding and idles").
* A core reset alone keeps every port's lane count, so links at one, two or
  four lanes stay up through it (``eco/0005``).
* ``ahb_hreadyout`` and ``ahb_hresp`` take the bus reset at an ``hclk`` edge,
  and an ERROR whose first cycle was given keeps its second (``eco/0006``).
  No timing path runs from a reset pin to an output port any more
  (``make eco-reset-paths``).
* Each fault has a bench run that fails on the released RTL and passes on the
  mended one (``make -j4 eco-run``); the sign-off configurations of the ECO
  (``signoff/LEVEL_eco.toml``) list them as extra runs.

* A fifth top run, ``lane_reset_link`` (``eco/0011``), lane-resets each port with
  frames waiting and checks that the port sends no frame block before its own
  receiver is aligned again; it covers the reset value of the ECO's lane-side
  link register.

Both levels after the ECO are signed off: S27 on P11 (SIGNOFF PASS, 29 checks)
and S28 on T14 (SIGNOFF PASS, its levels check reading S27). Flat timing over
P11 and T14 meets every mode and corner (``make eco-flat-timing``), every scan
chain of both levels shifts and only the reset synchronizer stages are without
scan (``make eco-scan-shift``), the idle power ratio is 15.83%, and the mended
RTL is proved equal to each level's final netlist (``make eco-eqcheck-LEVEL``).
The layouts are made by ``make eco-layout`` with the scripts of commit
``05e23d8`` and signed off by ``make eco-signoff`` (``signoff/LEVEL_eco.toml``,
run names ``lsw_port-eco`` and ``loden_lsw-eco``). ``make eco-handoff`` writes
the hand-off views of P11 and T14 into ``build/eco-handoff``; ``make handoff``
still writes those of P8 and T11.
These steps are not part of CI or of ``make signoff``, which still build and
sign off the released RTL.

Release 1.0
-----------

LODEN-LSW is the eight-port lane-bonding packet switch of the cluster
interconnect chip: the top ``loden_lsw`` with eight hardened ``lsw_port``
partitions in four mirrored pairs around the spine, in ASAP7 at 1.35 GHz, with
64 register-file macros. The version is in ``VERSION``.

Contents
~~~~~~~~

* RTL (``rtl/``, one module per file, ``WORD_BITS`` = 256), frozen at commit
  ``7210e4f`` with one step after the freeze (commit ``b46374a``, the plan's
  "RTL freeze").
* The interface specification, the plan, the design review and the
  integration notes (``doc/``), and the protocol models (``model/``).
* Testbenches of both levels, the far-end lane model and the reference model
  (``tb/``), and the project's own checks (``scripts/``, ``tests/``).
* Constraints of both levels by mode, the flat constraints of both levels as
  one netlist, and the views' constraints (``constraints/``).
* The flow settings and layout scripts of both levels (``flow/``), with the tool
  commands in ``tools/``.
* The sign-off configurations, the locked limits and the pending list
  (``signoff/``).
* The hand-off views, built by ``make handoff`` into ``build/handoff/`` and
  listed with their sizes and SHA-256 sums in ``doc/handoff_manifest.txt``:
  for ``lsw_port`` LEF, Liberty at SS, TT and FF, GDS, final netlist, SPEF per
  corner and SDC per mode; for ``loden_lsw`` LEF, Liberty at SS and FF, GDS with
  the partitions merged, final netlist, SPEF per corner, SDC per mode, the flat
  SDC and the bump file. The integration notes say what each view is for and
  what it leaves out.

How to rebuild
~~~~~~~~~~~~~~

With the machine's tools (``tools/README.rst``), ``$FLOW_HOME`` and the sign-off
command on the path, and ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   make -j3 signoff          # both layouts, a recorded whole sign-off of each, and every own check
   make release              # the release bars at both levels, each into build/release/LEVEL
   make handoff              # every hand-off view with its manifest
   make handoff-manifest     # copies the manifest of a clean tree into doc/

The flow runs at a fixed eight threads, so its layouts repeat: built again in a
fresh checkout, both levels gave the same flow figures and the partition's
sign-off every figure of the run before (``runs/f_fresh_build_signoff.rst``).
``bash .ci/run`` is the continuous integration.

Signed off
~~~~~~~~~~

Both levels gave SIGNOFF PASS from whole runs of the sign-off command on the
layouts P7 and T10, recorded in ``runs/signoff.csv``: ``lsw_port`` in S9 (28
checks, repeated from a clean clone by S12) and ``loden_lsw`` in S10 (29
checks, its levels check reading S9). The release bars passed at both levels:
S11 on T10 (30 checks) and S13 on the partition layout of S12 (29 checks),
each holding every recorded figure (``runs/g_release.rst``); S16 ran the top's
again (30 checks) on both layouts built once more, after the partition's whole
run S15 on the same layout, and its report was kept. ``make signoff``
from a clean clone at commit ``a3154e0`` rebuilt both layouts with the same
flow figures, repeated both whole runs (S12 and S14, SIGNOFF PASS with every
recorded figure unchanged) and the own checks, and ended with status 0. The
figures are in the README's targets table, each with its run, and the records
in ``runs/``. The statement of work's acceptance figures at this release: flat
timing over both levels met in func and shift at SS and FF (setup +24.56 ps,
hold +9.65 ps), ``core_clk`` insertion 556.7 to 591.4 ps and skew 34.7 ps at SS,
and the idle power ratio 15.98% (partition alone 16.64%) against 18%.

Open items
~~~~~~~~~~

* The weaknesses below.

After release 1.0
-----------------

The commits after the release change the RTL in one step and the benches, so
both levels were built and signed off again. These are not a release: the
release bars have not been run on them, and ``VERSION`` and
``doc/handoff_manifest.txt`` still describe release 1.0.

* RTL (commit ``8b85bb2``, the plan's "RTL freeze"): the reframer reports itself
  busy while ``link_up`` and its registered copy differ. With the root gate
  closed at the link's return, a frame cut by a loss of lock soon after its start
  was dropped without its ``evt_rx_drop`` count.
* Benches: the partition's ``sleep`` run cuts 24 frame pairs by a loss of lock
  (it fails on the RTL of the release), and its ``lane_reset`` run holds frames
  unpopped over a lane reset and checks that no XOFF follows. The far-end lane
  model can put idle blocks inside frames and NFC blocks into frame rows, which
  the top's ``errors`` run uses on every port.
* Layouts P8 and T11, whole sign-off runs S17 (``lsw_port``) and S18
  (``loden_lsw``), each SIGNOFF PASS; the figures are in the README's targets
  table and ``runs/h_after_release.rst``.

Known weaknesses
----------------

These were found by probes, bench runs, mutants or reasoning and are not mended
at this commit.

Design
~~~~~~

* The two CRC units (the receive check and the transmit generator) each hold
  their own copy of the 256-bit XOR matrix and the 32 x 32 loop matrix
  (2,087 and 3,156 cells, "Cell count by unit" in the plan).
* The reframer's discard ends at the link's return in a branch that is skipped
  when a window is taken in the cycle in which ``link_up`` rises. No run can
  reach that cycle from the pins: the first row after the return reaches the
  reframer at least 3 core cycles after the rise, through the row FIFO's
  synchronizers (``link_return`` in ``make eco-run``, 160 trials, every phase
  from 3 to 19 cycles but 9 and 16, ``runs/i_receive_probes.rst``, measured
  on the RTL of release 1.1, whose rise of the link level the ECO keeps). The
  branch is a latent hazard for a faster core clock, not a fault at the
  specified clocks.
* ``WORD_BITS`` is allowed at 256 alone. At 128 bits an eight-lane row is read
  in four windows of two lanes while a row arrives every 3.456 core cycles, the
  ingress FIFO's marks assume a longest frame of 64 words, and the window rule
  differs from the specification's; no other width was tried.
* The partition's hold after the ECO is +11.0 ps (S27), on the scan path that
  the ECO gives chain 3 from the link synchronizer to the next scan flop
  through one buffer.
* By the top's own bench alone, without the ECO's extra runs, the top's
  mutants figure after the ECO is 83.3%, since survivor 19 is caught only by
  the extra run ``lane_reset_link``. The sign-off command counts only the
  design's own bench at a release, and no release run of the ECO was made.
* The row FIFOs hold their rows in flops without clock gates of their own, so
  each row bit holds through a multiplexer (about 4,200 hold multiplexers in
  each FIFO).
* The partition's global route overflows (1,374 tracks in P8's main route,
  1,150 into detailed routing; 1,992 and 1,722 on P7) in the receive
  half, where the reframer's slot multiplexers gather three lanes each; only
  detailed routing clears it. A narrower fix needs the reframer's window order
  changed in the RTL. The top's global route overflows at the spine's crossbar
  (414 tracks in T11's main route, 1,399 into detailed routing; 111 and 429 on
  T10). Both figures count against the capacity less the 25% held back for
  detailed routing; every overflowing gcell edge still has free tracks after
  each route (``make congestion``).
* The scan chains are unbalanced: the partition's lane chain holds 9,720 flops
  on P11 against 2,960 or 2,961 in each core chain (9,719 and 2,960 on P8), so
  its shift time is set by one chain. The two stages of each reset
  synchronizer have no scan.
* The transmit loss bound of a lane reset (95 blocks) is checked by the bench
  but not driven near its worst case.
* The sign-off command's drc check draws the deck on a sample of each level's
  windows (50 of the partition's 247 windows in S9, 560 of
  the top's 2,800 in S10), so the rest of each GDS is checked only by the
  router's own rules.

Verification
~~~~~~~~~~~~

* Mutants that the benches do not catch in S17 and S18: partition 14, 18, 26
  and the controls 94 and 111; top 4, 13, 15, 22 and the controls 100, 105 and
  107. ``runs/h_after_release.rst`` gives the answer to each. 26 and 111 are
  proved equal to the reframer at its word outputs by ``make formal-reframer``,
  and 107 equal to the transmit CRC unit at its outputs by ``make formal-crc``,
  each with a control that must fail. The others are not proved equivalent; of
  these, 13 (an NFC pause moved by one core cycle) would need an exact check
  at the partition's pins, which is not written.
* The partition's bench does not use the far-end model's idle blocks inside
  frames; only the top's ``errors`` run does.
* An XOFF request that a real mark raises while the receive row FIFO's read
  side is in reset was suspected to outlive its cause. ``xoff_reset`` in
  ``make eco-run`` sweeps the lane reset over every core cycle from 16 before to
  32 after the mark (392 trials) and finds that the request ends as the
  interface specification says: it stands only while the words that raised it
  remain, and XON follows within its bound. It is taken off this list. The
  row-FIFO term of the marks cannot be raised in that run, since the row level
  is held at 0 in reset and never exceeds one row at the specified clocks.
* The ECO's runs have limits of their own. ``bus_reset_edge`` allows 1 ps
  between a change of ``ahb_hreadyout`` or ``ahb_hresp`` and an ``hclk`` rise,
  which holds only in zero-delay simulation. ``core_reset_lanes`` reads
  PORT_STATUS every 60 to 80 ns, so a shorter loss of alignment would be seen
  only by its per-cycle check of NR in the idles, and its drop counts are
  bounds, not a count for each frame. ``separator_ready`` needs a far end that
  sends no clock-compensation rows during the run. The 128-bit ``word_bits``
  run stands only in ``make eco-run``, since the sign-off command builds the
  default width.
* The bound on a loss of alignment that the core does not see (up to 48 core
  cycles at eight lanes, interface specification, "Block lock, bonding and
  idles") is read from the RTL and not simulated: no run loses alignment for
  two lane cycles or more while rows wait in the receive row FIFO.
* The row-FIFO term of the XOFF marks (``row_level`` at ``ROW_MARK``) is not
  reached at the specified clocks, since the receive row FIFO never held more
  than one row in any partition run.
* No bench checks that the root clock gates close: a check in the top's
  workload did, in the RTL simulator, but the sign-off command's mutant runs
  build the bench against a flattened netlist where the partitions' internal
  names do not resolve, so it was taken out. The idle power ratio is the only
  measure of the gates' closing.
* The benches' resets are shorter than the 32 lane cycles that the interface
  specification asks for, pins start at 0 with no falling edge, the link-up
  bound that the benches wait for is about four times a typical bring-up, and
  the far-end lane model does not cover every behaviour that the specification
  allows a far end.
* The simulator exits with status 0 when a bench fails, since the fail task
  ends with ``$finish``; the scripts read the bench's own PASS and FAIL lines.
* The four-state reset check (``make reset-sim``) starts from unknown registers
  with quiet inputs and checks only that the outputs are known after reset
  (data outputs read with a valid bit are exempt); it does not look at internal
  state or at a start under traffic.
* The reset-ordering proof of the row FIFOs covers the marked row only and the
  nominal clock ratio.
* The pin alignment check compares positions only; it does not check that a
  lane wire is straight, and every lane port passes a buffer in the 14 um strip.
* The top's scan flush uses a behavioural partition whose chains are delays of
  the traced lengths, so the partitions' own flops are flushed only by the
  partition's run, and the expected lengths come from the netlist under test.
* The unit colouring of the placement pictures is inferred from instance names.

Hand-off and timing
~~~~~~~~~~~~~~~~~~~

* Synthesis and the timing views and LEF follow their inputs' content, so a
  checkout that renews only the files' dates builds nothing again. The flow's
  stages after synthesis follow their own databases by date and not the
  level's flow configuration or hook scripts: after a change there, make does
  not notice it, and the stage is run again by removing its database. The
  hand-off GDS, netlist and SPEF follow the final database by date.
* The GDS files carry their write time, so their SHA-256 sums in the manifest
  change with every build and a rebuilt GDS can be told from the released one
  only by size and sum; its content beyond the dates has not been compared.
* Each hand-off SDC fixes the budgets' reference registers that the flow's
  extraction gives at its corner. Read with another extraction (the sign-off
  command's own), the register nearest the mean can be another one, which moved
  the partition's port slacks by up to 1.6 ps. In shift mode the hand-off SDCs'
  worst slacks are not comparable with the sign-off command's items, which name
  the functional paths there, and the top's output setup at FF differs by
  150 ps from S18's; neither is explained.
* The flat SDC of both levels as one netlist is not handed off in plain form,
  so chip integration times the switch through the partition views or with the
  project's own ``make flat-timing``.
* The register files' GDS cells are empty (the kit has no layout for them), and
  neither level's LEF carries antenna data or power.
* The flat SDC bounds the clock-pair crossings without scoping them to one
  instance, drops the partition's own uncertainty and derates in favour of the
  top's, reads a fixed list of files, and gives STA-3440 warnings on module
  pins.
* The top's drop analysis feeds each partition's current at the centre line of
  its M6 pins, and the top's grid was tuned against that feed.
