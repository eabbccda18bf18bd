LODEN-LSW integration notes
===========================

LODEN-LSW is handed to chip integration as the top ``loden_lsw`` with its eight
hardened ``lsw_port`` partitions placed inside it. The chip sees only the top's
ports, which the interface specification lists. These notes give what the
partition and the top need from their surroundings, and how the views are
rebuilt.

Views
-----

``make handoff`` gathers the views that chip integration receives into
``build/handoff/``, one folder a level. Each is copied from the level's final
build as the rules ``LEVEL-views`` and ``LEVEL-gds`` leave it, and the final
DEF that sign-off reads (``LEVEL-def``) is brought up to date with them. The
timing views and LEF are written again when they are missing, older than their
database, or when the content of a file that they are written from changes:
the views script, the views SDC and the level's constraint files, the
libraries, and at the top the partition's three timing views. The last are kept
as SHA-256 sums in ``views/inputs.sha256``, which is rewritten only when a sum
changes, so a checkout that renews only the files' dates writes no view again.
Synthesis, which drops every database after it, follows the content of the
RTL, the level's constraints, the synthesis script and the macros' views in the
same way (``synth/inputs.sha256``).
The GDS, netlist and SPEF follow the final database by date. An old GDS stops
the target instead, because the GDS rule starts again from synthesis.

The target then writes ``MANIFEST.txt`` with the size and SHA-256 sum of every
file, the project commit and any changes in the working tree. It fails on a
view that is missing or empty, on a file that it does not expect, and on an SDC
file that sources one that the hand-off lacks. For a release,
``make handoff-manifest`` copies the manifest of a clean tree to
``doc/handoff_manifest.txt``.

Each GDS file carries the time at which it was written in its library and
structure records, so its SHA-256 sum changes with every build. With both
layouts built again from an empty build folder at commit ``fd2f0a6``,
``make handoff`` at ``976c730`` gave 40 of the 42 files of
``doc/handoff_manifest.txt`` byte for byte, the SPEF, netlists, Liberty, LEF,
SDC and bump file among them; the two GDS files had the same sizes and other
sums, and were not compared beyond that.

