name,figure,value
rtu_tile,bench_cycles,4285
rtu_tile,bench_kill_reclaim_cycles_max,6
rtu_tile,bench_kill_reclaim_cycles_max_hit_stream,9
rtu_tile,bench_node_visits_per_cycle,1.961
rtu_tile,cell_area_um2,7971.05
rtu_tile,core_area_um2,11633.2
rtu_tile,die_area_um2,12105.8
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.006147
rtu_tile,period_ns,1.111
rtu_tile,power_mw,12.4644
rtu_tile,setup_slack_ns,0.004821
rtu_tile,synth_cells,51887
rtu_tile,timed_endpoints,30348
rtu_tile,wire_length_um,274717
