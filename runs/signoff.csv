name,figure,value
cwr,bench_frame_drain_cycles,4046
cwr,bench_latency_cycles,12
cwr,cell_area_um2,8190.91
cwr,core_area_um2,71661.6
cwr,die_area_um2,76459.3
cwr,excepted_endpoints,13897
cwr,exceptions,48
cwr,hold_slack_ns,-0.004702
cwr,max_delays_ns,13.2222
cwr,period_ns,0.88888
cwr,power_mw,192.728
cwr,setup_slack_ns,0.034227
cwr,synth_cells,57117
cwr,timed_endpoints,64708
cwr,wire_length_um,637590
