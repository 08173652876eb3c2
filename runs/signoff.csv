name,figure,value
udc,bench_output_mpixels_per_s,594
udc,cell_area_um2,19869
udc,core_area_um2,85487.2
udc,die_area_um2,88068
udc,excepted_endpoints,6575
udc,exceptions,78
udc,hold_slack_ns,0.002013
udc,max_delays_ns,13.925
udc,period_ns,0.941176
udc,power_mw,84.2334
udc,setup_slack_ns,0.006055
udc,synth_cells,110938
udc,timed_endpoints,197930
udc,wire_length_um,976964
