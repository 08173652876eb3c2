name,figure,value
udc,bench_output_mpixels_per_s,594
udc,cell_area_um2,19874.5
udc,core_area_um2,85781
udc,die_area_um2,88366
udc,excepted_endpoints,12525
udc,exceptions,77
udc,hold_slack_ns,-0.222125
udc,max_delays_ns,13.925
udc,period_ns,0.941176
udc,power_mw,89.1252
udc,setup_slack_ns,-5.30314
udc,synth_cells,106453
udc,timed_endpoints,186118
udc,wire_length_um,1.05984e+06
