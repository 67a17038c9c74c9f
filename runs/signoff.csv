name,figure,value
gba_slice,bench_beats_per_cycle,1
gba_slice,bench_window_end_ns,2225.7
gba_slice,bench_window_start_ns,292.4
gba_slice,cell_area_um2,3423.76
gba_slice,core_area_um2,10972.9
gba_slice,die_area_um2,11431.2
gba_slice,excepted_endpoints,0
gba_slice,exceptions,1
gba_slice,hold_slack_ns,0.006755
gba_slice,period_ns,0.943
gba_slice,power_mw,20.6927
gba_slice,setup_slack_ns,0.047413
gba_slice,synth_cells,16778
gba_slice,timed_endpoints,21696
gba_slice,wire_length_um,158184
