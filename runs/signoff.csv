name,figure,value
cwr,bench_frame_drain_cycles,4046
cwr,bench_latency_cycles,12
cwr,cell_area_um2,7273.19
cwr,core_area_um2,69447.5
cwr,die_area_um2,74166.2
cwr,excepted_endpoints,13673
cwr,exceptions,50
cwr,hold_slack_ns,0.001757
cwr,max_delays_ns,3.22221
cwr,period_ns,0.88888
cwr,power_mw,106.949
cwr,setup_slack_ns,0.006324
cwr,synth_cells,45105
cwr,timed_endpoints,66209
cwr,wire_length_um,602342
