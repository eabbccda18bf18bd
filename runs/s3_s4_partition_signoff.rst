S3 and S4: whole sign-off of the partition, SIGNOFF PASS
=========================================================

Both runs took every check on copies of the final files (``-D build=build/snap4``
for S3 on P4, ``build/snap5`` for S4 on P5) on four threads, with ``--record``.
S3 passed the clock pin slew that S2 had missed, the register-file drop, every
timing, layout and function check, and wrote the first ``runs/signoff.csv``. It
failed on two stale pending rows (slew and record, which it no longer needed)
and on IR drop at a new spot, the BUFx24 clock root at the core's east edge,
4.8 um from the last core strap pair. P5 added a strap pair over the east edge's
last sites, and S4 passed every check.

.. list-table::
   :header-rows: 1

   * - check
     - S2 (P3)
     - S3 (P4)
     - S4 (P5)
   * - ir, VDD
     - 1.65%, register files
     - 0.59%, clock root
     - 0.41%, register files
   * - ir, VSS
     - 1.46%
     - 0.62%, clock root
     - 0.39%
   * - clocks, pin slew at TT
     - 79.7 ps on 98 pins
     - pass
     - 31.9 ps, 0 pins over 60 ps
   * - slack, setup and hold over every mode and corner
     - +32.6 ps, +3.5 ps
     - +18.5 ps, +15.1 ps
     - +31.2 ps, +17.3 ps
   * - coverage, lines and branches
     - pass
     - pass
     - 99.2%, 97.8%
   * - mutants, all and control
     - pass
     - pass
     - 26 of 30, 17 of 20
   * - every other check
     - pass but crossings
     - pass
     - pass
   * - verdict
     - FAIL
     - FAIL (stale pending rows, ir open)
     - PASS

Lines from the report of S4::

    PASS  ir           2 of 2 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 2143 s
    PASS  gatesim      24 of 24 items passed, 2399 s
    PASS  clocks       16 of 16 items passed, 2648 s
    figures: ... synth_cells=67276 die_area_um2=21947 core_area_um2=21298 cell_area_um2=14498 wire_length_um=6.7416e+05 power_mw=90.622 period_ns=0.7407 setup_slack_ns=0.031154 hold_slack_ns=0.017328 ...
    SIGNOFF PASS lsw_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drc check ran its deck on 50 of the die's 247 windows, as it does by
default, and the equivalence and RTL checks compare with ``scan_en`` low and the
scan outputs left out. The register files' power and timing are the assumed
5 mW and 3 mW and their typical views, so IR drop and the paths through them are
estimates, as the report notes.
