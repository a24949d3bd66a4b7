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
