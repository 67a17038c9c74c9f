name,figure,value
gba_cluster,bench_beats_per_cycle,1
gba_cluster,bench_rows_per_cycle,32
gba_cluster,bench_window_end_ns,3197.7
gba_cluster,bench_window_start_ns,368.7
gba_cluster,cell_area_um2,3727.54
gba_cluster,core_area_um2,120313
gba_cluster,die_area_um2,121109
gba_cluster,excepted_endpoints,1524
gba_cluster,exceptions,5
gba_cluster,hold_slack_ns,0.011499
gba_cluster,max_delays_ns,0.943
gba_cluster,period_ns,0.943
gba_cluster,power_mw,171.532
gba_cluster,setup_slack_ns,0.016023
gba_cluster,synth_cells,14267
gba_cluster,timed_endpoints,26544
gba_cluster,wire_length_um,354953
gba_cluster_eco,bench_beats_per_cycle,1
gba_cluster_eco,bench_rows_per_cycle,32
gba_cluster_eco,bench_window_end_ns,3197.7
gba_cluster_eco,bench_window_start_ns,368.7
gba_cluster_eco,cell_area_um2,3746.4
gba_cluster_eco,core_area_um2,120313
gba_cluster_eco,die_area_um2,121109
gba_cluster_eco,excepted_endpoints,1524
gba_cluster_eco,exceptions,5
gba_cluster_eco,hold_slack_ns,0.011554
gba_cluster_eco,max_delays_ns,0.943
gba_cluster_eco,period_ns,0.943
gba_cluster_eco,power_mw,171.767
gba_cluster_eco,setup_slack_ns,0.015279
gba_cluster_eco,synth_cells,14246
gba_cluster_eco,timed_endpoints,26544
gba_cluster_eco,wire_length_um,360295
gba_slice,bench_beats_per_cycle,1
gba_slice,bench_window_end_ns,2225.7
gba_slice,bench_window_start_ns,292.4
gba_slice,cell_area_um2,3197.51
gba_slice,core_area_um2,10972.9
gba_slice,die_area_um2,11431.2
gba_slice,excepted_endpoints,0
gba_slice,exceptions,1
gba_slice,hold_slack_ns,0.010922
gba_slice,period_ns,0.943
gba_slice,power_mw,20.3433
gba_slice,setup_slack_ns,0.01066
gba_slice,synth_cells,16620
gba_slice,timed_endpoints,21696
gba_slice,wire_length_um,149770
