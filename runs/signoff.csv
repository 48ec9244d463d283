name,figure,value
pfs,bench_checkpoint_cycles,32
pfs,bench_lookup_lanes,1
pfs,bench_replay_cycles,2
pfs,bench_response_latency_cycles,9
pfs,cell_area_um2,13604.8
pfs,checkpoint_lane_cycles,32
pfs,core_area_um2,62886.5
pfs,die_area_um2,65203
pfs,excepted_endpoints,8
pfs,exceptions,6
pfs,hold_slack_ns,-0.063681
pfs,max_delays_ns,1
pfs,period_ns,1
pfs,power_mw,219.117
pfs,setup_slack_ns,-0.789264
pfs,synth_cells,75776
pfs,timed_endpoints,71300
pfs,wire_length_um,1.8691e+06
