name,figure,value
udc,bench_output_mpixels_per_s,594
udc,cell_area_um2,18885.9
udc,core_area_um2,85487.2
udc,die_area_um2,88068
udc,excepted_endpoints,12579
udc,exceptions,80
udc,hold_slack_ns,0.001279
udc,max_delays_ns,13.925
udc,period_ns,0.941176
udc,power_mw,83.8259
udc,setup_slack_ns,0.003099
udc,synth_cells,105512
udc,timed_endpoints,187042
udc,wire_length_um,952485
