name,figure,value
nefyn_apd,bench_dropped_pixels,0
nefyn_apd,bench_frame_cycles,32768
nefyn_apd,bench_latency_cycles,2635
nefyn_apd,bench_power_from_ns,286440
nefyn_apd,bench_power_to_ns,1.10571e+06
nefyn_apd,cell_area_um2,522525
nefyn_apd,core_area_um2,1.9092e+06
nefyn_apd,die_area_um2,1.98952e+06
nefyn_apd,excepted_endpoints,5794
nefyn_apd,exceptions,7
nefyn_apd,hold_slack_ns,0.054979
nefyn_apd,max_delays_ns,5
nefyn_apd,period_ns,8.333
nefyn_apd,power_mw,10.6919
nefyn_apd,setup_slack_ns,0.077492
nefyn_apd,synth_cells,42865
nefyn_apd,timed_endpoints,20599
nefyn_apd,wire_length_um,1.6259e+06
nefyn_apd_1_1,bench_dropped_pixels,0
nefyn_apd_1_1,bench_frame_cycles,32768
nefyn_apd_1_1,bench_latency_cycles,2635
nefyn_apd_1_1,bench_power_from_ns,286440
nefyn_apd_1_1,bench_power_to_ns,1.10571e+06
nefyn_apd_1_1,cell_area_um2,530600
nefyn_apd_1_1,core_area_um2,1.9092e+06
nefyn_apd_1_1,die_area_um2,1.98952e+06
nefyn_apd_1_1,excepted_endpoints,5942
nefyn_apd_1_1,exceptions,7
nefyn_apd_1_1,hold_slack_ns,0.055531
nefyn_apd_1_1,max_delays_ns,5
nefyn_apd_1_1,period_ns,8.333
nefyn_apd_1_1,power_mw,10.7031
nefyn_apd_1_1,setup_slack_ns,0.048254
nefyn_apd_1_1,synth_cells,44388
nefyn_apd_1_1,timed_endpoints,21114
nefyn_apd_1_1,wire_length_um,1.7006e+06
nefyn_apd_1_2,bench_dropped_pixels,0
nefyn_apd_1_2,bench_frame_cycles,32768
nefyn_apd_1_2,bench_latency_cycles,2635
nefyn_apd_1_2,bench_power_from_ns,286440
nefyn_apd_1_2,bench_power_to_ns,1.10571e+06
nefyn_apd_1_2,cell_area_um2,540617
nefyn_apd_1_2,core_area_um2,1.9092e+06
nefyn_apd_1_2,die_area_um2,1.98952e+06
nefyn_apd_1_2,excepted_endpoints,5968
nefyn_apd_1_2,exceptions,7
nefyn_apd_1_2,hold_slack_ns,0.041607
nefyn_apd_1_2,max_delays_ns,5
nefyn_apd_1_2,period_ns,8.333
nefyn_apd_1_2,power_mw,9.80323
nefyn_apd_1_2,setup_slack_ns,0.204792
nefyn_apd_1_2,synth_cells,43490
nefyn_apd_1_2,timed_endpoints,21148
nefyn_apd_1_2,wire_length_um,1.63853e+06
