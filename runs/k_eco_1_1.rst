ECO 1 on release 1.1: word width, link loss, lane count, bus reset
=================================================================

Four faults were found in the RTL of release 1.1, three of them at the top's
pins and one a timing hazard. The RTL is frozen, so all four are mended at once
as one ECO: RTL and bench patches under ``eco/`` applied to a copy, and edits
scripted on the released routed databases P8 and T11. The first round gave the
layouts P9 and T12, whose partition edit broke a scan chain and whose top missed
flat timing by 0.44 ps; the second round, from the same databases, gives P10
and T13, which this record ends with.

Faults and mends
----------------

WORD_BITS at the partitions (``eco/0003``)
  The top instantiated the eight partitions without passing ``WORD_BITS``, so
  at 128 bits the upper half of every word and of every length was cut at the
  partition pins. The top now passes it. At 256 bits this changes no gate. With
  the parameter passed, 128 bits still breaks the specification (an eight-lane
  row is read in four windows of two lanes while it arrives every 3.456 core
  cycles, and the ingress FIFO's marks assume a longest frame of 64 words), so
  the interface specification now allows 256 bits alone.

A separator at the loss of link (``eco/0004``)
  The row holding the last separator before a loss of lock is written in the
  last aligned lane cycle, and the lane side's link level falls at the same lane
  edge as the row FIFO's write pointer moves. The two crossed in synchronizers
  of their own, so the reframer could see the link down before the row, and cut
  a frame that had ended. The level that crosses now falls one lane cycle after
  the lane side's (it rises at once, as before), and the core sees the link
  down only once the receive row FIFO has been empty for a cycle, so rows that
  the reframer is still behind on are taken first.

Lane count in a core reset (``eco/0005``)
  The core's copy of the configuration returned to eight lanes during a core
  reset, and each partition copies its lane count while disabled, so ports at
  one, two or four lanes sent on all eight and lost their links. The copy now
  keeps the lane counts through a core reset alone. A second synchronizer of
  ``hclk``'s ready bit, which a core reset does not clear, tells a fabric reset
  from a core reset.

The bus outputs in a fabric reset (``eco/0006``)
  ``ahb_hreadyout`` and ``ahb_hresp`` took the synchronized bus reset, which
  the pin clears asynchronously, so they could change between ``hclk`` edges,
  and an ERROR could end after its first cycle. The response now takes the
  reset from a register at the next edge, and an ERROR whose first cycle was
  given keeps its second. ``make eco-reset-paths`` finds two timing paths from
  ``hresetn`` to output ports on T11 (``ahb_hreadyout``, ``ahb_hresp``) and
  none on T12. The top's crossing entry for the reset pins now names its
  endpoints.

The first form of the link mend ORed the FIFO's empty flag into the link level
without a register. It passed the bench runs, but the partition's flow setup
slack fell from +34.39 to -118.91 ps, because the link level feeds the
reframer's deepest paths. Registering the flag alone kept timing but failed the
separator run at phase 0, which showed that the pointer and the level change at
the same lane edge; the lane-side register closed that.

The mend has a second effect, which the interface specification ("Block lock,
bonding and idles") now states: since the level that crosses is the lane
side's link ORed with its value one lane cycle before, a loss of alignment for
one lane cycle never reaches the core, so a frame being sent is not cut and a
pause stands. On the RTL of release 1.1 both followed the older text (the frame
was cut and counted in DROPS, the pause cleared). No data is lost: the frame
reaches the far end whole. The bound of a longer hidden loss is read from the
RTL, not simulated: the core's link stays up while ``rows_held`` is set, that
is until the receive row FIFO has been read empty; the FIFO holds eight rows,
the reframer takes one window of three lanes a cycle unless its output words
are full (``filled`` = 3, after which a word drains in the next cycle, and one
window adds at most two words), so a row of eight lanes takes at most six core
cycles and eight rows 48. The link level and the FIFO's write pointer each
cross through two core-clock stages, so the bound holds to within a core cycle
or two.

Bench runs
----------

Each fault has a run, kept as a bench patch (``eco/0007`` to ``eco/0010``, with
the far-end model's bonding rows in ``eco/0000``). ``make -j4 eco-run`` builds
both benches and the top at 128 bits, and runs every ECO run for seeds 1 to 4;
``ECO_RTL=released`` applies the bench patches alone.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - released RTL
     - mended RTL
   * - ``word_bits`` at 128 bits
     - top, built at 128
     - fails 4 of 4: 73 of 88 frames wrong (bytes 16 to 31 of a 32-byte frame zero)
     - 4 of 4 pass
   * - ``word_bits`` at 256 bits
     - top
     - 4 of 4 pass
     - 4 of 4 pass
   * - ``separator_ready``
     - partition
     - fails 4 of 4: at phase 0 the frame is not forwarded and counted as a drop
     - 4 of 4 pass (18 trials each, phases -4 to +4, and the first frame after the return)
   * - ``core_reset_lanes``
     - top
     - fails 4 of 4: 134 to 138 failed checks (NR in idles, blocks beyond the lane count, links down)
     - 4 of 4 pass
   * - ``bus_reset_edge``
     - top
     - fails 4 of 4: 30 failed checks (outputs changing between edges, an ERROR ended after one cycle, a counter access at reset exit answered ERROR)
     - 4 of 4 pass (18 trials each)
   * - ``link_return``, ``xoff_reset``
     - partition
     - 4 of 4 pass
     - 4 of 4 pass
   * - ``lane_reset_link`` (``eco/0011``, for the ECO's own register)
     - top
     - 4 of 4 pass
     - 4 of 4 pass; fails 4 of 4 with mutant 19 as an RTL patch on the mended RTL

Lines from the released runs::

   CHECK FAIL 4099.6 ns: word_bits frame of 32 bytes from port 4 to port 0: byte 16 is 00, expected da
   CHECK FAIL 3098.8 ns: separator_ready trial 4 (150 bytes, phy_rx_ready low from phase 0, 1 idle rows after the bonding row): frame not forwarded
   ... port 0 sends idles with NR on lane 0
   CHECK FAIL 319.5 ns: bus_reset trial 0 (first wait state of a counter read, hresetn falls 0.70 ns after the hclk rise): ahb_hreadyout or ahb_hresp changed at 316.863 ns, 0.700 ns after the hclk rise

The sign-off command allows twelve runs a bench and builds only the default
width, so the ECO's sign-off lists ``separator_ready``, ``word_bits``,
``core_reset_lanes``, ``bus_reset_edge`` and ``lane_reset_link`` as extra runs, and the 128-bit run
stands only in ``make eco-run``. ``link_return`` and ``xoff_reset`` read signals
inside the design, so they stay out of the sign-off copy
(``make eco-signoff-src``).

Edits on the released layouts
-----------------------------

``make eco-layout`` synthesizes the mended RTL as the flow does, finds the nets to
change in the released netlists by their logic function
(``scripts/eco_patch.py``), and compares the edited netlist with the new
synthesis at every register's next state (through its clock gates), every macro
input and every output over random states. The edits are then applied to the
released ``5_2_route.odb``, the new cells are legalized with every other cell
locked, the changed nets are routed again, and the flow's finishing steps write
the final views.

The partition's edit is written out: the new lane-side link register and its
gate, the registered FIFO state, and a NAND in place of the inverter after the
link synchronizer. At the top each register or output that differs takes the
fan-in cone of the new synthesis, a clock gate whose registers now take another
enable gets it, and gates left without loads are removed. The two levels were
made by the scripts of different commits.

.. list-table::
   :header-rows: 1

   * - level
     - scripts at
     - endpoints differing before / after the edits
     - cells added
     - cells removed
     - nets routed again
     - router violations
     - flow setup / hold
   * - ``lsw_port`` (P9 from P8)
     - ``90b184e``
     - 49 / 0 (8 x 64 states, ``scan_mode`` held at 0)
     - 5
     - 1
     - 14
     - 0
     - +16.46 ps / +15.94 ps (P8 +34.39 / +15.93)
   * - ``loden_lsw`` (T12 from T11)
     - ``08e794f``
     - 30 / 0 (16 x 64 states)
     - 173 (104 copied, 69 repair buffers)
     - 158
     - 439
     - 0
     - +20.44 ps / +21.24 ps (T11 +16.72 / +9.45)

The top took three rounds:

* The first copied gates at the drive that synthesis gave them. The sign-off
  command's electrical check failed on 11 pins at SS (0.7055 ns of slew against
  0.32 ns at ``eco_cone_3/B``, on a released net that the edits loaded), while
  slack passed. The top's round now runs ``repair_design`` with every released
  cell held, and every released net but the edited ones. Holding only the cells
  had let it buffer released nets far from the ECO. The partition's round skips
  the repair: its new nets passed electrical without it.
* The second renamed sixteen lane-count registers with their brackets
  unescaped, so the sign-off command's parasitics named pins that its netlist
  lacks, and power and ir stopped. Names now keep the database's escapes.
* The second also failed equiv on ``u_spine.u_ahb_regs.state[1]`` and
  ``state[2]``. The script's random states had held ``scan_mode`` at 0, which the
  sign-off configuration does not, and it reused layout nets of logic whose
  random signatures matched while their functions differ in rare states. With
  ``scan_mode`` free its own comparison found the same two registers. Cones now
  reuse only register, macro and input-port nets, so each is a structural copy
  of the synthesized one.

The scripts at ``08e794f`` give the partition another edit than P9's (the link
register's input cone copied whole, 23 cells), so P9 is rebuilt from the
scripts of ``90b184e``, where the partition's round with repair off reproduces
P9's DEF byte for byte. The random comparison is not a proof; the sign-off
command's equiv and rtl checks are.

Sign-off
--------

S21: ``signoff run signoff/lsw_port_eco.toml -j 4 --record --out
build/eco-signoff/lsw_port`` on P9, at commit ``90b184e``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 290 s
   PASS  crossings    8 of 8 items passed, 452 s
   PASS  electrical   13 of 13 items passed, 869 s
   PASS  slack        42 of 42 items passed, 873 s
   PASS  bench        16 of 16 items passed, 1762 s
   PASS  gatesim      24 of 24 items passed, 2729 s
   PASS  mutants      2 of 2 items passed, 2971 s
   SIGNOFF PASS lsw_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.9 ps at SS (``rows_held`` to ``u_rx_core.u_reframer.drops[1]``, the
ECO's registered FIFO state through the link gate; S17 +40.5 ps), hold +16.3
ps, IR drop 0.413% on VDD and 0.391% on VSS, clock pin slew 28.1 ps, payload
197.84 Gb/s, coverage 99.2% of lines and 97.8% of branches, mutants 27 of 30
and 18 of 20 controls with the survivors of S17 (14, 18, 26; 94, 111). The
frozen check found no released cell moved and no change but the one removed
inverter. Two earlier starts stopped: the first on ``design:bench/inside``,
because the sign-off copy then held the two internal probes of ``eco/0001`` and
``eco/0002``, the second on one unlisted crossing, ``lane_rst_n`` to the new
``link_up_last``, which the lane reset's entry now names.

S22: ``signoff run signoff/loden_lsw_eco.toml -j 8 --record --out
build/eco-signoff/loden_lsw`` on T12, at commit ``08e794f``, its levels check
reading S21.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 295 s
   PASS  frozen       5 of 5 items passed, 332 s
   FAIL  mutants      1 of 2 items passed, 3410 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
           survivor 19 (all): lsw_port.v:87: the value after 'if (lane_reset) begin' inverted, in the logic of u_port5.link_up_last
   PASS  sdc          29 of 29 items passed, 4558 s
   PASS  drc          3 of 3 items passed, 5498 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL loden_lsw (not signed off): 29 passed; failed: mutants

Setup +11.4 ps (``u_spine.u_core_reset.stage2_n`` to an input station's
descriptor; S18 +21.2 ps), hold +10.1 ps, IR drop 2.17% on VDD and 2.01% on
VSS, clock pin slew 35.6 ps, payload 197.53 Gb/s, coverage 99.3% of lines and
98.4% of branches, 24 of 24 gate-level runs, equivalence of all 10,053
registers and 4,322 outputs with the mended RTL's synthesis, controls 17 of 20.
The top after the ECO is therefore not signed off.

Survivors 4, 13, 15 and 22 are S18's. Survivor 19 sets the ECO's lane-side link
register to 1 in a lane reset, so the crossed link level is high for one lane
cycle after the reset ends, while the link is down. A draft top run,
``eco/draft/0011-bench-lane-reset-link-run.patch`` (``+test=lane_reset_link``),
lane-resets every port in turn with frames waiting for it and fails any data
or separator block sent before the port's idles lose NR. With the mutant as an
RTL patch it fails on seeds 1 to 4 (a data block on lane 0 ten rows after the
release, in 1 to 3 of 8 trials a seed). On the mended RTL it passes seeds 1, 2
and 4 and fails seed 3 on its own TX_FRAMES check (200 counted, 199 received at
the far end, which may lose a frame sent before it has bonded again), a bench
fault. It is not applied by ``make eco-run`` or the sign-off copy until that
check is mended, and the other top runs were not run with it.

After S22 the ECO's configurations were given the run names ``lsw_port-eco``
and ``loden_lsw-eco``, and ``signoff/pending`` lists the mutants miss under the
second. ``runs/signoff.csv`` holds S17's and S18's figures under the plain names
again and S21's and S22's under the new ones. No sign-off has run under the new
names, so whether the top's levels check reads the partition's report as before
is not seen.

Closing the mutants miss
------------------------

The draft's TX_FRAMES miss on seed 3 was not a lost frame. A trace of the
port's counters over the trial (a scratch copy of the bench, not kept) showed
that the frames waiting for the port leave it at its lane count for more than a
microsecond after its link is up, with the two feeding far ends paused by
XOFF behind the port's output, and that the check read TX_FRAMES while the
last frame was still on its way: 200 counted and 199 received at the read, 203
and 203 three microseconds later. The run (``eco/0011``) now compares the
counts once the port's pins have carried no frame block for 1,000 ns (bound:
12 us after the release), and it allows the frames that the port closes before
its far end has bonded again and one frame open at that moment, since the far
end shares the lane reset and "Bring-up time" lets it bond after the port's
link is up. No trial of seeds 1 to 4 had such a frame. ``make -j4 eco-run``
(commit ``da7ff17``): 32 of 32 runs pass on the mended RTL; with the bench
patches alone the four fault runs fail as above and ``lane_reset_link``
passes, since it checks the ECO's own register; with mutant 19 applied on the
mended RTL, ``lane_reset_link`` fails seeds 1 to 4 (2 or 3 failed checks each,
"sent 1 rows of frame blocks before its link was up"). The top's ECO
configuration runs it as a fifth extra run (``+test=lane_reset_link +seed=4``),
and ``signoff/pending`` was emptied before S24.

A scratch copy of the run with the drain wait cut to nothing (not kept) shows
both new checks fail when the counts are read too early, on seeds 1 and 3:
"port 1 still sent frame blocks 1128.2 ns after its release" and "TX_FRAMES of
port 1 rose by 145, far end 1 received 144, 0 closed before it bonded, 0 open
then". The allowance for frames closed before the far end bonded was never
used in seeds 1 to 4, and no run has seen it needed.

S23: ``signoff run signoff/lsw_port_eco.toml -j 4 --record --out
build/eco-signoff/lsw_port`` on P9 at ``f2d860d`` (the partition's bench and
RTL copies are the same as at ``da7ff17``), the first run under the name
``lsw_port-eco``: SIGNOFF PASS, 29 checks, every recorded figure equal to S21's
(setup +23.9 ps, hold +16.3 ps, payload 197.84 Gb/s).

S24: ``signoff run signoff/loden_lsw_eco.toml -j 8 --record --out
build/eco-signoff/loden_lsw`` on T12 at ``da7ff17``, its levels check reading
S23.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  slack        42 of 42 items passed, 686 s
   PASS  bench        24 of 24 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1647 s
   PASS  mutants      2 of 2 items passed, 3698 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          29 of 29 items passed, 4577 s
   PASS  drc          3 of 3 items passed, 5470 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS loden_lsw-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Mutants 26 of 30 (86.7%, at least 85%) with S18's survivors 4, 13, 15 and 22,
controls 17 of 20 (100, 105, 107). Setup +11.4 ps at SS on the same path as
S22, hold +10.1 ps at FF, IR drop 2.17% on VDD and 2.01% on VSS, coverage
99.3% of lines and 98.4% of branches, equivalence of all 10,053 registers,
4,322 outputs and 6,520 macro inputs, 189 cells added and 174 removed against
T11 in the frozen check's count. The figures that it records equal S22's.

The command's note says that at a release only the design's own bench counts
for mutants, and by it alone the top catches 83.3%: the run that catches
survivor 19 is a bench patch, listed as an extra run. A release run
(``--release``) of the ECO was not made.

After the sign-off
------------------

``make eco-flat-timing`` (``d8560f6``), both levels as one netlist with the
flow's parasitics:

.. code-block:: text

   flat gate func/SS: setup WNS -0.44 ps (TNS -0.44), hold WNS 21.39 ps (TNS 0), core_clk latency 565.68 to 613.9 ps (mean 577.04), skew 48.22 ps over 104386 registers
   flat gate func/FF: setup WNS 172.11 ps (TNS 0), hold WNS 9.45 ps (TNS 0), ... skew 43.44 ps over 104386 registers
   flat gate shift/SS: setup WNS 47.84 ps (TNS 0), hold WNS 21.39 ps (TNS 0)
   flat gate shift/FF: setup WNS 388.72 ps (TNS 0), hold WNS 9.45 ps (TNS 0)
     fault: func/SS: setup WNS -0.44 ps (u_spine.u_core_reset.stage2_n$_DFF_PN0_/QN to u_spine.g_input[2].u_in_station.desc_valid$_SDFF_PP0_/D), not pending
   flat gate: FAIL

One endpoint misses by 0.44 ps: S24's worst setup path, which sign-off meets
by +11.4 ps. The same flat session on T11 gives +33.93 ps on this path (worst
+16.72 ps elsewhere, as in the release). On T12 the output of the core reset
synchronizer drives 4.87 fF instead of 1.67 fF (fanout 4 instead of 3): the
fourth load is ``eco_cone_42``, an inverter of the cone that the ECO copied for
the configuration copy's lane-count registers, placed by
``config_c[72]`` and fed from the synchronizer without a buffer. Its clock-to-output grows from 104.8 to 131.8 ps, and
its slew from 47 to 83 ps, which slows the next gate by 5 ps. The rest of the
path is unchanged: seven hold buffers after the AND gate serve the hold of
``u_port2/ing_req_valid`` at FF, where S24 reads +120 ps on that endpoint.
Flat timing reads the data path 12.7 ps slower than sign-off does (the flow's
extraction against the command's). Not mended: a buffer between the
synchronizer and the new load, or two fewer hold buffers on that net, would
need another layout round and another sign-off of the top. The miss is listed in
``signoff/pending`` as ``flat/setup/func/SS`` at -0.44 ps; the flat gate then
passes with "func/SS: setup WNS -0.44 ps, pending at -0.44 ps". On P8 and T11
the row is met, which ``make flat-timing`` reports as a note.

``make eco-handoff`` (``d8560f6``) wrote the 27 hand-off files of P9 and T12 into
``build/eco-handoff``; the views are those that S23 and S24 read.
Idle power over P9's and T12's final netlists (``tools/idle_power.sh`` with their
netlists, SPEF and view, the command that ``make eco-idle-power`` runs, at
``e88048e``): standard cells 47.227 mW busy and 7.770 mW idle in the partition,
50.705 and 5.657 mW in the top, "idle power ratio 15.83 % with 8 partitions
(limit 18 %): PASS" (15.82% on P8 and T11). ``make eco-idle-power`` at
``a61f48e``, which runs the released target on P9 and T12, gave the same
15.83%.

``make eco-handoff-timing`` (``80d541b``) read each of the 8 SS and FF files with
only the hand-off netlist, views and SPEF: all 8 gave the same figures as the
project's own constraints in the same session. Against S23 and S24 (hand-off
less sign-off, ps) the func figures differ as they did on P8 and T11 in the
release record, the flow's extraction against the command's:

.. code-block:: text

   lsw_port_func_slow    setup   16.72  23.93   -7.21   (P8 against S17: -5.46)
   lsw_port_func_fast    hold    15.23  16.27   -1.04   (+0.51)
   loden_lsw_func_slow   setup    5.31  11.40   -6.09   (T11 against S18: -4.40)
   loden_lsw_func_fast   hold     9.45  10.08   -0.63   (-0.63)
   loden_lsw_func_fast   output_setup  973.59  786.26  +187.33   (+150.02)
   handoff-timing: 8 of 8 sessions read; 42 figures differ from the reference by over 1 ps

The shift-mode rows and the top's output setup at FF are not comparable as
they stand, as on P8 and T11. ``make eco-handoff-manifest`` wrote the manifest of the clean
tree at ``7c789a4`` into ``doc/handoff_manifest_eco.txt`` (27 files).

``make eco-scan-shift`` (``cb3a28e`` with the target added) fails before any
shift: the chain tracer stops in P9's netlist.

.. code-block:: text

   ERROR: chain 3 ends after \u_lane_to_core.stage2[1]$_DFF_P_: no scan input or scan output follows
   lsw_port: FAIL (no chain table, log .../build/eco-scan/lsw_port/trace.log)
   loden_lsw: FAIL (no partition chain table, ...)
   scan chains: 0 passed, 2 failed

The same tracer passes on P8. There the scan path of chain 3 leaves the link
synchronizer's second stage (``u_lane_to_core.stage2[1]``, output ``_014060_``)
through the inverter ``_070253_`` and the buffer and inverter after it to the
next flop's scan input. That inverter is the one that the partition's edit
replaces with the NAND ``eco_link_up_core``, whose second input comes from the
new ``rows_held`` register. So in every partition of P9 chain 3 shifts through a
gate that passes the data only while ``rows_held`` is 0, and ``rows_held`` is a
register outside any chain that, by the RTL of ``eco/0004``, takes the receive
row FIFO's state at every core clock edge, shift included (read from the RTL,
not simulated). This is a fault of the ECO's partition edit, which
neither the sign-off command (it traces no chains) nor the edit script's
comparison (which holds ``scan_en`` low) sees. Not mended: the edit must leave
the released inverter on the scan path and give only the functional loads to
the NAND, which means a new partition layout, the top again on its views, and
both sign-offs. The top's chains were not traced, since their check needs the
partition's chain table.

Second round: P10 and T13
-------------------------

Both misses above came from the edit script, not from the RTL, so the second
round starts again from P8 and T11 with two changes to ``scripts/eco_patch.py``
(``5621b06``):

* The partition edit finds the scan inputs that the link synchronizer's output
  reaches through buffers and inverters, each with an even number of
  inversions, and drives them from a new buffer of the synchronizer's own
  output (``eco_scan_link``, one scan input: that of
  ``u_rx_core.u_nfc_rx.pending[3]``). The functional loads take the NAND as
  before.
* A cone that reads a register's output now reads it through one BUFx2 placed
  beside the register, so that the register's released paths gain one input pin
  and no wire to a distant cone: 13 such buffers in the partition, 48 at the
  top, among them one on the core reset synchronizer's output.

The partition's edit is now also the one that the scripts at ``08e794f`` and
later make (the link register's input cone copied whole), so P10 comes from the
current scripts and the frozen check's except list names the second removed
gate, ``_088789_``, the old driver of that register's input.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints differing before / after the edits
     - cells added
     - cells removed
     - nets routed again
     - router violations
     - flow gate setup / hold
   * - ``lsw_port`` (P10 from P8)
     - 52 / 0 (16 x 64 states)
     - 41
     - 2
     - 64
     - 0
     - +15.76 ps / +11.26 ps (P9 +16.46 / +15.83)
   * - ``loden_lsw`` (T13 from T11, P10's views)
     - 30 / 0 (16 x 64 states)
     - 220 (149 copied or tapping, 3 registers, 68 repair buffers)
     - 158
     - 486
     - 0
     - +16.67 ps / +9.45 ps (T12 -0.49 / +9.45, T11 +16.72 / +9.45)

The flow-gate figures are ``make flow-gate-LEVEL`` on each final database with
the level's constraints and the tree's clocks propagated (a scratch build
folder holding only ``6_final.odb`` and its SPEF). The figures in the first
round's table above are those of the flow's own finish report, which the ECO
round runs on the level's plain constraints; in this round that report reads
-229.72 / -222.00 ps in the partition and -132.70 / -376.88 ps at the top, all
on scan and bus ports, whose budgets against the built tree it then lacks, so it
is not used. The flow gate on T12 gives -0.49 ps, the flat miss seen above.
Each round of either level took under two minutes of layout work.

Checks over P10 and T13 before their sign-off:

* ``make eco-flat-timing`` (``01fd631``): func/SS setup +15.76 ps, hold +21.39
  ps; func/FF +170.55 / +9.45; shift/SS +50.02 / +21.39; shift/FF +389.97 /
  +9.45; skew 48.18 ps at SS and 43.39 ps at FF over 104,386 registers,
  insertion 565.73 to 613.92 ps at SS. The path that missed on T12 is a released
  path again; the worst at SS is now inside each partition, from the ECO's
  ``rows_held`` to the reframer's drop count. ``flat gate: PASS``, and the
  pending row ``flat/setup/func/SS`` is gone (``988d2e1``).
* ``make eco-scan-shift``: "scan chains: 22 passed, 0 failed"; the partition's
  five chains (2,960 flops each in four, 9,719 in the lane chain) and the
  top's 17 (13,045 each, with their four partition chains in order). The
  tracer counts 6 flops without scan in the partition and 7 at the top: the
  ECO's new registers are on no chain.
* ``make eco-idle-power``: standard cells 47.229 mW busy and 7.770 mW idle in
  the partition, 50.706 and 5.657 mW in the top, "idle power ratio 15.83 % with
  8 partitions (limit 18 %): PASS".
* ``make eco-eqcheck-LEVEL`` (``1cb37a6``): the mended RTL equals its synthesis
  and the final netlist at both levels (lsw_port 32 s and 35 s, loden_lsw 6 s
  and 22 s). The final netlist is proved against the RTL, since the
  register-by-register comparison against the new synthesis stops on four
  clock gates that the new synthesis adds and the edited layout lacks.
* ``make eco-pictures``: ``runs/eco_lsw_port.png`` and ``runs/eco_loden_lsw.png``
  mark the added cells.

S25: ``signoff run signoff/lsw_port_eco.toml -j 4 --record --out
build/eco-signoff/lsw_port`` on P10, with the tree as committed at ``5621b06``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 245 s
           note: placement: frozen.except allows 2 changes
   PASS  slack        42 of 42 items passed, 1286 s
   PASS  equiv        6 of 6 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2726 s
   PASS  gatesim      24 of 24 items passed, 2818 s
   PASS  mutants      2 of 2 items passed, 3200 s
   SIGNOFF PASS lsw_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.2 ps at SS (S23 +23.9), hold +10.6 ps at FF (S23 +16.3) on the new
scan path, from ``u_lane_to_core.stage2[1]`` through ``eco_scan_link`` to the
scan input of ``u_rx_core.u_nfc_rx.pending[3]``; IR drop 0.413%, clock pin slew
28.1 ps, payload 197.84 Gb/s, coverage 99.2% and 97.8%, mutants 27 of 30 and 18
of 20 (90% each by the partition's own bench alone) with S23's survivors; 41
cells added, 2 removed, 77 nets routed again in the frozen check's count.

S26: ``signoff run signoff/loden_lsw_eco.toml -j 8 --record --out
build/eco-signoff/loden_lsw`` on T13 at ``1cb37a6``, its levels check reading
S25.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 377 s
           note: placement: frozen.except allows 174 changes
   PASS  slack        42 of 42 items passed, 847 s
   PASS  bench        24 of 24 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 3989 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          29 of 29 items passed, 5251 s
   PASS  drc          3 of 3 items passed, 6374 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS loden_lsw-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +21.2 ps at SS, on ``u_spine.u_counters.rx_frame[5]`` to a port counter,
as in S18 (S24 +11.4 ps on the core reset path, which the tap buffer mends),
hold +10.1 ps at FF, IR drop 2.17% on VDD and 2.01% on VSS, clock pin slew
35.6 ps, payload 197.53 Gb/s, coverage 99.3% of lines and 98.4% of branches,
24 of 24 gate-level runs, equivalence of all 10,053 registers and 4,322 outputs,
mutants 26 of 30 and controls 17 of 20 with S24's survivors (4, 13, 15, 22;
100, 105, 107), 236 cells added and 174 removed against T11 in the frozen
check's count, 492 nets routed again. By the top's own bench alone the mutants
figure is 83.3%, as in S24; no release run of the ECO was made.

``make eco-reset-paths`` on T13: no path from ``hresetn`` or ``core_rst_n`` to
an output port. ``make eco-handoff`` wrote the 27 hand-off files of P10 and
T13.
``make eco-handoff-timing`` read each of the 8 SS and FF files with only the
hand-off netlist, views and SPEF: all 8 gave the same figures, line for line,
as the project's own constraints in the same session. Against S25 and S26
(hand-off less sign-off, ps) the func figures differ as before, the flow's
extraction against the command's:

.. code-block:: text

   lsw_port_func_slow    setup   16.02  23.22   -7.20   (P9 against S23: -7.21)
   lsw_port_func_fast    hold    11.19  10.58   +0.61   (-1.04)
   loden_lsw_func_slow   setup   16.80  21.17   -4.37   (T12 against S24: -6.09)
   loden_lsw_func_fast   hold     9.45  10.08   -0.63   (-0.63)
   loden_lsw_func_fast   output_setup  974.54  814.14  +160.40   (+187.33)
   handoff-timing: 8 of 8 sessions read; 41 figures differ from the reference by over 1 ps

The shift-mode rows and the top's output setup at FF stay unreconciled, as on
P8 and T11.


Third round: P11 and T14
------------------------

P10 and T13 left the registers that the ECO adds off every scan chain: the
partition's ``rows_held`` and ``link_up_last``, and the spine's
``u_ahb_regs.reset_edge`` and the two stages of ``u_hclk_level_sync``. The
edit script had inserted them as plain flops (``DFFHQNx1``), and the chain
tracer counted flops without scan but did not fail on them.

The tracer now fails on any flop without scan that the level's chain plan in
``tests/scan`` does not list as unscanned, and on a listed one that is not
such a flop; each plan lists the two stages of each reset synchronizer
(``d4b5169``). Run by hand on each final netlist:

.. code-block:: text

   P8:  lsw_port: 5 chains, 21559 scan flops, longest chain 9719 flops, 4 flops without scan (4 listed as unscanned)
        trace PASS: 0 faults
   T11: loden_lsw: 17 chains, 10046 scan flops, longest chain 13045 flops, 4 flops without scan (4 listed as unscanned)
        trace PASS: 0 faults
   P10: FAULT level: flop link_up_last$_DFF_P_ has no scan and is not listed as unscanned
        FAULT level: flop rows_held$_DFF_P_ has no scan and is not listed as unscanned
        trace FAIL: 2 faults
   T13: FAULT level: flop \u_spine.u_ahb_regs.reset_edge$_DFF_P_ has no scan and is not listed as unscanned
        FAULT level: flop \u_spine.u_hclk_level_sync.stage1$_DFF_P_ has no scan and is not listed as unscanned
        FAULT level: flop \u_spine.u_hclk_level_sync.stage2$_DFF_P_ has no scan and is not listed as unscanned
        trace FAIL: 3 faults
   P8 with a plan that also lists u_lane_reset.stage3_n:
        FAULT level: listed unscanned flop u_lane_reset.stage3_n is not a flop without scan
        trace FAIL: 1 faults

The third round starts again from P8 and T11. ``scripts/eco_patch.py``
(``05e23d8``) now adds every new register as the flow's scan swap does, as the
scan twin of the synthesized flop (``SDFH`` for ``DFFHQN``, same flavour), on
the scan enable net of the register that it is placed beside, and stitches it
into that register's chain just ahead of it: the new flop's scan input takes
the net that fed the neighbour's, and the neighbour's scan input takes the new
flop's output. The neighbour must be a scan flop of the same edge on the same
clock net, or the script stops. Both flops then share a clock leaf and sit side
by side, so the new link is a short path at zero skew.

.. code-block:: text

   eco: rows_held$_DFF_P_ stitched ahead of u_lane_to_core.stage2[1]$_DFF_P_        (partition chain 3, core_clk)
   eco: link_up_last$_DFF_P_ stitched ahead of link_up_held$_DFF_P_                  (partition chain 4, lane_clk)
   eco: u_spine.u_ahb_regs.reset_edge$_DFF_P_ stitched ahead of u_spine.hclk_ready$_DFF_P_            (top chain 16)
   eco: u_spine.u_hclk_level_sync.stage1$_DFF_P_ stitched ahead of u_spine.core_ready_delay[0]$_DFF_P_ (top chain 1)
   eco: u_spine.u_hclk_level_sync.stage2$_DFF_P_ stitched ahead of u_spine.core_ready_delay[0]$_DFF_P_ (top chain 1)

The first partition round with ``SDFHx1`` for ``rows_held`` failed the flow
gate: setup -3.43 ps (TNS -6.29 ps) at SS, from ``rows_held`` through the link
gate ``eco_link_up_core`` to ``u_rx_core.u_reframer.drops[0]`` and
``drops[1]``. The register's output now also drives the synchronizer's scan
input, 3.44 fF in all, and its clock-to-output read 109.67 ps. In the kit's SS
tables ``SDFHx1`` is only about 3 ps slower than ``DFFHQNx1`` at equal load,
so the loss is the added pin and wire; ``SDFHx4`` switches about 28 ps sooner
than ``SDFHx1`` at that load (``SDFHx2`` and ``SDFHx3`` are slower at loads
under 6 fF). The script now gives ``rows_held`` the scan twin at drive 4, and
the partition's flow gate reads +28.06 ps, the path no longer its worst. The
other four new flops keep drive 1.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints differing before / after the edits
     - cells added
     - cells removed
     - nets routed again
     - router violations
     - flow gate setup / hold
   * - ``lsw_port`` (P11 from P8)
     - 52 / 0 (16 x 64 states)
     - 41
     - 2
     - 68
     - 0
     - +28.06 ps / +11.72 ps (P10 +15.76 / +11.26)
   * - ``loden_lsw`` (T14 from T11, P11's views)
     - 30 / 0 (16 x 64 states)
     - 220 (149 copied or tapping, 3 registers, 68 repair buffers)
     - 158
     - 490
     - 0
     - +16.69 ps / +9.45 ps (T13 +16.67 / +9.45)

The cells removed and renamed are the same as in the second round, so the
frozen checks' except lists stand. Each round took about three minutes.

Checks over P11 and T14:

* Chain trace (by hand, then within ``make eco-scan-shift``): P11 "5 chains,
  21561 scan flops, longest chain 9720 flops, 4 flops without scan (4 listed
  as unscanned)", trace PASS; T14 "17 chains, 10049 scan flops, longest chain
  13048 flops, 4 flops without scan (4 listed as unscanned)", trace PASS.
* ``make eco-scan-shift`` (``bf0f928``): "scan chains: 22 passed, 0 failed".
  Partition chain 3 holds 2,961 flops and chain 4 9,720; top chain 1 13,048,
  chain 16 409; each top chain measured with its partition chains in order.
* ``make eco-flat-timing`` (``bf0f928``): func/SS setup +16.69 ps, hold +21.39
  ps; func/FF +170.64 / +9.45; shift/SS +48.39 / +21.39; shift/FF +389.05 /
  +9.45; skew 48.19 ps at SS and 43.39 ps at FF over 104,386 registers,
  insertion 565.72 to 613.91 ps at SS; "flat gate: PASS". The worst path at
  SS is in the spine again (``g_output[1].u_arbiter.popped_last`` to
  ``g_output[6].u_arbiter.stage_index[0]``); across partition pins at least
  +23.77 ps setup and +44.01 ps hold, as on P10 and T13.
* ``make eco-idle-power``: standard cells 47.231 mW busy and 7.772 mW idle in
  the partition, 50.706 and 5.657 mW in the top, "idle power ratio 15.83 % with
  8 partitions (limit 18 %): PASS".
* ``make eco-eqcheck-LEVEL``: the mended RTL equals its synthesis and the final
  netlist at both levels ("PASS, equivalent": lsw_port 34 s and 39 s,
  loden_lsw 6 s and 28 s).
* ``make eco-reset-paths`` on T14: 0 paths from ``hresetn`` and from
  ``core_rst_n`` to output ports.
* ``make eco-pictures``: ``runs/eco_lsw_port.png`` and ``runs/eco_loden_lsw.png``
  mark the 41 and 220 added cells of P11 and T14.

S27: ``signoff run signoff/lsw_port_eco.toml -j 4 --record --out
build/eco-signoff/lsw_port`` on P11, with the tree as committed at ``05e23d8``.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 327 s
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 1041 s
   PASS  slack        42 of 42 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 2424 s
   PASS  gatesim      24 of 24 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2872 s
   SIGNOFF PASS lsw_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +36.0 ps at SS (S25 +23.2), now on ``u_lane_to_core.stage2[1]`` through
the link gate to ``u_rx_core.u_reframer.drops[1]``; hold +11.0 ps at FF (S25
+10.6) on the scan path through ``eco_scan_link``; IR drop 0.413% on VDD and
0.391% on VSS, clock pin slew 28.1 ps, payload 197.84 Gb/s, coverage 99.2% of
lines and 97.8% of branches, 24 of 24 gate-level runs, mutants 27 of 30 and 18
of 20 (90% each by the partition's own bench alone) with S25's survivors (14,
18, 26; 94, 111); 41 cells added, 2 removed, 92 nets routed again in the frozen
check's count.

S28: ``signoff run signoff/loden_lsw_eco.toml -j 8 --record --out
build/eco-signoff/loden_lsw`` on T14 at ``5da9011``, its levels check reading
S27.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 371 s
           note: placement: frozen.except allows 174 changes
   PASS  equiv        6 of 6 items passed, 717 s
   PASS  slack        42 of 42 items passed, 841 s
   PASS  bench        24 of 24 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  mutants      2 of 2 items passed, 3492 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  sdc          29 of 29 items passed, 5004 s
   PASS  drc          3 of 3 items passed, 5843 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS loden_lsw-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +21.2 ps at SS on ``u_spine.u_counters.rx_frame[5]`` to a port counter,
as in S26; hold +10.1 ps at FF, on a spine scan path
(``g_output[5].u_out_station.egr_data[122]`` to the scan input of
``g_output[4].u_out_station.egr_data[244]``); IR drop 2.17% on VDD and 2.01% on
VSS, clock pin slew 35.6 ps, payload 197.53 Gb/s, coverage 99.3% of lines and
98.4% of branches (99.1% and 98.2% by the top's own bench alone), 24 of 24
gate-level runs, equivalence of all 10,053 registers, 4,322 outputs and 6,520
macro inputs, mutants 26 of 30 and controls 17 of 20 with S26's survivors (4,
13, 15, 22; 100, 105, 107); 236 cells added and 174 removed against T11 in the
frozen check's count, 500 nets routed again. By the top's own bench alone the
mutants figure is 83.3%, as in S26; no release run of the ECO was made.

``make eco-handoff`` wrote the 27 hand-off files of P11 and T14.
``make eco-handoff-timing`` (``b19e28d``) read each of the 8 SS and FF files
with only the hand-off netlist, views and SPEF, and its own comparison
(``scripts/handoff_timing.py``) found every figure of all 8 equal to the
project's own constraints in the same session (it fails on any that differs).
Against S27 and S28 (hand-off less sign-off, ps) the func
figures differ as before, the flow's extraction against the command's:

.. code-block:: text

   lsw_port_func_slow    setup   28.29  36.03   -7.74   (P10 against S25: -7.20)
   lsw_port_func_fast    hold    11.65  10.98   +0.67   (+0.61)
   loden_lsw_func_slow   setup   16.79  21.18   -4.39   (T13 against S26: -4.37)
   loden_lsw_func_fast   hold     9.45  10.08   -0.63   (-0.63)
   loden_lsw_func_fast   output_setup  973.69  814.17  +159.52   (+160.40)
   handoff-timing: 8 of 8 sessions read; 39 figures differ from the reference by over 1 ps

The shift-mode rows and the top's output setup at FF stay unreconciled, as on
P8 and T11.

CI: ``bash .ci/run`` from a fresh clone of ``5da9011`` with an empty home
folder, "22 passed, 0 failed" in about 2,066 s.
