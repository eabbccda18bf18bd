Runs
====

Each row is one run of the flow at full size, SS corner, 1.35 GHz, with the
clock uncertainty and 5% derates (10% on the register files). WNS and TNS are
setup figures in ps and ns; hold is the worst hold slack in ps. From P3 and T3
on, both are the flow gate's worst over SS and FF with the flow's parasitics. Overflow is the
global router's count of tracks over capacity. Area is standard-cell area in
um2 without the register files. A record of each run that decided something is
named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
     - record
   * - P0
     - stand-in partition
     - detailed route
     - -709
     - n/a
     - +8.7
     - 0
     - 0
     - 9,223 (synthesis)
     - 3,636
     - ``p0_standin_route.rst``
   * - P1
     - ``lsw_port``
     - placement
     - -656
     - -7,919
     - +17
     - 1,844
     - n/a
     - 65,472
     - 12,890
     - ``p1_partition_place.rst``
   * - P1
     - ``lsw_port``
     - clock tree
     - -838
     - n/a
     - met
     - n/a
     - n/a
     - n/a
     - n/a
     - ``p1_partition_place.rst``
   * - T1
     - ``loden_lsw``
     - placement
     - -935
     - -4,287
     - +43
     - 250,601
     - n/a
     - 57,192
     - 8,040
     - ``t1_top_place.rst``
   * - P2
     - ``lsw_port``
     - final (routed)
     - +26.0
     - 0
     - +4.5
     - 881 (global)
     - 0
     - 87,734
     - 16,349
     - ``p2_partition_final.rst``
   * - T2
     - ``loden_lsw``
     - final (routed)
     - +17.3
     - 0
     - +9.4
     - 3,987 (global)
     - 0
     - 98,635
     - n/a
     - ``t2_top_final.rst``
   * - P3
     - ``lsw_port``
     - final (routed)
     - +26.45
     - 0
     - +2.65
     - 346 (global)
     - 0
     - 90,169
     - 14,516
     - ``p3_t3_falling_edge.rst``
   * - T3
     - ``loden_lsw``
     - final (routed)
     - +12.39
     - 0
     - +10.05
     - 102 (global)
     - 0
     - 100,047
     - 10,534
     - ``p3_t3_falling_edge.rst``
   * - S1
     - ``lsw_port``
     - whole sign-off
     - -650 (reset bound)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``s1_partition_signoff.rst``
   * - S2
     - ``lsw_port``
     - whole sign-off
     - +32.6
     - n/a
     - +3.5
     - n/a
     - 0 (drc)
     - 67,276 (synthesis)
     - 14,395
     - ``s2_partition_signoff.rst``
   * - P4
     - ``lsw_port``
     - final (routed)
     - +13.37
     - 0
     - +14.78
     - 2,511 (global)
     - 0
     - 89,929
     - n/a
     - ``p4_t5_clock_and_grid.rst``
   * - T5
     - ``loden_lsw``
     - final (routed)
     - +12.77
     - 0
     - +10.53
     - 376 (global)
     - 0
     - 104,168
     - n/a
     - ``p4_t5_clock_and_grid.rst``
   * - S3
     - ``lsw_port``
     - whole sign-off of P4
     - +18.5
     - n/a
     - +15.1
     - n/a
     - 0 (drc)
     - 67,276 (synthesis)
     - 14,582
     - ``s3_s4_partition_signoff.rst``
   * - P5
     - ``lsw_port``
     - final (routed)
     - +22.38
     - 0
     - +14.26
     - 2,898 (global)
     - 0
     - 89,198
     - 14,498
     - ``s3_s4_partition_signoff.rst``
   * - T6
     - ``loden_lsw``
     - final (routed), P5 views
     - +4.72
     - 0
     - +8.18
     - n/a
     - 0
     - n/a
     - n/a
     - none, replaced by T7 (grid)
   * - T7
     - ``loden_lsw``
     - final (routed)
     - +15.65
     - 0
     - +10.12
     - 1,548 (global)
     - 0
     - 98,069
     - n/a
     - ``s5_top_signoff.rst`` (grid)
   * - S4
     - ``lsw_port``
     - whole sign-off of P5, PASS
     - +31.2
     - n/a
     - +17.3
     - n/a
     - 0 (drc)
     - 67,276 (synthesis)
     - 14,498
     - ``s3_s4_partition_signoff.rst``
   * - T8
     - ``loden_lsw``
     - final (routed)
     - +14.74
     - 0
     - +9.53
     - 1,761 (global)
     - 0
     - 102,318
     - n/a
     - ``s5_top_signoff.rst``
   * - S5
     - ``loden_lsw``
     - whole sign-off of T8 on P5, FAIL
     - +13.0
     - n/a
     - +10.4
     - n/a
     - 0 (drc)
     - 102,318 (layout)
     - n/a
     - ``s5_top_signoff.rst``
   * - P6
     - ``lsw_port``
     - final (routed), receive pins by window slot
     - +30.46
     - 0
     - +16.57
     - 1,390 (global)
     - 0
     - n/a
     - n/a
     - ``d_routability.rst``
   * - T9
     - ``loden_lsw``
     - final (routed), P6 views, new partition M7 and M8 grid
     - +19.92
     - 0
     - +9.42
     - 3,343 (global)
     - 0
     - n/a
     - n/a
     - ``e_top_ir.rst``
   * - S6
     - ``lsw_port``
     - whole sign-off of P6, FAIL (mutants 25 of 30)
     - +40.9
     - n/a
     - +15.9
     - n/a
     - 0 (drc)
     - 67,327 (synthesis)
     - 14,518
     - ``c_reset_ordering.rst``
   * - P7
     - ``lsw_port``
     - final (routed), RTL step ``b46374a``
     - +26.47
     - 0
     - +16.22
     - 1,722 (global)
     - 0
     - 86,497
     - n/a
     - ``d_routability.rst``
   * - T10
     - ``loden_lsw``
     - final (routed), P7 views
     - +24.56
     - 0
     - +9.65
     - 429 (global)
     - 0
     - 96,226
     - n/a
     - ``e_top_ir.rst``
   * - S8
     - ``lsw_port``
     - whole sign-off of P7, PASS
     - +34.6
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - 64,050 (synthesis, buffers and ties aside)
     - 14,579
     - ``c_reset_ordering.rst``
   * - P7, T10 again
     - both
     - rebuilt from an empty ``build/`` at ``f94fc51`` by ``make -j3 signoff``
     - +26.47, +24.56
     - 0
     - +16.22, +9.65
     - 1,992 and 111 (global, final congestion report)
     - 0
     - as P7 and T10
     - n/a
     - ``f_fresh_build_signoff.rst``
   * - S9
     - ``lsw_port``
     - whole sign-off of P7 rebuilt, PASS (every figure as S8)
     - +34.6
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - 64,050 (synthesis, buffers and ties aside)
     - 14,579
     - ``f_fresh_build_signoff.rst``
   * - S10
     - ``loden_lsw``
     - whole sign-off of T10 rebuilt, PASS
     - +28.4
     - n/a
     - +9.3
     - n/a
     - 0 (drc)
     - 33,683 (synthesis, buffers and ties aside)
     - 9,594
     - ``f_fresh_build_signoff.rst``
   * - S11
     - ``loden_lsw``
     - release bars on T10, SIGNOFF PASS (30 checks, record 20 of 20)
     - as S10
     - n/a
     - as S10
     - n/a
     - 0 (drc)
     - as S10
     - as S10
     - ``g_release.rst``
   * - S12
     - ``lsw_port``
     - whole sign-off in ``make signoff`` from a clean clone at ``a3154e0``, PASS
     - +34.6
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - as S9
     - as S9
     - ``g_release.rst``
   * - S13
     - ``lsw_port``
     - release bars on the layout of S12, SIGNOFF PASS (29 checks, record 24 of 24)
     - +34.6
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - as S9
     - as S9
     - ``g_release.rst``
   * - S14
     - ``loden_lsw``
     - whole sign-off in ``make signoff`` from a clean clone at ``a3154e0``, PASS
     - +28.4
     - n/a
     - +9.3
     - n/a
     - 0 (drc)
     - as S10
     - as S10
     - ``g_release.rst``
   * - S15
     - ``lsw_port``
     - whole sign-off of the layout rebuilt at ``fd2f0a6``, PASS (29 checks, record 24 of 24)
     - +34.6
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - as S9
     - as S9
     - ``g_release.rst``
   * - S16
     - ``loden_lsw``
     - release bars on the layout rebuilt at ``fd2f0a6``, levels reading S15, SIGNOFF PASS (30 checks, record 20 of 20)
     - +28.4
     - n/a
     - +9.3
     - n/a
     - 0 (drc)
     - as S10
     - as S10
     - ``g_release.rst``
   * - P8
     - ``lsw_port``
     - final (routed), RTL step ``8b85bb2``
     - +34.39
     - 0
     - +15.93
     - 1,150 (global)
     - 0
     - 86,969
     - n/a
     - ``h_after_release.rst``
   * - T11
     - ``loden_lsw``
     - final (routed), P8 views
     - +16.72
     - 0
     - +9.45
     - 1,399 (global)
     - 0
     - 100,821
     - n/a
     - ``h_after_release.rst``
   * - S17
     - ``lsw_port``
     - whole sign-off of P8 with the new bench runs, PASS (28 checks)
     - +40.5
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - 65,211 (synthesis)
     - 14,635
     - ``h_after_release.rst``
   * - S18
     - ``loden_lsw``
     - whole sign-off of T11 with the new bench runs, levels reading S17, PASS (29 checks)
     - +21.2
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,719 (synthesis)
     - 9,971
     - ``h_after_release.rst``
   * - S19
     - ``lsw_port``
     - release bars on P8, PASS (29 checks, record 24 of 24)
     - +40.5
     - n/a
     - +15.7
     - n/a
     - 0 (drc)
     - 65,211 (synthesis)
     - 14,635
     - ``j_release_1_1.rst``
   * - S20
     - ``loden_lsw``
     - release bars on T11, levels reading S19, PASS (30 checks, record 20 of 20)
     - +21.2
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,719 (synthesis)
     - 9,971
     - ``j_release_1_1.rst``
   * - P9
     - ``lsw_port``
     - ECO 1 on P8 (5 cells added, 1 removed, 14 nets routed again)
     - +16.46
     - 0
     - +15.83
     - n/a
     - 0
     - 86,973 (P8's, 5 added, 1 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - T12
     - ``loden_lsw``
     - ECO 1 on T11, P9 views (173 cells added, 158 removed, 439 nets routed again)
     - -0.49
     - -0.0005
     - +9.45
     - n/a
     - 0
     - 100,836 (T11's, 173 added, 158 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - P10
     - ``lsw_port``
     - ECO 1 on P8 again, second round (41 cells added, 2 removed, 64 nets routed again)
     - +15.76
     - 0
     - +11.26
     - n/a
     - 0
     - 86,973 (P8's, 41 added, 2 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - T13
     - ``loden_lsw``
     - ECO 1 on T11 again, P10 views (220 cells added, 158 removed, 486 nets routed again)
     - +16.67
     - 0
     - +9.45
     - n/a
     - 0
     - 100,836 (T11's, 220 added, 158 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - P11
     - ``lsw_port``
     - ECO 1 on P8, third round, new flops on scan chains (41 cells added, 2 removed, 68 nets routed again)
     - +28.06
     - 0
     - +11.72
     - n/a
     - 0
     - 86,973 (P8's, 41 added, 2 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - T14
     - ``loden_lsw``
     - ECO 1 on T11, third round, P11 views (220 cells added, 158 removed, 490 nets routed again)
     - +16.69
     - 0
     - +9.45
     - n/a
     - 0
     - 100,836 (T11's, 220 added, 158 removed)
     - n/a
     - ``k_eco_1_1.rst``
   * - S21
     - ``lsw_port``
     - whole sign-off of P9 after ECO 1, PASS (29 checks)
     - +23.9
     - n/a
     - +16.3
     - n/a
     - 0 (drc)
     - 65,989 (synthesis)
     - 14,635
     - ``k_eco_1_1.rst``
   * - S22
     - ``loden_lsw``
     - whole sign-off of T12 after ECO 1, levels reading S21, FAIL (29 passed; mutants 25 of 30)
     - +11.4
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,764 (synthesis)
     - 9,972
     - ``k_eco_1_1.rst``
   * - S23
     - ``lsw_port-eco``
     - whole sign-off of P9 after ECO 1, PASS (29 checks), figures equal to S21's
     - +23.9
     - n/a
     - +16.3
     - n/a
     - 0 (drc)
     - 65,989 (synthesis)
     - 14,635
     - ``k_eco_1_1.rst``
   * - S24
     - ``loden_lsw-eco``
     - whole sign-off of T12 after ECO 1 with ``lane_reset_link``, levels reading S23, PASS (30 checks; mutants 26 of 30)
     - +11.4
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,764 (synthesis)
     - 9,972
     - ``k_eco_1_1.rst``
   * - S25
     - ``lsw_port-eco``
     - whole sign-off of P10 after ECO 1, PASS (29 checks)
     - +23.2
     - n/a
     - +10.6
     - n/a
     - 0 (drc)
     - 65,989 (synthesis)
     - 14,638
     - ``k_eco_1_1.rst``
   * - S26
     - ``loden_lsw-eco``
     - whole sign-off of T13 after ECO 1, levels reading S25, PASS (30 checks; mutants 26 of 30)
     - +21.2
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,764 (synthesis)
     - 9,976
     - ``k_eco_1_1.rst``
   * - S27
     - ``lsw_port-eco``
     - whole sign-off of P11 after ECO 1, PASS (29 checks)
     - +36.0
     - n/a
     - +11.0
     - n/a
     - 0 (drc)
     - 65,989 (synthesis)
     - 14,638
     - ``k_eco_1_1.rst``
   * - S28
     - ``loden_lsw-eco``
     - whole sign-off of T14 after ECO 1, levels reading S27, PASS (30 checks; mutants 26 of 30)
     - +21.2
     - n/a
     - +10.1
     - n/a
     - 0 (drc)
     - 33,764 (synthesis)
     - 9,976
     - ``k_eco_1_1.rst``
