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
