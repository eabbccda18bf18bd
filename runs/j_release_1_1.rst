S19 and S20: release 1.1 on P8 and T11, and the hand-off SDCs
==============================================================

Release 1.1 signs off the layouts P8 and T11 that S17 and S18 signed off, built
from the RTL of commit ``8b85bb2``. The layouts in the build folder were checked
against their inputs by content before the runs: the synthesis and view stamps
of both levels held the same sums, so only the GDS merge and the views were
written again, and no stage of place and route ran.

S19: the partition's release bars
---------------------------------

``signoff run signoff/lsw_port.toml -j 4 --release --out build/release/lsw_port``
ran on P8 at commit ``7ff1b22``. The commits after it add the hand-off SDC
writer, its check and documents, and change no file that the sign-off
configuration reads.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3014 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lsw_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure of S17 held: setup +40.5 ps (``u_rx_fifo.read_binary[0]``
to ``u_rx_core.u_reframer.block_payload[174]``), hold +15.7 ps, IR drop 0.413%
on VDD and 0.391% on VSS, coverage 99.24% of lines and 97.84% of branches,
mutants 27 of 30 and 18 of 20 controls, 24 of 24 gate-level runs.

S20: the top's release bars
---------------------------

The first start of the top's run, right after S19, was stopped about 20
minutes in by the kernel's out-of-memory killer: three flat timing sessions of
the hand-off SDC writer (about 10 GB each) ran beside it. That writer no longer
writes flat SDCs, and the run was started again alone with
``signoff run signoff/loden_lsw.toml -j 8 --release --out build/release/loden_lsw``,
its levels check reading S19's partition report.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6021 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS loden_lsw: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 6,029 s at eight threads. Every recorded figure of S18 held: setup
+21.2 ps, hold +10.1 ps, IR drop 2.17% on VDD and 2.01% on VSS, coverage 99.14%
of lines, mutants 26 of 30 and 17 of 20 controls with the survivors of S18, and
24 of 24 gate-level runs. The levels check read S19's report
(``build/release/lsw_port/report.json says PASS``), and the timing audit's
groups ended 5,041 s into the run.

Worst paths
-----------

``make worst-paths`` lists each level's five worst setup paths at SS and hold
paths at FF from its release run, one path for each endpoint, over both modes.

.. code-block:: text

   lsw_port, S19
   setup at SS
      slack ps  mode   start -> end
         40.47  func   u_rx_fifo.read_binary[0]$_DFF_P_/QN -> u_rx_core.u_reframer.block_payload[174]$_DFFE_PP_/D
         42.15  func   u_rx_fifo.read_binary[0]$_DFF_P_/QN -> u_rx_core.u_reframer.block_payload[168]$_DFFE_PP_/D
         43.29  func   u_rx_fifo.read_binary[0]$_DFF_P_/QN -> u_rx_core.u_reframer.nfc_count[0]$_DFFE_PP_/D
         43.70  func   u_rx_fifo.read_binary[0]$_DFF_P_/QN -> u_rx_core.u_reframer.nfc_count[1]$_DFFE_PP_/D
         45.03  func   u_rx_fifo.read_binary[0]$_DFF_P_/QN -> u_rx_core.u_reframer.nfc_count[2]$_DFFE_PP_/D
   hold at FF
      slack ps  mode   start -> end
         15.65  func   scan_in[0] -> u_tx_fifo.g_row[5].data[369]$_DFFE_PP_/SI
         15.65  shift  scan_in[0] -> u_tx_fifo.g_row[5].data[369]$_DFFE_PP_/SI
         16.27  func   u_lane_side.u_tx.row[2]$_DFF_P_/QN -> u_lane_side.g_lane[2].u_rx.rx_previous[62]$_DFF_P_/SI
         16.27  shift  u_lane_side.u_tx.row[2]$_DFF_P_/QN -> u_lane_side.g_lane[2].u_rx.rx_previous[62]$_DFF_P_/SI
         16.62  func   scan_in[1] -> u_tx_fifo.g_row[4].data[291]$_DFFE_PP_/SI

