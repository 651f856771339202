name,figure,value
wcob,bench_max_store_stay_cycles,932
wcob,bench_stores_per_kcycle,1167
wcob,cell_area_um2,11353.8
wcob,core_area_um2,74980.2
wcob,die_area_um2,77970.6
wcob,excepted_endpoints,72
wcob,exceptions,14
wcob,hold_slack_ns,0.005025
wcob,max_delays_ns,0.75
wcob,period_ns,0.941
wcob,power_mw,143.987
wcob,setup_slack_ns,0.043893
wcob,synth_cells,46260
wcob,timed_endpoints,66484
wcob,top_own_power_mw,28.8276
wcob,wire_length_um,1.3e+06
wcob_link,bench_max_store_stay_cycles,932
wcob_link,bench_stores_per_kcycle,1167
wcob_link,cell_area_um2,2993.35
wcob_link,core_area_um2,4727.19
wcob_link,die_area_um2,5089.24
wcob_link,excepted_endpoints,632
wcob_link,exceptions,14
wcob_link,hold_slack_ns,0.00375
wcob_link,max_delays_ns,0.6
wcob_link,period_ns,0.941
wcob_link,power_mw,5.6955
wcob_link,setup_slack_ns,0.06297
wcob_link,synth_cells,13365
wcob_link,timed_endpoints,22314
wcob_link,wire_length_um,98879.4
