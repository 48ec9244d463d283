name,figure,value
pfs,bench_checkpoint_cycles,32
pfs,bench_lookup_lanes,1
pfs,bench_replay_cycles,2
pfs,bench_response_latency_cycles,9
pfs,cell_area_um2,15396
pfs,checkpoint_lane_cycles,32
pfs,core_area_um2,62886.5
pfs,die_area_um2,65203
pfs,excepted_endpoints,8
pfs,exceptions,6
pfs,hold_slack_ns,-0.055623
pfs,max_delays_ns,1
pfs,period_ns,1
pfs,power_mw,226.374
pfs,setup_slack_ns,-0.196816
pfs,synth_cells,83880
pfs,timed_endpoints,74676
pfs,wire_length_um,1.74911e+06
