name,figure,value
sge,bench_tile_cycles,290.7
sge,bench_tile_cycles_fwd,287.3
sge,bench_tile_cycles_igrad,285.8
sge,bench_tile_cycles_wgrad,290.7
sge,cell_area_um2,16754.3
sge,core_area_um2,38569.6
sge,die_area_um2,40292.1
sge,excepted_endpoints,1108
sge,exceptions,16
sge,hold_slack_ns,0.000192
sge,max_delays_ns,1.176
sge,period_ns,1.176
sge,power_mw,96.4075
sge,setup_slack_ns,0.018767
sge,synth_cells,113277
sge,timed_endpoints,78060
sge,wire_length_um,790241
