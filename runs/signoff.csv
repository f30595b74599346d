name,figure,value
gumiho_ann,bench_cycles_per_query,1164
gumiho_ann,bench_search_end_ns,91689
gumiho_ann,bench_search_start_ns,69794
gumiho_ann,cell_area_um2,13300.7
gumiho_ann,core_area_um2,39331
gumiho_ann,die_area_um2,41098.3
gumiho_ann,excepted_endpoints,255
gumiho_ann,exceptions,13
gumiho_ann,hold_slack_ns,0.015065
gumiho_ann,max_delays_ns,11.176
gumiho_ann,period_ns,1.176
gumiho_ann,power_mw,49.2743
gumiho_ann,setup_slack_ns,0.060728
gumiho_ann,synth_cells,99379
gumiho_ann,timed_endpoints,60912
gumiho_ann,wire_length_um,646036
gumiho_ann_eco,bench_cycles_per_query,1164
gumiho_ann_eco,bench_search_end_ns,91689
gumiho_ann_eco,bench_search_start_ns,69794
gumiho_ann_eco,cell_area_um2,13301.7
gumiho_ann_eco,core_area_um2,39331
gumiho_ann_eco,die_area_um2,41098.3
gumiho_ann_eco,excepted_endpoints,255
gumiho_ann_eco,exceptions,13
gumiho_ann_eco,hold_slack_ns,0.014522
gumiho_ann_eco,max_delays_ns,11.176
gumiho_ann_eco,period_ns,1.176
gumiho_ann_eco,power_mw,49.2766
gumiho_ann_eco,setup_slack_ns,0.06071
gumiho_ann_eco,synth_cells,99025
gumiho_ann_eco,timed_endpoints,60921
gumiho_ann_eco,wire_length_um,646385
gumiho_ann_index,bench_cycles_per_query,1164
gumiho_ann_index,bench_search_end_ns,91689
gumiho_ann_index,bench_search_start_ns,69794
gumiho_ann_index,cell_area_um2,13307.6
gumiho_ann_index,core_area_um2,39331
gumiho_ann_index,die_area_um2,41098.3
gumiho_ann_index,excepted_endpoints,255
gumiho_ann_index,exceptions,13
gumiho_ann_index,hold_slack_ns,0.014522
gumiho_ann_index,max_delays_ns,11.176
gumiho_ann_index,period_ns,1.176
gumiho_ann_index,power_mw,49.2779
gumiho_ann_index,setup_slack_ns,0.06071
gumiho_ann_index,synth_cells,99005
gumiho_ann_index,timed_endpoints,60926
gumiho_ann_index,wire_length_um,646723