.. list-table::
   :header-rows: 1

   * - view
     - used for
     - corner and mode
     - leaves out
   * - partition LEF, ``lsw_port/lsw_port.lef``
     - placing and routing the top
     - none
     - anything inside, since one obstruction covers the outline on M1 to M6
       and the Vt layers, so the top can route over a partition on M7 and
       above only. It has no antenna data. The 1,647 signal pins stand on M4
       and M6 at the west and east edges, and VDD and VSS are 35 M6 straps
       each.
   * - partition Liberty, ``lsw_port/lsw_port_slow.lib``, ``_typ.lib``,
       ``_fast.lib``
     - timing the top with the partition as a block
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), functional
       clocks with ``scan_mode`` held at 0 and ``scan_en`` free, no driving
       cells
     - paths between the partition's own registers, power (the models have no
       power tables), and the reset pins' bounds to the registers, since the
       model keeps no exception with ``-to``
   * - partition GDS, ``lsw_port/lsw_port.gds``
     - merging into the top
     - none
     - the register files' layout, which the kit does not have, so their
       cells are empty
   * - partition netlist, ``lsw_port/lsw_port.v``
     - gate-level simulation, equivalence and flat timing
     - none
     - the physical-only cells (taps, fill, decaps) and every supply
       connection. It is the flow's final netlist, not the views rule's copy,
       which keeps the physical-only cells.
   * - partition SPEF, ``lsw_port/lsw_port_slow.spef``, ``_typ.spef``,
       ``_fast.spef``
     - the partition's parasitics, read once for each instance in flat timing
     - one extraction for all three corners (below)
     - the supply nets
   * - partition SDC, ``lsw_port/lsw_port_MODE_CORNER.sdc`` for the modes
       ``func`` and ``shift`` and the corners ``slow``, ``typ`` and ``fast``
     - timing the partition alone, as sign-off does
     - one file a mode and corner, since the budgets' reference register
       differs between corners (below)
     - nothing that sign-off reads, in plain SDC
   * - top LEF, ``loden_lsw/loden_lsw.lef``
     - placing the switch in the chip
     - none
     - anything inside, since one obstruction covers the die on M1 to M9 and
       the Vt layers. VDD and VSS carry the top's whole grid as pin shapes, which
       makes the file 19 MB. The 8,725 signal pins stand on M4 to M7 at the
       west, east and bottom edges. It has no antenna data.
   * - top Liberty, ``loden_lsw/loden_lsw_slow.lib``, ``_fast.lib``
     - timing the chip with the switch as a block
     - SS and FF, each with the partitions by their own view of that corner,
       functional clocks with ``scan_mode`` held at 0
     - paths inside the partitions, which reach the model only through the
       partition view's arcs at the partition pins, and power. No TT view is
       handed off.
   * - top GDS, ``loden_lsw/loden_lsw.gds``
     - chip assembly
     - none
     - the register files' layout (64 empty cells), bump and pad shapes, and
       VDD and VSS labels at the top (each partition keeps its own on M6)
   * - top netlist, ``loden_lsw/loden_lsw.v``
     - gate-level simulation, equivalence and flat timing
     - none
     - the partitions, which are the eight ``lsw_port`` instances
       ``u_port0`` to ``u_port7`` of the partition netlist's module, the
       physical-only cells and every supply connection
   * - top SPEF, ``loden_lsw/loden_lsw_slow.spef``, ``_fast.spef``
     - the top's parasitics
     - one extraction for both corners (below)
     - the nets inside the partitions, which the partition SPEF holds, and the
       supply nets
   * - top SDC, ``loden_lsw/loden_lsw_MODE_CORNER.sdc`` for ``func`` and
       ``shift`` at ``slow`` and ``fast``
     - timing the top with the partitions by their views, as sign-off does
     - one file a mode and corner
     - nothing that sign-off reads, in plain SDC
   * - flat SDC, ``loden_lsw/loden_lsw_flat_MODE_CORNER.sdc`` for ``func``
       and ``shift`` at ``slow`` and ``fast``
     - timing both levels as one netlist, as ``make flat-timing`` does
     - one file a mode and corner
     - the partitions' port budgets, since the paths across a partition pin
       are timed whole
   * - bumps, ``loden_lsw/loden_lsw.bumps.toml``
     - feeding the top's grid in the drop analysis
     - none
     - the pads themselves. Only the feed points are given, one every 2 um
       along the M9 strap under each pad, for 112 VDD and 105 VSS bumps.

Each Liberty view is written in a session that loads only its own corner, from
``constraints/LEVEL_views.sdc``, which has no driving cells. With several
corners loaded, the fast view takes the slow clock-to-output delays and hides
hold misses at the top. ``VIEW_STAGE`` picks the partition database that the
views come from (``6_final`` by default, ``3_place`` or ``4_1_cts`` for an early
top).

The flow extracts each final layout once, with the kit's only extraction rules,
which hold a single process corner. The layer resistance and capacitance of the
layout scripts are likewise the kit's one set. Each corner's SPEF is therefore
the same extraction, byte for byte (the manifest shows equal sums), and the
corners differ only in their Liberty.

The SDCs are handed off in plain SDC, one file for each level, mode and
corner, and need no other file. ``make handoff`` writes each from the level's
constraints in ``constraints/`` with the final layout loaded at that corner
alone (the hand-off netlist, SPEF and Liberty), and takes what the session
holds with ``write_sdc``. Where the source constraints count a port budget from
the mean clock arrival (``at_mean_arrival``), the file names the register that
the layout gives as ``-reference_pin``: the rising-edge register whose clock
arrives nearest the mean of its clock's registers. That register is a
different one at each corner (in P8, ``u_tx_fifo.g_row[6].data[370]`` for
``core_clk`` at SS), which is why each corner has a file of its own. Every
exception carries its reason as ``-comment``, taken from the comment above it
in the source constraints. The first lines of each file name the layout, the
source file and the netlists that it was written for, and the file sets the
units (ps and fF) and the propagated clocks of the routed layout.

``make handoff-timing`` reads each file in OpenROAD's STA with only the
hand-off netlist, views and SPEF and the kit's cell Liberty, at SS and FF, and
sets its worst slacks against the sign-off runs (the flat SDC against
``make flat-timing``). It fails when a session reads any other file, when the
SDC sources a file or names a helper, on an unknown object, and on an
unconstrained endpoint. The comparison is in the run record of release 1.1.

