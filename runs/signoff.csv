name,figure,value
adt_tile,bench_frame_cycles,212
adt_tile,bench_latency_cycles,539
adt_tile,cell_area_um2,4049.81
adt_tile,core_area_um2,8551.46
adt_tile,die_area_um2,8976.61
adt_tile,excepted_endpoints,0
adt_tile,exceptions,6
adt_tile,hold_slack_ns,0.00686
adt_tile,period_ns,0.941
adt_tile,power_mw,3.56721
adt_tile,setup_slack_ns,0.033622
adt_tile,synth_cells,25297
adt_tile,timed_endpoints,24456
adt_tile,wire_length_um,112902
adt_top,bench_bist_cycles,6631
adt_top,bench_frame_cycles,212
adt_top,bench_latency_cycles,539
adt_top,cell_area_um2,5161.77
adt_top,core_area_um2,79379.8
adt_top,die_area_um2,80926.4
adt_top,excepted_endpoints,1609
adt_top,exceptions,62
adt_top,hold_slack_ns,-0.011749
adt_top,max_delays_ns,58.941
adt_top,period_ns,0.941
adt_top,power_mw,56.0373
adt_top,setup_slack_ns,0.002819
adt_top,synth_cells,23298
adt_top,timed_endpoints,61965
adt_top,wire_length_um,482535
