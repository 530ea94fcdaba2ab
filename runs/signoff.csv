name,figure,value
tile,cell_area_um2,2196.14
tile,core_area_um2,5511.24
tile,die_area_um2,5830.48
tile,excepted_endpoints,124
tile,exceptions,18
tile,hold_slack_ns,0.007816
tile,max_delays_ns,1.65
tile,period_ns,1.25
tile,setup_slack_ns,0.026037
tile,synth_cells,11424
tile,timed_endpoints,12053
tile,wire_length_um,105337
