Top timing audit time-out
=========================

The sign-off command's clocks, constrained, exceptions and sdc checks share one
timing audit of the func mode at SS. At the top it did not finish in S5 (60
minutes at patience 3), so none of the four was judged.

Where the time goes
-------------------

We read the audit's log and its table (``timing/func/SS/audit.log`` and
``audit.tsv``) and ran the clocks group alone on T8 (``--only clocks``,
``build/so-top-audit``), logging the table's size every two minutes. The audit
first lists every data pin (20,098) and the SDC commands (26,177), then takes a
census of the paths at every port before and after the exceptions, then the
ports' registers. At the top the census dominates: 8,695 port bits have paths
(1,641 in the partition), and each census took about half an hour of the run.

.. list-table::
   :header-rows: 1

   * - audit stage (T8, machine shared with other runs)
     - from
     - to
   * - timing runs of the other modes and corners, then the audit's set-up
     - 18:50
     - 18:59
   * - census before the exceptions, 8,695 port rows
     - 18:59
     - 19:31
   * - census after the exceptions, 6,636 port rows in S5
     - 19:31
     - past 19:56 (at least 5,601 rows written)
   * - stopped by the time-out
     -
     - 21:00

The run took 2 h 14 min on the wall clock and stopped with the time-out of 60
minutes that patience 3 gives, so the time-out does not count wall time on a
loaded machine. The log repeats STA-1010 (no common period between ``core_clk``
and ``hclk``, and between each lane clock and ``hclk``) over a thousand times.
The periods in the SDC are the rounded 740.7, 2,560 and 3,333 ps of the locked
limits. With the exact 1.35 GHz and 300 MHz they would share a period of 320 ns,
but a core period above 740.7 ps would exceed the limit, so we kept them.

Every crossing at the top is already declared as the command asks: a
``set_max_delay -ignore_clock_latency`` bound with ``set_false_path -hold``
(``constraints/loden_lsw/crossings.sdc``), with no clock groups and no full
false paths.

Change
------

``patience`` was a key under ``[vars]``, where ``-D patience=9`` did not
change it, so the measurement above ran at 3 as well. It is now a top-level key
set to 9 (three hours), the least multiple that covers the S5 census plus the
ports' registers with the margin that a loaded machine needs.

Result in S10
-------------

The top's whole run S10 on T10 (``signoff run signoff/loden_lsw.toml -j 8
--record``, started 00:09) ran the audit of the func mode at SS from 00:30:10 to
02:42:41, 2 h 12 min on the wall clock with one thread, beside the drc windows,
the shift mode's own audit and, for its first hour, a CI run in another clone.
It wrote 8,695 port rows in its census before the exceptions (00:38 to about
01:30), 8,769 after them (to about 02:33), then 4,648 port registers and 33,555
timed endpoints. All four checks passed::

    PASS  exceptions   3 of 3 items passed, 9195 s
    PASS  clocks       13 of 13 items passed, 9195 s
    PASS  constrained  19 of 19 items passed, 9198 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, hresetn, lane0_rst_n, lane1_rst_n, lane2_rst_n and 5 more
    PASS  sdc          29 of 29 items passed, 9219 s

So patience 9 (three hours) covers the audit at this size with 48 minutes to
spare, and the crossings stay declared as they were: bounds with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, no clock
groups. The four pending rows were removed before S10.
