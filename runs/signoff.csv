name,figure,value
aeq_tile,bench_cycles,10795
aeq_tile,bench_symbols_per_cycle,4
aeq_tile,cell_area_um2,7116.94
aeq_tile,core_area_um2,17235.7
aeq_tile,die_area_um2,17499.5
aeq_tile,excepted_endpoints,0
aeq_tile,exceptions,1
aeq_tile,hold_slack_ns,0.005887
aeq_tile,period_ns,0.909
aeq_tile,power_mw,35.1526
aeq_tile,setup_slack_ns,0.010969
aeq_tile,synth_cells,67962
aeq_tile,timed_endpoints,30655
aeq_tile,wire_length_um,245816