Partition port budgets
----------------------

The partition is timed alone against these budgets, counted from the mean clock
arrival at its own registers (``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - reason
   * - ``phy_*``
     - ``lane_clk``
     - 0 to 1.0
     - 0 to 1.0
     - the chip's PHY budget, unchanged
   * - ``stat_lock``, ``stat_aligned``
     - ``lane_clk``
     - n/a
     - 0 to 1.0
     - read through a synchronizer in the spine
   * - every other port (spine side)
     - ``core_clk``
     - 0 to 0.40
     - 0 to 0.40
     - a station register stands beside the pins
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to
       ``scan_out[3]``
     - ``core_clk`` (the shift clock of the core chains)
     - 0 to 0.40
     - 0 to 0.40
     - the core chains join the spine's chain segments beside the pins
   * - ``scan_in[4]``, ``scan_out[4]``, and ``scan_en`` again
     - ``lane_clk`` (the shift clock of the lane chain)
     - 0 to 1.0
     - 0 to 1.0
     - the lane chain joins the top's lane chain at the die edge, as the
       ``phy_*`` pins do; ``scan_en`` gets a launch by each clock, so that
       each clock's registers see it from their own clock in shift

The spine-side share follows from the station beside each partition. Of the
740.7 ps period, 22 ps is uncertainty. The station's clock-to-output (about
50 ps at SS), the channel of at most 12 um and the wire to the station take the
400 ps given outside, which leaves about 320 ps for the partition's pin buffer
and the register at its pin. Every spine-side input is taken by a register
near the east edge and every output leaves from one, so no partition path goes
from pin to pin.

Pin assignment
--------------

In its own frame (R0) the partition has its outward pins on the west edge and
its spine pins on the east edge.

* West edge: the receive pins (``phy_rx_data``, ``phy_rx_ready``,
  ``phy_rx_slip``) in the upper 60% of the edge, and the transmit pins
  (``phy_tx_data``) in lane order in the rest, on M4 and M6 alternately.
  Receive and transmit logic are placed apart in the partition, and a band per
  lane made the two cross (run P1). The receive lanes stand in the order 0, 3,
  6, 1, 4, 7, 2, 5 from the top, because the reframer reads lanes k, k+3 and
  k+6 into window slot k. In lane order those multiplexers ran across the whole
  receive half and the global route overflowed there by 2,898 tracks (P5). In
  slot order, with the larger receive share, P6 overflows by 1,390 tracks
  (2,151 in lane order on the same netlist, ``runs/d_routability.rst``).
* East edge: the spine pins in the order of the crossbar bit slices from top to
  bottom, on M4 and M6, with ``lane_clk`` and ``lane_rst_n`` below them, where
  the lane clock's trunk arrives from the bottom edge.

The east-column partitions stand mirrored about the vertical axis (MY). The
mirror swaps west and east but keeps every pin's height, so both columns
present the same top-to-bottom order to the spine, and the lane pins of each
column face their own die edge. The top's lane ports follow the partitions' pins
in partition order from top to bottom, each level with the partition pin that it
feeds.

We hold the final layouts to these rules with ``make pin-check``. It places
every partition pin by its instance's origin and orientation in the top's DEF
and requires:

* every east-edge pin of port k (placed N) at the same height as the same pin of
  port k+4 (placed FN, which is MY), for k from 0 to 3,
* every ``phyN_*`` port of the top at the same height as the pin of port N that
  it reaches through the top's buffers, and every outward pin of every partition
  reached by such a port,
* the partition LEF, from which the top is built, equal to the partition DEF pin
  for pin.

Heights must match exactly. Both levels have their M4 tracks at 12 nm plus
multiples of 48 nm and their M6 tracks at 16 nm plus multiples of 64 nm, and
every partition is placed at a height that is a multiple of 192 nm, so each
partition pin lies on a top track of its own layer and a level port is always
possible. Any offset would be at least one track and would put a jog into the
lane wire. The ``laneN_clk`` and ``laneN_rst_n`` ports enter at the bottom edge,
so for them the check confirms only that they reach port N.

On P8 and T11 the check passes. The 575 spine pins are level in all four pairs,
and all 8,576 lane ports are level with their pins. Note that every lane port
passes through an input or output buffer in the 14 um between the die edge and
its partition, so level pins alone do not make a straight wire.

