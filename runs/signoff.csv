name,figure,value
udc,bench_output_mpixels_per_s,594
udc,cell_area_um2,19856.1
udc,core_area_um2,85968.3
udc,die_area_um2,88556
udc,excepted_endpoints,12557
udc,exceptions,80
udc,hold_slack_ns,-0.04245
udc,max_delays_ns,13.925
udc,period_ns,0.941176
udc,power_mw,87.876
udc,setup_slack_ns,-0.008912
udc,synth_cells,107801
udc,timed_endpoints,185901
udc,wire_length_um,1.07535e+06
