name,figure,value
loden_lsw,bench_busy_end_ns,1689.6
loden_lsw,bench_busy_start_ns,869.6
loden_lsw,bench_idle_end_ns,3403.5
loden_lsw,bench_idle_start_ns,3003.5
loden_lsw,bench_port_gbps,197.53
loden_lsw,cell_area_um2,9971.25
loden_lsw,core_area_um2,275301
loden_lsw,die_area_um2,277766
loden_lsw,excepted_endpoints,15742
loden_lsw,exceptions,20
loden_lsw,hold_slack_ns,0.010077
loden_lsw,max_delays_ns,16.633
loden_lsw,period_ns,0.7407
loden_lsw,power_mw,757.324
loden_lsw,setup_slack_ns,0.021199
loden_lsw,synth_cells,33719
loden_lsw,timed_endpoints,62266
loden_lsw,wire_length_um,1.48377e+06
loden_lsw-eco,bench_busy_end_ns,1689.6
loden_lsw-eco,bench_busy_start_ns,869.6
loden_lsw-eco,bench_idle_end_ns,3403.5
loden_lsw-eco,bench_idle_start_ns,3003.5
loden_lsw-eco,bench_port_gbps,197.53
loden_lsw-eco,cell_area_um2,9975.72
loden_lsw-eco,core_area_um2,275301
loden_lsw-eco,die_area_um2,277766
loden_lsw-eco,excepted_endpoints,15658
loden_lsw-eco,exceptions,20
loden_lsw-eco,hold_slack_ns,0.010077
loden_lsw-eco,max_delays_ns,16.633
loden_lsw-eco,period_ns,0.7407
loden_lsw-eco,power_mw,757.381
loden_lsw-eco,setup_slack_ns,0.021182
loden_lsw-eco,synth_cells,33764
loden_lsw-eco,timed_endpoints,62278
loden_lsw-eco,wire_length_um,1.48741e+06
lsw_port,bench_busy_end_ns,3124.7
lsw_port,bench_busy_start_ns,395.5
lsw_port,bench_cycles,3685
lsw_port,bench_idle_end_ns,5170.6
lsw_port,bench_idle_start_ns,3124.7
lsw_port,bench_nfc_rx_latency_ns,11.14
lsw_port,bench_nfc_tx_stop_ns,12.8
lsw_port,bench_port_gbps,197.84
lsw_port,bench_port_rx_gbps,198.25
lsw_port,cell_area_um2,14634.6
lsw_port,core_area_um2,21298.5
lsw_port,die_area_um2,21947
lsw_port,excepted_endpoints,38462
lsw_port,exceptions,15
lsw_port,hold_slack_ns,0.015654
lsw_port,max_delays_ns,13.3
lsw_port,period_ns,0.7407
lsw_port,power_mw,91.8107
lsw_port,setup_slack_ns,0.040467
lsw_port,synth_cells,65211
lsw_port,timed_endpoints,90726
lsw_port,wire_length_um,673075
lsw_port-eco,bench_busy_end_ns,3124.7
lsw_port-eco,bench_busy_start_ns,395.5
lsw_port-eco,bench_cycles,3685
lsw_port-eco,bench_idle_end_ns,5170.6
lsw_port-eco,bench_idle_start_ns,3124.7
lsw_port-eco,bench_nfc_rx_latency_ns,11.14
lsw_port-eco,bench_nfc_tx_stop_ns,12.8
lsw_port-eco,bench_port_gbps,197.84
lsw_port-eco,bench_port_rx_gbps,198.25
lsw_port-eco,cell_area_um2,14638.3
lsw_port-eco,core_area_um2,21298.5
lsw_port-eco,die_area_um2,21947
lsw_port-eco,excepted_endpoints,38468
lsw_port-eco,exceptions,15
lsw_port-eco,hold_slack_ns,0.010983
lsw_port-eco,max_delays_ns,13.3
lsw_port-eco,period_ns,0.7407
lsw_port-eco,power_mw,91.8169
lsw_port-eco,setup_slack_ns,0.036033
lsw_port-eco,synth_cells,65989
lsw_port-eco,timed_endpoints,90734
lsw_port-eco,wire_length_um,674226