The table below is written by ``make pin-table`` from the partition's final DEF
and its func and shift constraints.

.. include:: pin_table_lsw_port.rst

Clocks and resets
-----------------

* ``core_clk`` enters at the bottom centre. The plan gives 350 ps of insertion
  delay to a partition's clock pin and 270 ps inside the partition, against the
  limit of 650 ps over both levels. Each partition's views carry its own
  insertion delay, and the top's tree balances the spine's flops to the
  partitions' flops. Over P8 and T11 at SS the 104,376 registers of both levels
  see ``core_clk`` 565.7 to 613.9 ps after the top's port (mean 577.0 ps, skew
  48.2 ps; at FF 350.9 to 394.4 ps, skew 43.5 ps), by ``make flat-timing`` on
  the layouts of commit ``8b85bb2``, the mean of early and late arrival.
  The partition alone, from its own pin,
  gave 261 to 341 ps of late arrival at SS in P4 (mean 309 ps, register files
  included), up to 71 ps over the plan's 270 ps, and the sum over both levels
  stays within 650 ps.
* Each lane clock is its own tree from the bottom edge to its partition.
* Every reset pin must be held low for at least 32 lane clock cycles, with every
  clock running (interface specification, "Clocks and resets").
* The lane inputs are sampled on the falling edge of the lane clock at the
  partition and registered again on the rising edge. The trunk from the bottom
  edge delays a partition's lane clock by up to 278 ps at FF (pair 0, the top
  pair), and the half period before the falling edge covers it: lane-input hold
  at the top is +706 ps or more (run T3).

Flat timing
-----------

``make flat-timing`` times both levels as one netlist: the top's final netlist
and the partition's, linked with the eight ``lsw_port`` instances, the top's
SPEF and the partition's SPEF read once for each instance (``read_spef -path``),
at SS and FF, each corner in a session of its own. The SDC of each mode is
``constraints/loden_lsw_flat_MODE.sdc``. It sources the top's own mode file,
then, for every ``lsw_port`` instance, the partition's clock, crossing and
derate files through a procedure (``constraints/flat/partitions.sdc``) that
scopes their object names to the instance and names each partition clock as
the top's clock at the instance pin. The partition's port budgets are not read,
since in the flat netlist the paths across a partition pin are timed whole.
These SDCs are handed off with the views.

``scripts/flat_gate.py`` fails on negative slack in any mode and corner, on a
``core_clk`` insertion delay above 650 ps or a skew above 120 ps over the
registers of both levels, and on a report that lacks a figure. The figures below
are from ``make flat-timing`` on P8 and T11, the layouts of commit ``8b85bb2``.
On P7 and T10 (release 1.0) the same run gave +24.56 ps of setup at SS and
+9.65 ps of hold at FF, and across the partition pins at least +66.22 ps and
+29.41 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - ``core_clk`` insertion (mean)
     - skew over 104,376 registers
   * - func, SS
     - +16.72 ps
     - +21.39 ps
     - 565.65 to 613.87 ps (576.99)
     - 48.22 ps
   * - func, FF
     - +172.11 ps
     - +9.45 ps
     - 350.89 to 394.35 ps (367.60)
     - 43.45 ps
   * - shift, SS
     - +47.73 ps
     - +21.39 ps
     - as func
     - as func
   * - shift, FF
     - +388.60 ps
     - +9.45 ps
     - as func
     - as func

The skew limit of 120 ps applies to the spread of ``core_clk`` arrival over the
registers of both levels, the figure above: each register's arrival midway
between its early and late edge, as the tree delivers it. OpenSTA's
``report_clock_skew -setup`` gives a larger figure on timed paths (272.25 ps at
func SS), because it counts any pair that a timed check joins, with the late
derated arrival at the source, the early one at the target, the uncertainty and
the reconvergence credit. Its worst pair is not two registers: it ends at a
partition's root clock gate (``u_port1/u_root_gate.u_cell/CLK`` at 325.20 ps
against ``u_port1/u_egress.read_ready`` at 623.26 ps), whose clock pin stands
ahead of the whole tree that it gates, so its enable check sees the gated
insertion as skew. That check is timed as a path with its own slack, which the
setup figures above include. With the gates' enable checks set aside, the same
report gives the worst pair of registers on a timed path (``make flat-timing``
on P8 and T11):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - launch (late arrival)
     - capture (early arrival)
     - skew with uncertainty and credit
   * - func, SS
     - ``u_spine.g_output[3].u_out_station.egr_data[5]``, 651.54 ps
     - ``u_port3/u_egress.input_data[5]``, 525.18 ps
     - 124.88 ps
   * - func, FF
     - ``u_spine.g_output[6].u_out_station.egr_data[240]``, 421.50 ps
     - ``u_port6/u_egress.input_data[240]``, 329.76 ps
     - 98.22 ps

