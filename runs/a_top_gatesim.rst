Top gate-level runs from arbitrary power-up states
=================================================

The sign-off command's gatesim check runs the top bench on the synthesized and
final netlists from seeds 1 to 3 and from all ones. In S5 (T8) it passed 0 of
24. Two causes were named there, and both lay in the design.

Cause 1: slip pulses before reset
---------------------------------

From random starts the links came up about 2,700 ns later than from zero (busy
window from 3,600 ns instead of 870 ns), and ``workload``, ``short_frames`` and
``ahb`` ran past their 6,000 ns watchdogs. Drawing one module at a time at
random, with the rest from zero, pointed at the lane receiver. Its ``slip``
register powers up at random and drives ``phy_rx_slip`` until the lane reset
synchronizer has been cleared by a clock edge. Each early pulse moves the
gearbox one bit, so a lane whose gearbox started on the block boundary needed up
to 65 slips to come back to it, about 18 lane cycles each.

The partition now holds ``phy_rx_slip`` low with the lane reset pin itself
(``phy_rx_slip = lane_slip & lane_rst_n`` in ``rtl/lsw_port.v``), since the pin
is the only signal with a known value before the first clock edge. The path from
``lane_rst_n`` to the slip pins got a bound in every mode at both levels (2.56 ns
in the partition, 10 ns at the top, where the lane reset ports enter at the
bottom edge; flat timing on P6/T9 missed 2.56 ns by 104 ps there).

Cause 2: assertions before reset
--------------------------------

From random and all-ones starts, the immediate assertion at ``lsw_ingress.v``
line 183 fired at time 0. Every assertion in ``rtl/`` now waits until its
domain's reset has been applied once (a ``reset_seen`` flag under
``ifndef SYNTHESIS``), so the synthesized netlists are unchanged by this part
(``make eqcheck-LEVEL``).

Bring-up bound
--------------

The benches no longer start fixed watchdogs at time 0. Each run waits for every
link within the bound derived in the interface specification ("Bring-up time":
5,305 lane cycles, 13.58 us, at ``stat_lock`` and ``stat_aligned``; 5,309 at the
top's PORT_STATUS), and starts its own watchdog at link-up. A far end that sends
invalid headers on one lane (``+bad_headers_lane=N``, ``+bad_headers_port=P``)
fails at the bound at both levels, for example ``port 2 link not up 13591.2 ns
... LOCK 11011111`` at the top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - gatesim
     - note
   * - S5 (T8)
     - 0 of 24
     - random starts: late lock, watchdogs; ones and seed 2: assertion at time 0
   * - bench changes only, committed RTL (T8 netlists)
     - seeds 1 and 3 pass on both netlists
     - seed 2 and ones still stop on the assertion
   * - with the RTL step, links up at 549.6 ns from random starts
     - 24 of 24 on T9's netlists (``--only gatesim``, ``build/so-top-gs``)
     - every run from seeds 1, 2 and 3 and from all ones
   * - S10 (T10), whole run
     - 24 of 24
     - synthesized and final netlists, every run from seeds 1, 2, 3 and ones
