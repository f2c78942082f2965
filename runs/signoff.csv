name,figure,value
rmap_slice,bench_insert_cycles,1020
rmap_slice,bench_lookup_cycles,1024
rmap_slice,bench_lookup_latency,7
rmap_slice,bench_walk_cycles,256
rmap_slice,cell_area_um2,3502.68
rmap_slice,core_area_um2,10944.4
rmap_slice,die_area_um2,11410.7
rmap_slice,excepted_endpoints,0
rmap_slice,exceptions,2
rmap_slice,hold_slack_ns,0.004211
rmap_slice,period_ns,1.111
rmap_slice,power_mw,22.6687
rmap_slice,setup_slack_ns,0.002405
rmap_slice,synth_cells,18875
rmap_slice,timed_endpoints,18590
rmap_slice,wire_length_um,134308
rmap_top,bench_invalidate_cycles,266
rmap_top,cell_area_um2,7079.93
rmap_top,core_area_um2,79193.5
rmap_top,die_area_um2,80488.7
rmap_top,excepted_endpoints,988
rmap_top,exceptions,16
rmap_top,hold_slack_ns,0.003522
rmap_top,max_delays_ns,1.111
rmap_top,period_ns,1.111
rmap_top,power_mw,113.923
rmap_top,setup_slack_ns,-0.019378
rmap_top,synth_cells,29769
rmap_top,timed_endpoints,44922
rmap_top,wire_length_um,583205
