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