Of the 124.88 ps at SS, about 59 ps are the 5% derates on the two arrivals and
22 ps the setup uncertainty, less 23.48 ps of credit. Shift mode gives the same
pairs and figures.

The worst paths that cross a partition pin:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - slack
     - path
   * - func, SS
     - setup
     - +23.83 ps
     - ``u_port0/u_rx_core.u_nfc_rx.nfc_pause`` to
       ``u_spine.g_output[0].u_out_station.pause``
   * - func, SS
     - hold
     - +103.86 ps
     - ``u_port1/u_rx_core.u_ingress.ing_data[61]`` to
       ``u_spine.g_input[1].u_in_station.word_data[61]``
   * - func, FF
     - setup
     - +172.11 ps
     - ``phy4_rx_data[357]`` to
       ``u_port4/u_lane_side.g_lane[5].u_rx.sampled_block[27]``
   * - func, FF
     - hold
     - +44.00 ps
     - ``u_port1/u_rx_core.u_ingress.ing_data[61]`` to
       ``u_spine.g_input[1].u_in_station.word_data[61]``
   * - shift, SS and FF
     - setup
     - +2,402.15 ps, +2,898.91 ps
     - a lane's ``locked`` flop to the spine's status synchronizer
       (``u_spine.u_ahb_regs.status_meta``), bounded as a crossing
   * - shift, SS and FF
     - hold
     - +103.86 ps, +44.00 ps
     - as in func

The worst setup and hold of all (+16.72 ps at SS and +9.45 ps at FF) lie inside
the top, where the sign-off command finds them too. Across the partition pins
every path keeps at least 23 ps of setup and 44 ps of hold.

Power
-----

The partition brings its grid up to M6 and offers it as M6 pins. The top's M7
straps cross them, and its mesh on M8 and M9 carries the die's current from the
bumps. The IR-drop limit of 3% per rail is shared as 0.5% inside a partition
and 2.5% at the top. The register files are taken at 5 mW (128x64) and 3 mW
(64x64) each. The top is fed at the chip's bumps, one rail's bumps 50 um apart,
each modelled as feed points over its 16 um pad on the M9 straps.

