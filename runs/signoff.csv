name,figure,value
wsl_band,bench_cycles,2770
wsl_band,bench_stream_end_ns,2968
wsl_band,bench_stream_start_ns,1369
wsl_band,bench_workload_window_cycles,160
wsl_band,cell_area_um2,2612.36
wsl_band,core_area_um2,15121.8
wsl_band,die_area_um2,15614
wsl_band,excepted_endpoints,0
wsl_band,exceptions,2
wsl_band,hold_slack_ns,0.000585
wsl_band,period_ns,1
wsl_band,power_mw,9.18269
wsl_band,setup_slack_ns,0.193608
wsl_band,synth_cells,9958
wsl_band,timed_endpoints,15958
wsl_band,wire_length_um,143414
wsl_top,bench_credit_row_cycles,3
wsl_top,bench_cycles,2770
wsl_top,bench_first_row_cycles,8
wsl_top,bench_ingress_to_row_cycles,16
wsl_top,bench_stream_end_ns,2968
wsl_top,bench_stream_start_ns,1369
wsl_top,bench_window_cycles,128
wsl_top,bench_workload_window_cycles,160
wsl_top,cell_area_um2,12331.4
wsl_top,core_area_um2,222059
wsl_top,die_area_um2,224031
wsl_top,excepted_endpoints,10650
wsl_top,exceptions,5
wsl_top,hold_slack_ns,-0.036453
wsl_top,period_ns,1
wsl_top,power_mw,105.058
wsl_top,setup_slack_ns,-0.018966
wsl_top,synth_cells,60661
wsl_top,timed_endpoints,49456
wsl_top,wire_length_um,2.09871e+06
wsl_top-drain_idle,bench_credit_row_cycles,3
wsl_top-drain_idle,bench_cycles,2770
wsl_top-drain_idle,bench_first_row_cycles,8
wsl_top-drain_idle,bench_ingress_to_row_cycles,16
wsl_top-drain_idle,bench_stream_end_ns,2968
wsl_top-drain_idle,bench_stream_start_ns,1369
wsl_top-drain_idle,bench_window_cycles,128
wsl_top-drain_idle,bench_workload_window_cycles,160
wsl_top-drain_idle,cell_area_um2,12335.2
wsl_top-drain_idle,core_area_um2,222059
wsl_top-drain_idle,die_area_um2,224031
wsl_top-drain_idle,excepted_endpoints,10650
wsl_top-drain_idle,exceptions,5
wsl_top-drain_idle,hold_slack_ns,-0.023492
wsl_top-drain_idle,period_ns,1
wsl_top-drain_idle,power_mw,105.15
wsl_top-drain_idle,setup_slack_ns,-0.015156
wsl_top-drain_idle,synth_cells,60664
wsl_top-drain_idle,timed_endpoints,49456
wsl_top-drain_idle,wire_length_um,2.09927e+06
