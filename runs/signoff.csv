name,figure,value
aeq,bench_cycles,10795
aeq,bench_symbols_per_cycle,4
aeq,cell_area_um2,5545.08
aeq,core_area_um2,228167
aeq,die_area_um2,229205
aeq,excepted_endpoints,19430
aeq,exceptions,15
aeq,hold_slack_ns,0.003105
aeq,max_delays_ns,0.909
aeq,period_ns,0.909
aeq,power_mw,304.826
aeq,setup_slack_ns,-0.004973
aeq,synth_cells,30752
aeq,timed_endpoints,33946
aeq,wire_length_um,733664
aeq_eco,bench_cycles,10795
aeq_eco,bench_symbols_per_cycle,4
aeq_eco,cell_area_um2,6460.68
aeq_eco,core_area_um2,228167
aeq_eco,die_area_um2,229205
aeq_eco,excepted_endpoints,19430
aeq_eco,exceptions,15
aeq_eco,hold_slack_ns,0.00249
aeq_eco,max_delays_ns,0.909
aeq_eco,period_ns,0.909
aeq_eco,power_mw,357.269
aeq_eco,setup_slack_ns,0.005021
aeq_eco,synth_cells,30752
aeq_eco,timed_endpoints,33946
aeq_eco,wire_length_um,747649
aeq_tile,bench_cycles,10795
aeq_tile,bench_symbols_per_cycle,4
aeq_tile,cell_area_um2,7173.87
aeq_tile,core_area_um2,15921.1
aeq_tile,die_area_um2,16166.3
aeq_tile,excepted_endpoints,0
aeq_tile,exceptions,1
aeq_tile,hold_slack_ns,0.011821
aeq_tile,period_ns,0.909
aeq_tile,power_mw,34.9703
aeq_tile,setup_slack_ns,0.004845
aeq_tile,synth_cells,67962
aeq_tile,timed_endpoints,30655
aeq_tile,wire_length_um,239548
aeq_tile_eco,bench_cycles,10795
aeq_tile_eco,bench_symbols_per_cycle,4
aeq_tile_eco,cell_area_um2,8955.05
aeq_tile_eco,core_area_um2,15921.1
aeq_tile_eco,die_area_um2,16166.3
aeq_tile_eco,excepted_endpoints,0
aeq_tile_eco,exceptions,1
aeq_tile_eco,hold_slack_ns,0.010909
aeq_tile_eco,period_ns,0.909
aeq_tile_eco,power_mw,41.2747
aeq_tile_eco,setup_slack_ns,0.006952
aeq_tile_eco,synth_cells,67962
aeq_tile_eco,timed_endpoints,30655
aeq_tile_eco,wire_length_um,249502
