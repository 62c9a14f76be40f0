name,figure,value
trg_tile,bench_lane_gbps,212.6
trg_tile,bench_loop_latency_cycles,8
trg_tile,bench_trigger_latency_cycles,11
trg_tile,cell_area_um2,7895.64
trg_tile,core_area_um2,13257.7
trg_tile,die_area_um2,13785.4
trg_tile,excepted_endpoints,664
trg_tile,exceptions,6
trg_tile,hold_slack_ns,0.006932
trg_tile,max_delays_ns,1.806
trg_tile,period_ns,0.903
trg_tile,power_mw,19.1661
trg_tile,setup_slack_ns,0.008281
trg_tile,synth_cells,55568
trg_tile,timed_endpoints,14984
trg_tile,wire_length_um,318647
trg_top,bench_lane_gbps,212.6
trg_top,bench_loop_latency_cycles,8
trg_top,bench_trigger_latency_cycles,11
trg_top,cell_area_um2,6886.56
trg_top,core_area_um2,143506
trg_top,die_area_um2,146170
trg_top,excepted_endpoints,16288
trg_top,exceptions,28
trg_top,hold_slack_ns,0.002707
trg_top,max_delays_ns,10.559
trg_top,period_ns,0.903
trg_top,power_mw,164.255
trg_top,setup_slack_ns,0.018543
trg_top,synth_cells,24249
trg_top,timed_endpoints,37140
trg_top,trigger_latency_spread,0
trg_top,wire_length_um,926708