.. code-block:: text

   loden_lsw, S20
   setup at SS
      slack ps  mode   start -> end
         21.20  func   u_spine.u_counters.rx_frame[5]$_SDFF_PP0_/QN -> u_spine.u_counters.g_port[5].g_counter[0].count[31]$_SDFF_PP0_/D
         22.61  func   u_port0/nfc_pause -> u_spine.g_output[0].u_out_station.pause$_SDFF_PP0_/D
         23.79  func   u_spine.g_output[1].u_arbiter.popped_last$_SDFF_PP0_/QN -> u_spine.g_output[6].u_arbiter.stage_index[0]$_DFF_P_/D
         24.77  func   u_spine.u_counters.rx_frame[6]$_SDFF_PP0_/QN -> u_spine.u_counters.g_port[6].g_counter[0].count[31]$_SDFF_PP0_/D
         26.12  func   u_spine.u_counters.tx_frame[1]$_SDFF_PP0_/QN -> u_spine.u_counters.g_port[1].g_counter[3].count[31]$_SDFF_PP0_/D
   hold at FF
      slack ps  mode   start -> end
         10.08  func   u_spine.g_output[5].u_out_station.egr_data[122]$_DFF_P_/QN -> u_spine.g_output[4].u_out_station.egr_data[244]$_DFF_P_/SI
         10.08  shift  u_spine.g_output[5].u_out_station.egr_data[122]$_DFF_P_/QN -> u_spine.g_output[4].u_out_station.egr_data[244]$_DFF_P_/SI
         10.09  func   u_spine.g_output[2].u_out_station.egr_data[179]$_DFF_P_/QN -> u_spine.g_input[0].u_in_station.word_data[30]$_DFF_P_/SI
         10.09  shift  u_spine.g_output[2].u_out_station.egr_data[179]$_DFF_P_/QN -> u_spine.g_input[0].u_in_station.word_data[30]$_DFF_P_/SI
         10.48  func   u_spine.g_output[0].u_out_station.egr_data[169]$_DFF_P_/QN -> u_spine.g_output[1].u_out_station.egr_data[246]$_DFF_P_/SI

The top's setup margin is bound by the spine's event counters: a frame event
registered at the partition pin drives the increment of a 32-bit counter whose
carry reaches ``count[31]`` in the same cycle, and the output arbiters'
``popped_last`` to ``stage_index`` path is within 3 ps of it. The first change
to widen it would be to split each counter's increment into two 16-bit halves
with a registered carry, which the counters allow because a count is read
over the AHB-Lite port many cycles after the event. The arbiter path comes
next.

Hand-off SDCs
-------------

``make handoff`` now writes each level's constraints as plain SDC, one file for
each mode and corner (``lsw_port`` at slow, typ and fast, ``loden_lsw`` at slow
and fast), from the final layout loaded at that corner alone. The budgets'
reference registers differ between corners, as the sign-off runs' own tables
show (``core_clk`` at the partition: ``u_tx_fifo.g_row[6].data[435]`` at SS,
``u_rx_core.u_ingress.stage2_data[100]`` at TT and
``u_egress.bytes_store[59][3]`` at FF in S17), so each corner has its own file.
The router's own session ranks the registers by another branch of the helper
and gave ``u_rx_core.u_ingress.desc_store[100][2]`` for ``core_clk`` at SS, so
the files are written in OpenROAD's STA, which runs the same branch as
sign-off. On the flow's SPEF that branch gives ``u_tx_fifo.g_row[6].data[370]``
at SS, next to sign-off's choice on its own extraction. The flat SDC is not
handed off: its sessions took about 10 GB each and had not ended after 15
minutes, and in the run with the helper's measure kept for the session its
procedure found no top clock at the partitions' clock pins, which was not
followed further. The manifest of the new hand-off has no
``needs`` line.

``make handoff-timing`` read each file with only the hand-off netlist, views and
SPEF and the kit's cell Liberty, and read the project's own constraints in the
same session. All 8 sessions at SS and FF gave the same figures, path for path,
unconstrained endpoints included (19,851 at the partition in shift mode, where
``scan_en`` holds every functional input of a scan flop, and 16 at the top in
func mode). A copy of ``lsw_port_func_slow.sdc`` with the reference pin of one
``set_input_delay`` taken out failed it:

.. code-block:: text

   FAIL bad/timing/lsw_port_func_slow.txt: differs from the project's own constraints in hold (-192.28 egr_valid {u_egress.input_valid$_SDFF_PP0_/D} against 38.66 ...

