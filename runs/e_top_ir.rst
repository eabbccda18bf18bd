Top IR drop in the sign-off command
===================================

With the new limits (no ``[power]`` table at the top) the sign-off command solves
the top's drop itself, fed at the bumps of ``signoff/loden_lsw.bumps.toml``, with
each partition drawing the power of its own sign-off run (90.62 mW, S4). On T8
it failed where our own check had passed:

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node
   * - ``make top-ir`` on T8 (own check, layout tool's solver)
     - 1.572%
     - 1.487%
     - ``u_port6`` terminal
   * - sign-off ``--only power,ir`` on T8 (``build/so-top-pwr``)
     - 5.01%, 35.1 mV
     - 4.36%, 30.5 mV
     - ``u_port6`` (275.508, 306.501), ``u_port5``

Power passed in the same run: 747.93 mW at TT in the workload test, of which
724.98 mW are the eight partitions.

Cause of the difference
-----------------------

We read the command's inputs and wrote the network that OpenROAD solves for the
same database (``write_pg_spice`` with only ``u_port6`` drawing current). Two
things separate the figures:

* The command gives M7, M8 and M9 0.401 ohm a square. Our own check took M8 and
  M9 from the flow's ``set_layer_rc`` figures (8.4e-3 and 8.9e-3), about 48
  times lower, so it understated the top's mesh.
* The solver joins a partition's supply terminal to its M6 pins at one point of
  each pin, on the partition's centre line (34 connections of 1 mOhm, all at
  x = 275.508 for ``u_port6``). The partition's whole current then runs along
  the 0.288 um M6 pins to the nearest M7 straps of the top, which stood 7.0 and
  14.6 um away (21.6 um pitch). That lateral run gave about 28 mV of the 35 mV,
  while the standard cells around the partitions read at most 1.05%.

The second point is a simplification of the solver: inside the partition the
current enters its M6 pins all along them from the partition's own M5 straps.
The top's grid still has to carry the current to the point where sign-off draws
it, and a denser M7 crossing helps the real grid too, so we fixed it in the grid.

Fix and trials
--------------

Each trial is T8's netlist on P5, rerouted with the changed grid
(``build/snapT``, ``build/snapT3``) and checked with ``--only ir``.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - T8: partition M7 every 21.6 um, M8 pairs every 10 um
     - 5.01%
     - 4.36%
   * - partition M7 pairs every 10.8 um, one astride the centre line
     - 2.49%
     - 2.26%
   * - as above, and M8 pairs every 8 um
     - 2.14%
     - 1.98%

The last grid is in ``flow/scripts/loden_lsw_pdn.tcl`` (commit ``d2cf9a4``). The
whole run on the rebuilt top gives the figure that counts (see the run table).
Once the command had solved the top's drop, ``make top-ir`` was retired: it
measured the same thing with the wrong resistance on M8 and M9.

In the whole run S10 on T10 the command read 2.17% on VDD (15.2 mV at
``u_port6``, 275.508, 306.501) and 2.01% on VSS (14.1 mV at ``u_port1``), within
0.04 points of the last trial, against the limit of 2.5%.
