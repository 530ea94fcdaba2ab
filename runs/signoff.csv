name,figure,value
tile,bench_multiply_words_per_kcycle,985
tile,bench_stream_words_per_kcycle,985
tile,cell_area_um2,2192.38
tile,core_area_um2,5511.24
tile,die_area_um2,5830.48
tile,excepted_endpoints,100
tile,exceptions,18
tile,hold_slack_ns,0.007182
tile,max_delays_ns,1.65
tile,period_ns,1.25
tile,power_mw,27.1386
tile,setup_slack_ns,0.028241
tile,synth_cells,11287
tile,timed_endpoints,12017
tile,wire_length_um,110959
