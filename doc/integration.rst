LODEN-LSW integration notes
===========================

LODEN-LSW is handed to chip integration as the top ``loden_lsw`` with its eight
hardened ``lsw_port`` partitions placed inside it. The chip sees only the top's
ports, which the interface specification lists. These notes give what the
partition and the top need from their surroundings, and how the views are
rebuilt.

Views
-----

Every view is built from the committed scripts:

.. list-table::
   :header-rows: 1

   * - view
     - command
     - file
   * - partition netlist, LEF, Liberty at SS, TT and FF
     - ``make lsw_port-views``
     - ``build/lsw_port/views/``
   * - partition GDS
     - ``make lsw_port-gds``
     - ``build/lsw_port/results/asap7/lsw_port/base/6_final.gds``
   * - top netlist, LEF, Liberty, SPEF and SDC
     - ``make loden_lsw-views``
     - ``build/loden_lsw/views/``
   * - top GDS with the partitions and register files merged
     - ``make loden_lsw-gds``
     - ``build/loden_lsw/results/asap7/loden_lsw/base/6_final.gds``

Each Liberty view is written in a session that loads only its own corner, from
``constraints/lsw_port_views.sdc``, which has no driving cells. With several
corners loaded, the fast view takes the slow clock-to-output delays and hides
hold misses at the top. ``VIEW_STAGE`` picks the partition database that the
views come from (``6_final`` by default, ``3_place`` or ``4_1_cts`` for an early
top).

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
   * - ``scan_*``
     - shift clocks
     - 0 to 0.40
     - 0 to 0.40
     - as the spine side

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
  ``phy_rx_slip``) in lane order in the upper half, and the transmit pins
  (``phy_tx_data``) in lane order in the lower half, on M4 and M6 alternately.
  Receive and transmit logic are placed apart in the partition, and a band per
  lane made the two cross (run P1).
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

On P5 and T8 the check passes. The 575 spine pins are level in all four pairs,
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
  partitions' flops. Over P5 and T8 at SS the registers see ``core_clk`` 555 to
  595 ps after the top's port, the spine's 561 to 595 ps (``make flat-timing``,
  the mean of early and late arrival). The partition alone, from its own pin,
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

Test
----

The partition has five scan chains: 0 to 3 on ``core_clk`` and 4 on
``lane_clk``. At the top, chain k (0 to 7) runs through the four core chains of
port k and an eighth of the spine's core flops, chains 8 to 15 are the lane
chains of ports 0 to 7, and chain 16 runs through the ``hclk`` flops. Shift runs
at 10 ns on every clock with ``scan_mode`` and ``scan_en`` high.

``make scan-shift`` flushes every chain. The partition's run shifts its final
netlist. At the top, the run uses the top's final netlist with a behavioural
``lsw_port`` whose five chains are delays of the partition's stitched lengths,
each stage inverting as the QN-only scan flops do. It flushes every flop of the
top and every wire between the top's scan ports, the partitions' scan pins and
the top's chain segments, and checks the length and polarity of all 17 chains.
The partitions' own flops are flushed only by the partition's run, and the
order in which a port's four core chains join a top chain is not checked, since
a wrong order keeps the length.
