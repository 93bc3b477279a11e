name,figure,value
dunlin_fxu,bench_extract_cycles,195
dunlin_fxu,bench_extract_drops,0
dunlin_fxu,bench_extract_words,195
dunlin_fxu,bench_forward_cycles,5143
dunlin_fxu,bench_forward_words,5143
dunlin_fxu,bench_latency_cycles,16
dunlin_fxu,cell_area_um2,629066
dunlin_fxu,core_area_um2,5.04458e+06
dunlin_fxu,die_area_um2,5.16127e+06
dunlin_fxu,excepted_endpoints,17224
dunlin_fxu,exceptions,36
dunlin_fxu,extract_rate,1
dunlin_fxu,forward_rate,1
dunlin_fxu,hold_slack_ns,0.059572
dunlin_fxu,max_delays_ns,36.8
dunlin_fxu,period_ns,12.8
dunlin_fxu,power_mw,184.324
dunlin_fxu,setup_slack_ns,0.202267
dunlin_fxu,synth_cells,37797
dunlin_fxu,timed_endpoints,86622
dunlin_fxu,wire_length_um,3.673e+06
