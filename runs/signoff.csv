name,figure,value
dunlin_fxu,bench_extract_cycles,195
dunlin_fxu,bench_extract_drops,0
dunlin_fxu,bench_extract_words,195
dunlin_fxu,bench_forward_cycles,5143
dunlin_fxu,bench_forward_words,5143
dunlin_fxu,bench_latency_cycles,16
dunlin_fxu,cell_area_um2,635313
dunlin_fxu,core_area_um2,5.04458e+06
dunlin_fxu,die_area_um2,5.16127e+06
dunlin_fxu,excepted_endpoints,17354
dunlin_fxu,exceptions,38
dunlin_fxu,extract_rate,1
dunlin_fxu,forward_rate,1
dunlin_fxu,hold_slack_ns,0.073968
dunlin_fxu,max_delays_ns,52.2
dunlin_fxu,period_ns,12.8
dunlin_fxu,power_mw,185.359
dunlin_fxu,setup_slack_ns,0.302286
dunlin_fxu,synth_cells,38478
dunlin_fxu,timed_endpoints,87168
dunlin_fxu,wire_length_um,3.81765e+06
