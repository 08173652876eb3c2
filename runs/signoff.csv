name,figure,value
udc,bench_output_mpixels_per_s,594
udc,cell_area_um2,19501
udc,core_area_um2,85487.2
udc,die_area_um2,88068
udc,excepted_endpoints,12557
udc,exceptions,80
udc,hold_slack_ns,-0.014387
udc,max_delays_ns,13.925
udc,period_ns,0.941176
udc,power_mw,88.2239
udc,setup_slack_ns,0.003079
udc,synth_cells,104557
udc,timed_endpoints,186041
udc,wire_length_um,1.02206e+06
