Partition routability at global route
=====================================

P5's global route overflowed by 2,898 tracks after the register-file straps, and
only detailed routing cleared it (0 violations). The overflow was nearly all on
the vertical layers (M3 1,451, M5 1,313 of the adjusted capacity) in two bands
across the west half, at y 100 to 122 um and 148 to 166 um, over the lane side
and the receive FIFO. The register-file straps, the macros' pin edges and the
east rows carried only 2% of it (about 60 tracks at the pin edges).

Cause
-----

The nets in the bands run up and down, 20 to 38 um tall and 1 to 2 um wide,
from the receive FIFO's row registers and the bonding registers into
multiplexers of the same shape (OA222, OA332). The reframer reads lanes k, k+3
and k+6 into window slot k, and synthesis merges that choice with the FIFO's row
choice, so every slot multiplexer takes bits from three lanes. With the receive
pins in lane order the three lanes of a slot lie up to 66 um apart, and the
multiplexers sit between them. Placement settings did not move the bands: a
routability target of 0.85 or 0.75 with stronger cell inflation gave 2,549 and
3,603 tracks.

Fix
---

The receive pins are grouped by window slot (lanes 0 3 6, 1 4 7, 2 5 from the
top), and the receive side takes 60% of the west edge instead of half, since it
carries the denser vertical wiring. Transmit pins stay in lane order. The top's
lane ports follow the partition pins, and ``make pin-check`` holds them level.

.. list-table::
   :header-rows: 1

   * - run (global route, 8 threads unless noted)
     - netlist
     - overflow (tracks)
   * - P5, lane order, half the edge
     - P5
     - 2,898
   * - trials at 4 threads: slot order; with 55%; with 60%; with 65%
     - P5
     - 1,051; 293; 148; 559
   * - trial: lane order, half the edge
     - P6
     - 2,151
   * - trial: slot order with the three lanes of a slot interleaved bit by bit
     - P6
     - 1,760
   * - P6: slot order, 60%
     - P6
     - 1,390

The trials at 4 threads overstated the gain: placement differs with the thread
count, and P6, at the flow's fixed 8 threads, kept 1,390 tracks. Compared at 8
threads on the same netlist, slot order removes 35% of the overflow of lane order.

What remains
------------

P6 still overflows at global route, in the middle of the two three-lane slot
groups, where each slot's multiplexers gather their lanes. Only M3 and M5 run
vertically here (M1 is the cells' pin layer, and M7 belongs to the top's grid
over the partition), and the outline and utilization stay as they are. Detailed
routing clears it with 0 violations, so an ECO that adds cells in those bands
may need the overflow to be cleared around it again. A narrower fix needs the
reframer's window order changed in the RTL (for example slots taking adjacent
lanes), which we did not do after the freeze.

Global route entering detailed routing (P7 and T10)
---------------------------------------------------

``make congestion`` (``tools/congestion_summary.py``) reads each level's route-stage log,
the router's congestion reports and the final DEF. On the layouts of P7 and T10 (built again
at ``fd2f0a6`` with the same flow figures) it gives, for each global route of the stage:

.. list-table::
   :header-rows: 1

   * - global route
     - ``lsw_port`` (tracks over the adjusted capacity)
     - ``loden_lsw``
   * - main route (the figure given so far)
     - 1,992 on 1,973 gcell edges
     - 111 on 111
   * - after ``repair_design`` (42 buffers in the partition, 18,660 at the top)
     - 2,054
     - 4,726
   * - after ``repair_timing``
     - 2,055
     - 4,217
   * - last, into detailed routing
     - 1,722 on 1,707 edges
     - 429 on 425
   * - P8 and T11 (after the reframer step): main route, after ``repair_design``, last
     - 1,374, 1,299, 1,150
     - 414, 2,163, 1,399

The capacity that these figures count against is the layers' tracks less the 25% that the
platform's global-route settings hold back on every routing layer for detailed routing. After
each of these routes the router reports that every overflowing gcell edge still has free
tracks, and on P7 and T10 the main route's last pass left no gcell edge short of tracks (on
T11 it left 9, which the incremental routes after it cleared): the overflow is a use of that
reserve, not a demand beyond the tracks, which is why detailed routing ends with 0 violations
at both levels. P8 and T11 show the same places: 80% of the partition's overflow into
detailed routing lies in five windows at x 0 to 40 um and y 100 to 120 um and 150 to 160
um, and 97% of the top's in the spine's middle (x 100 to 200 um, y 350 to 450 um).

Two further readings of the partition:

* The router is not stopped short. The main route ends on its own after 23 of its 30
  congestion passes. Given 100 passes (``make lsw_port-route`` on a copy of P7's build with
  ``GLOBAL_ROUTE_ARGS="-congestion_iterations 100 -congestion_report_iter_step 10 -verbose"``),
  it ended after the same 23 passes with the same 1,992 tracks and the same 1,722 into
  detailed routing.
* The bands are not denser in cells than the rest. In the final layout the cell density
  (taps counted, fill left out) of the 66 whole 20 x 10 um windows outside the register-file
  columns runs from 68% to 85%, median 80%; the five windows with the most overflow (x 0 to
  40 um, y 110 to 120 um and 150 to 170 um, 67% of the overflow into detailed routing) hold
  79% to 82%. A placement density screen over the bands would move their cells into windows
  just as full; the demand comes from the nets' shape (three lanes into each slot
  multiplexer), as found above.

At the top, 97% of the overflow into detailed routing lies in the spine's middle, x 150 to
200 um and y 350 to 450 um, where the crossbar gathers the eight ports' words (cell density
54% and 57% in those two 50 x 50 um windows); it is 82% horizontal. The main route leaves 111
tracks there; ``repair_design``'s 18,660 buffers (for long wires and for the slew into the
partitions' pins) raise it to 4,726, 97% in the same two windows, and the incremental routes
that follow bring it back to 429.

So neither level reaches a global route without overflow against the adjusted capacity, for
the reasons above, and both stay within the layers' tracks. Lowering the reserve would give
a zero figure without changing a wire, and is not done.
