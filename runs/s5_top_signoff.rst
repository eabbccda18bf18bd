T6 to T8 and S5: the top's grid, scan ends and whole sign-off
=============================================================

The top was routed again on the partition of run P5 (T6), then twice more for
what its own checks found.

* T7. Solved at its bumps (``make top-ir``), the top dropped 4.22% on VDD and
  4.41% on VSS against 2.5% with 1.6 um straps on M8 and M9 at 20 and 25 um. M8
  and M9 carry no signals, so they now have 2.0 um straps, their widest, in
  pairs every 10 and 12.5 um. The drop fell to 1.57% and 1.49%.
* T8. The first whole run of the top stopped on its structure check (the
  AHB-Lite inputs that the slave never reads, now listed with their reason) and
  on its crossings check, which had no entries for the top. With the
  crossings listed, one failure was left: the ``hclk`` scan chain ended on
  ``u_ahb_regs.status_meta[45]``, the first stage that takes the partitions'
  lock levels, so its output also fed ``scan_out[16]``. The stitch now takes a
  list of first-stage patterns, and the floorplan check, which had missed it,
  fails T7 on it.

S5 ran every check on a copy of P5 and T8 (``-D build=build/snap6``) on six
threads with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, every mode and corner (top's own paths, partitions by their views)
     - pass, setup +13.0 ps, hold +10.4 ps
   * - crossings
     - pass, 10 of 10 (reset and scan entries of scheme other are taken on
       their reasons)
   * - lock, size, structure, design, placement, grid, equiv, rtl, corners,
       macros, coverage (98.6% of lines, 97.6% of branches), bench, lvs,
       routing, electrical, mutants (26 of 30, 16 of 20), drc, levels, goals
     - pass
   * - gatesim
     - fail, 0 of 24 (below)
   * - power, ir
     - error: the locked ``[power]`` table names the register files, which lie
       inside the partitions, and the command refuses them at the top
   * - clocks, constrained, exceptions, sdc
     - error: the timing audit (func, SS) had not finished after 60 minutes
   * - verdict
     - SIGNOFF FAIL

Lines from the report::

    PASS  slack        42 of 42 items passed, 696 s
    FAIL  gatesim      0 of 24 items passed, 923 s
    ERROR power        0 of 1 items passed, 1032 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    PASS  mutants      2 of 2 items passed, 4146 s
    ERROR clocks       0 of 1 items passed, 4370 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  drc          3 of 3 items passed, 7576 s
            note: the deck ran on 560 of the die's 2800 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL loden_lsw (not signed off): 22 passed; failed: gatesim, power, clocks, sdc, constrained, exceptions; open: ir

Gate-level runs. From random power-up states the lanes lock about 2,700 ns
later than from a zero start: the workload's busy window begins at 3,600 ns
instead of 870 ns and then carries the same 197.53 Gb/s, and the workload,
short_frames and ahb runs overrun the bench's 6,000 ns watchdog. The command's
own build of the synthesized netlist passes workload and ahb from
``+verilator+rand+reset+0``, and an RTL run in the simulator with only
``lsw_lane_rx`` drawn at random shows the same delay, so the watchdogs do not
allow for block lock from an arbitrary lane state. From random and all-ones
starts the partition RTL's assertion at ``lsw_ingress.v:183`` also fires at time
0, before reset has acted. ``tools/gate_bench.sh`` runs all twelve runs on both
netlists of T8 in the simulator, from its unknown start, and all pass. The
fixes change the bench and the frozen RTL and are not made yet.

Power and IR drop at the top are measured by ``make idle-power`` and
``make top-ir`` on P5 and T8: 51.5 mW of the spine's standard cells in the busy
window beside eight partitions at 90.62 mW, and 1.572% on VDD and 1.487% on VSS
at the bumps.

The timing audit behind clocks, constrained, exceptions and sdc ran out of its
60 minutes (patience 3). Its log warns that ``core_clk`` has no common period
with the lane clocks and ``hclk``, whose crossings the SDC bounds with
``set_max_delay``, so those checks are open until a longer run or a changed
declaration of those crossings. The drc check ran the deck on 560 of the die's
2,800 windows in about two hours, and the pending rows for the audit checks and
the gate-level runs were written while S5 ran, so its verdict counts them as
failed rather than open.

