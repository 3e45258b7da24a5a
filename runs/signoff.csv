name,figure,value
sfg,bench_filter_mpix_per_s,1062.5
sfg,cell_area_um2,7885.67
sfg,core_area_um2,59677
sfg,die_area_um2,61824.3
sfg,excepted_endpoints,8310
sfg,exceptions,24
sfg,hold_slack_ns,0.009025
sfg,max_delays_ns,52.6078
sfg,period_ns,0.941176
sfg,power_mw,164.753
sfg,setup_slack_ns,0.037265
sfg,synth_cells,41245
sfg,timed_endpoints,47263
sfg,wire_length_um,518514
