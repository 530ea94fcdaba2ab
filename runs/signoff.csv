name,figure,value
cluster,bench_multiply_words_per_kcycle,985
cluster,bench_stream_words_per_kcycle,985
cluster,cell_area_um2,6761.08
cluster,core_area_um2,78753.7
cluster,die_area_um2,80000
cluster,excepted_endpoints,16816
cluster,exceptions,44
cluster,hold_slack_ns,0.010021
cluster,max_delays_ns,3.6
cluster,multicycles,2
cluster,period_ns,1.25
cluster,power_mw,250.195
cluster,setup_slack_ns,0.020991
cluster,synth_cells,28216
cluster,timed_endpoints,40796
cluster,wire_length_um,574091
tile,bench_multiply_words_per_kcycle,985
tile,bench_stream_words_per_kcycle,985
tile,cell_area_um2,2072.47
tile,core_area_um2,5544.83
tile,die_area_um2,5858.24
tile,excepted_endpoints,2368
tile,exceptions,22
tile,hold_slack_ns,0.006107
tile,max_delays_ns,1.65
tile,multicycles,2
tile,period_ns,1.25
tile,power_mw,27.0969
tile,setup_slack_ns,0.026276
tile,synth_cells,11283
tile,timed_endpoints,12017
tile,wire_length_um,114283
