name,figure,value
cluster,bench_multiply_words_per_kcycle,985
cluster,bench_stream_words_per_kcycle,985
cluster,cell_area_um2,6762.83
cluster,core_area_um2,78753.7
cluster,die_area_um2,80000
cluster,excepted_endpoints,16810
cluster,exceptions,42
cluster,hold_slack_ns,0.010056
cluster,max_delays_ns,3.6
cluster,multicycles,2
cluster,period_ns,1.25
cluster,power_mw,250.451
cluster,setup_slack_ns,0.075742
cluster,synth_cells,28384
cluster,timed_endpoints,40894
cluster,wire_length_um,575525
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
