P4 and T5: register-file clocks and straps, tree roots, bump grid
==================================================================

Run S2 left the partition with two misses, and flat timing over P3 and T3 with a
third. Five leaf buffers that also drove a register file's two clock pins
(2 x 25 fF) gave 79.7 ps of clock pin slew at TT against 60 ps. One core strap
pair crossed each register file, so its whole current went up through a few
M5-M6 cuts beside it, and the drop reached 1.65% on VDD against 0.5%. Over both
levels ``core_clk`` arrived at 628 to 712 ps at SS against 650 ps: 323 to 337 ps
at the partition pins and 263 to 336 ps inside a partition, against a plan of
350 and 270 ps.

Fix
---

* Each register file gets a BUFx12 of its own, fed from the net above the leaf
  buffer nearest to it, so it stands at the depth of that leaf's flops and the
  leaf drives flops only.
* A macro grid draws a strap pair every 1.35 um over each register file, and
  its first power strap covers the pin edge as the core strap did. The core
  straps over the macro go, and an M5 blockage over the pin edge keeps the
  router on M4 there (without it the router dropped onto the first pin from M5
  and shorted to the supply bar beside it).
* A first check of that grid moved the worst drop to the buffers at the pin
  edge of the west column, 0.59% on VSS: the rows there end 3.3 um past the
  last core pair. One more pair over the last sites of the rows west of each
  column feeds them from both ends.
* BUFx16f and BUFx24 join the tree's buffer list at both levels, with BUFx24 at
  each root. In a trial at the clock tree stage the partition's tree came 18 ps
  earlier; a slew aim of 50 ps made it later and was dropped.
* The top's M9 pairs repeat every 25 um instead of 20, so that each rail's
  bumps, 50 um apart, sit on straps of their own net
  (``scripts/bump_sources.py``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (P3, T3)
     - after (P4, T5)
   * - partition setup WNS at SS, flow (ps)
     - +26.45
     - +13.37
   * - partition hold WNS, SS and FF, flow (ps)
     - +2.65
     - +14.78
   * - top setup WNS at SS, flow (ps)
     - +12.39
     - +12.77
   * - top hold WNS, SS and FF, flow (ps)
     - +10.05
     - +10.53
   * - router violations
     - 0, 0
     - 0, 0
   * - partition global-route overflow (tracks)
     - 346
     - 2,511, cleared by detailed routing
   * - standard cells with taps, partition and top
     - 90,169 and 100,047
     - 89,929 and 104,168
   * - ``core_clk`` insertion at SS over both levels (ps)
     - 628 to 712, mean 653
     - 552 to 623, mean 571
   * - ``core_clk`` skew over both levels, SS and FF (ps)
     - 84, 59
     - 71, 58
   * - flat setup and hold WNS (ps)
     - +12.39, +2.65
     - +12.77, +10.53

Lines from ``make flat-timing`` on P4 and T5::

    flat gate func/SS: setup WNS 12.77 ps (TNS 0), hold WNS 37.53 ps (TNS 0), core_clk latency 552.31 to 622.94 ps (mean 571.35), skew 70.64 ps over 104352 registers
    flat gate func/FF: setup WNS 170.9 ps (TNS 0), hold WNS 10.53 ps (TNS 0), core_clk latency 347.15 to 405.51 ps (mean 367.78), skew 58.35 ps over 104352 registers
    note core_clk latency loden_lsw: 9640 registers, 589.72 to 622.94 ps, mean 603.48 ps

The partition's setup margin in the flow fell by 13 ps. The register-file grid
and the pin-edge blockage take M5 tracks over the macros, and the global router
overflowed more before detailed routing cleared it. The partition's own
sign-off run on these files is record S3.
