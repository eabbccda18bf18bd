S1: first whole sign-off of the partition
=========================================

The sign-off command ran every check on a copy of the partition's final files
(netlist, DEF, GDS and views of the run after P2, before the lane inputs moved
to the falling edge), with ``-D build=build/snap1``. It took about 30 minutes
on four threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - lock, placement, size, structure, grid, design, lvs, equiv, parasitics,
       corners, power, routing, macros, bench
     - pass
     -
     -
   * - crossings
     - fail: crossings with no entry
     - the configuration listed none; the transmit FIFO's empty flag crossed
       as a compare of lane-side pointers; the link level crossed as logic of
       several lane registers
     - entries by scheme with reasons; the empty flag taken from the write side;
       the link level registered before it crosses
   * - electrical
     - fail: ``scan_out[1]`` meets logic with no buffer
     - port buffering ran while the scan outputs were still tied
     - the stitch adds a buffer at each scan output
   * - slack
     - fail: setup -650 ps at SS, -196 ps at TT, from ``lane_rst_n``
     - the functional mode bounded the reset's assertion at 740 ps, which
       reaches 4,631 registers through the synchronizer's asynchronous clear,
       while the flow bounded it at the 10 ns shift period
     - a reset is held for 32 lane cycles, so one lane period (2,560 ps) bounds
       the assertion in the functional modes
   * - ir
     - fail: 1.65% on VDD and 1.46% on VSS, against 0.5%
     - the drop peaks at the egress register files (11.6 mV at
       ``u_egress.g_slice[3]``): the partition's M5 and M6 straps at 5.4 um
       carry the register files' current to the M6 pins
     - open
   * - coverage
     - error: a bench run failed
     - the bench was being changed while the check ran
     - the bench as committed passes all twelve runs

Lines from the report::

    FAIL  slack        40 of 42 items passed, 774 s
            fail setup/func/SS: -0.65027 ns (at least 0), lane_rst_n to u_rx_fifo.g_row[1].data[307]$_DFFE_PP_/D; 4631 of 43585 endpoints miss
    FAIL  ir           0 of 2 items passed, 1395 s
            fail drop/VDD: 1.6521 % (at most 0.5), 11.6 mV at u_egress.g_slice[3].u_sram.u_macro (75.892, 105.744)
    PASS  routing      6 of 6 items passed, 1469 s
    PASS  lvs          7 of 7 items passed, 340 s

Not run to the end in S1: gate-level simulation, mutants, drc and the
other checks after ``bench`` in the log; the next whole run will give them.
