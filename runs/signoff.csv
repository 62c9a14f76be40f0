name,figure,value
trg_tile,bench_lane_gbps,212.6
trg_tile,bench_loop_latency_cycles,8
trg_tile,bench_trigger_latency_cycles,11
trg_tile,cell_area_um2,7915.15
trg_tile,core_area_um2,13257.7
trg_tile,die_area_um2,13785.4
trg_tile,excepted_endpoints,664
trg_tile,exceptions,6
trg_tile,hold_slack_ns,0.003033
trg_tile,max_delays_ns,1.806
trg_tile,period_ns,0.903
trg_tile,power_mw,19.9379
trg_tile,setup_slack_ns,0.013432
trg_tile,synth_cells,55568
trg_tile,timed_endpoints,14984
trg_tile,wire_length_um,324074
