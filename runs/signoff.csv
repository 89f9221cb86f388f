name,figure,value
cwr,bench_frame_drain_cycles,4046
cwr,bench_latency_cycles,12
cwr,cell_area_um2,8192.72
cwr,core_area_um2,71661.6
cwr,die_area_um2,76459.3
cwr,excepted_endpoints,13897
cwr,exceptions,50
cwr,hold_slack_ns,0.00302
cwr,max_delays_ns,13.2222
cwr,period_ns,0.88888
cwr,power_mw,192.732
cwr,setup_slack_ns,0.040986
cwr,synth_cells,57118
cwr,timed_endpoints,64712
cwr,wire_length_um,637199
