name,figure,value
tile,bench_multiply_words_per_kcycle,985
tile,bench_stream_words_per_kcycle,985
tile,cell_area_um2,2193.05
tile,core_area_um2,5544.83
tile,die_area_um2,5858.24
tile,excepted_endpoints,2368
tile,exceptions,22
tile,hold_slack_ns,0.009099
tile,max_delays_ns,1.65
tile,multicycles,2
tile,period_ns,1.25
tile,power_mw,27.1826
tile,setup_slack_ns,0.015989
tile,synth_cells,11283
tile,timed_endpoints,12017
tile,wire_length_um,121845
