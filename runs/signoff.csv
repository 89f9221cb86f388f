name,figure,value
cwr,bench_frame_drain_cycles,4046
cwr,bench_latency_cycles,12
cwr,cell_area_um2,7300.88
cwr,core_area_um2,69354.1
cwr,die_area_um2,74069.2
cwr,excepted_endpoints,13669
cwr,exceptions,50
cwr,hold_slack_ns,0.000369
cwr,max_delays_ns,3.22221
cwr,period_ns,0.88888
cwr,power_mw,107.067
cwr,setup_slack_ns,0.019388
cwr,synth_cells,45187
cwr,timed_endpoints,66278
cwr,wire_length_um,605435