Set against the sign-off runs S17 and S18 (worst slack in ps, hand-off less
sign-off), with the hand-off SPEF and with the sign-off runs' own extraction:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup
     - hold
     - input setup
     - input hold
     - output setup
     - output hold
   * - ``lsw_port`` func SS, hand-off SPEF
     - -5.46
     - -1.06
     - -2.61
     - -1.06
     - -1.11
     - +3.13
   * - same, sign-off SPEF
     - +0.00
     - +0.24
     - -1.32
     - +0.24
     - +1.32
     - -0.24
   * - ``lsw_port`` func FF, hand-off SPEF
     - +0.64
     - +0.51
     - +0.64
     - +0.51
     - -2.14
     - -0.04
   * - same, sign-off SPEF
     - +1.30
     - +0.61
     - +1.30
     - +1.61
     - -1.30
     - -1.60
   * - ``loden_lsw`` func SS, hand-off SPEF
     - -4.40
     - -0.45
     - -55.43
     - +2.77
     - -34.41
     - +7.64
   * - same, sign-off SPEF
     - +0.00
     - +0.00
     - -54.59
     - -0.00
     - +0.00
     - +0.00
   * - ``loden_lsw`` func FF, hand-off SPEF
     - +3.25
     - -0.63
     - -31.66
     - +2.06
     - +150.02
     - +5.12
   * - same, sign-off SPEF
     - -0.00
     - +0.00
     - -31.00
     - -0.18
     - +153.47
     - +0.18

What the differences come from, as far as these runs show:

* Parasitics. The hand-off SPEF is the flow's extraction, and sign-off extracts
  the DEF again with its own rules. With the sign-off runs' SPEF read instead,
  the top's func figures at SS equal S18's to 0.01 ps, and the partition's
  come within 1.6 ps.
* The fixed reference register. With the sign-off SPEF, the hand-off files keep
  the registers chosen on the flow's SPEF, while the project's constraints pick
  again. That moves the partition's port slacks by up to 1.6 ps, so
  ``make handoff-timing`` fails in that setting (``HANDOFF_PARASITICS=signoff``)
  by design.
* Input setup is not the same figure. Sign-off's table keeps one path for each
  endpoint, so an input path shows only where it is the endpoint's worst, while
  ``-from`` the inputs gives the worst input path over all endpoints. At the top
  it ends at a partition pin (``phy0_rx_data[369]`` to ``u_port0``), which is an
  endpoint of the view.
* Not explained: the top's output setup at FF (+150 ps; sign-off names
  ``u_port0/phy_rx_slip[3]`` to ``phy0_rx_slip[3]`` at 820.26 ps, a path that the
  STA session does not report as the worst to an output), and every shift-mode
  figure. In shift mode sign-off's items name the functional paths of its func
  items (hold +39.72 ps at ``u_tx_fifo.g_row[5].data[369]/SI`` in both modes at
  the partition, setup +95.2 ps on a reframer data input that ``scan_en`` holds),
  while the STA session with the shift SDC reports shift paths only, with setup
  +330 ps and more. These rows are not comparable as they stand, and are left
  open.

Clock skew on timed paths
-------------------------

``make flat-timing`` printed "272.25 ps on timed paths" for func at SS beside
the 48.22 ps register spread that the limit of 120 ps applies to. The figure
is OpenSTA's ``report_clock_skew -setup``, and its pair ends at
``u_port1/u_root_gate.u_cell/CLK``: the enable check of a partition's root
clock gate, whose clock pin stands 300 ps ahead of the registers that it
gates. The flat report now also gives the same report with the clock gates'
enable checks set aside (``core_clk_register_skew_setup_ps``). The worst
register pair on a timed path is then the spine's output station register
``u_spine.g_output[3].u_out_station.egr_data[5]`` (late arrival 651.54 ps) to
``u_port3/u_egress.input_data[5]`` (early arrival 525.18 ps), 124.88 ps with
the derates, the 22 ps uncertainty and 23.48 ps of reconvergence credit; at FF
98.22 ps. The integration notes ("Flat timing") say why the limit applies to
the spread. Shift mode gives the same pairs. An earlier run of the first form
of this report gave 272.25 ps in shift mode, still at the root gates; the run of
the committed script (``make -j2 flat-timing FLAT_THREADS=2``, as CI runs it)
gives the func pairs there, and the cause of the earlier figure was not found.