* The top's M8 and M9 carry 2.0 um straps, M8 pairs every 10 um and M9 pairs
  every 12.5 um (VSS at 5.08 um and VDD at 8.08 um from the die's west edge), so
  that every bump stands on a strap of its own net.
* VDD bumps stand on every fourth VDD strap (columns at 8.08, 58.08 up to
  308.08 um), from 25 um above the bottom edge every 50 um; VSS bumps on the
  VSS straps between them (30.08 to 330.08 um), from 50 um. That gives 112 VDD
  and 105 VSS bumps.
* ``scripts/bump_sources.py`` writes these as the sign-off command's feed
  points, one every 2 um along the strap under each pad, into
  ``signoff/loden_lsw.bumps.toml``, and with ``--check-def`` checks each point
  against a routed DEF.
* Inside the partition, each register file has a strap pair every 1.35 um on M5
  of its own, tied down to its M4 supply bars and up to the M6 straps.

Idle power
~~~~~~~~~~

The statement of work limits the standard cells' power with the links idle to
18% of their power at full load. ``make idle-power`` (``tools/idle_power.sh``)
measures it over both levels' final netlists:

* Each level's bench runs its workload on the level's final netlist in zero
  delay, with the kit's cell models (register outputs given 10 ps so that a
  register clocked a few deltas later through the tree does not take its
  neighbour's new value) and, at the top, the partitions as RTL. The run prints
  two windows: the busy window, while every port sends 1,024-byte frames at
  line rate, and the idle window that follows, with every link up and the far
  ends sending idles.
* The layout tool reads the activity of each window from the dump, the final
  SPEF, the func SDC and the TT Liberty, and reports power by group. Standard
  cells are the sequential, combinational and clock groups; the register files
  and, at the top, the partitions are left out. Since the activity is from a
  zero-delay run, glitch power is not counted in either window.
* The chip's figure is eight times the partition's plus the top's own, in each
  window. The script fails if more than 1% of the pins lack activity from the
  dump, if more than 5% of the nets lack parasitics, or if a window or figure
  is missing.

From ``make idle-power`` on P8 and T11, the layouts of commit ``8b85bb2``:

.. list-table::
   :header-rows: 1

   * - level
     - busy (mW)
     - idle (mW)
     - idle share
   * - ``lsw_port``, alone
     - 47.222
     - 7.767
     - 16.45%
   * - ``loden_lsw``, own cells
     - 50.697
     - 5.652
     - 11.15%
   * - both levels, eight partitions
     - 428.473
     - 67.788
     - 15.82% (limit 18%)

The partition alone has the smaller margin, 1.55 points. On P7 and T10
(release 1.0) the ratio was 15.98%, the partition alone 16.64%. In the idle window the
core side of each partition is behind its root clock gate, which should stay
closed throughout (no bench checks it, since a bench sees only the ports, and
this ratio is the only measure of it), while 7,081 of each
port's 9,721 lane-clock flops run without a gate (``make gated-share``). The
idle power has not been split by unit.

Test
----

The partition has five scan chains: 0 to 3 on ``core_clk`` and 4 on
``lane_clk``. At the top, chain k (0 to 7) runs through the four core chains of
port k in the order 0 to 3 and then through an eighth of the spine's core flops,
chains 8 to 15 are the lane chains of ports 0 to 7, and chain 16 runs through
the ``hclk`` flops. Shift runs at 10 ns on every clock with ``scan_mode`` and
``scan_en`` high. The counts below are traced in the final netlists of runs P8
(partition) and T11 (top), the same as in P7 and T10.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops
     - longest chain
     - shift and capture per pattern at 100 MHz
   * - ``lsw_port``
     - 5
     - 21,559
     - 9,719 flops (chain 4)
     - 97.20 us
   * - ``loden_lsw``
     - 17
     - 10,046 of its own
     - 13,045 flops (chains 0 to 6)
     - 130.46 us

After ECO 1 (runs P11 and T14) the partition has 21,561 scan flops, with
2,961 in core chain 3 and 9,720 in the lane chain (97.21 us a pattern), and
the top 10,049 of its own, with 13,048 flops in chain 1 (130.49 us a pattern);
the registers that the ECO adds are scan flops in the chains of their clocks.

A pattern takes one shift of 10 ns per flop of the longest chain and one
capture cycle, with the unload of each pattern overlapping the load of the
next. The core chains of the partition hold 2,960 flops each, so its lane
chain sets the partition's time, and at the top the core chains set it. The
two stages of each reset synchronizer (four flops at each level) have no scan.

``make scan-chains`` traces both levels. ``scripts/scan_chains.py`` follows
each chain from its ``scan_in`` port through the scan flops (SI to QN), buffers,
inverters and lockup latches to its ``scan_out`` port, and at the top through
each partition instance's scan pins, where it takes the partition's own traced
chain. It writes each chain's length, polarity and sequence of partition
chains, and fails if a chain breaks or forks, if a scan flop is on no chain, if
a flop without scan is not one that the chain plan in ``tests/scan`` lists as
unscanned (or a listed one is not such a flop), if a falling-edge flop follows
a rising-edge one, or if a chain's clock or order of partition chains differs
from that plan. Each level's plan lists the two stages of each reset
synchronizer.

``make scan-shift`` flushes every chain against that trace. The partition's run
shifts its final netlist. At the top, the run uses the top's final netlist with
a behavioural ``lsw_port`` whose five chains are delays of the traced lengths
and polarities. It flushes every flop of the top and every wire between the
top's scan ports, the partitions' scan pins and the top's chain segments, and
checks the length and polarity of all 17 chains. Each model chain starts out
holding a pseudo-random mark derived from its instance name and chain index,
and the bench checks that every mark leaves the top's scan output at the place
the plan gives it. A port whose core chains join in another order therefore
fails, although the length is unchanged. The partitions' own flops are flushed
only by the partition's run.
