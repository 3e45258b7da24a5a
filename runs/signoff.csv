name,figure,value
sfg,bench_filter_mpix_per_s,1200
sfg,cell_area_um2,6926.1
sfg,core_area_um2,57351.4
sfg,die_area_um2,59457
sfg,excepted_endpoints,8318
sfg,exceptions,24
sfg,hold_slack_ns,0.013748
sfg,logic_power_mw,20.9914
sfg,max_delays_ns,52.5
sfg,period_ns,0.833333
sfg,power_mw,164.851
sfg,setup_slack_ns,0.019651
sfg,synth_cells,34275
sfg,timed_endpoints,46671
sfg,wire_length_um,517318
sfg-eco1,bench_filter_mpix_per_s,1062.5
sfg-eco1,cell_area_um2,7984.43
sfg-eco1,core_area_um2,59677
sfg-eco1,die_area_um2,61824.3
sfg-eco1,excepted_endpoints,8310
sfg-eco1,exceptions,24
sfg-eco1,hold_slack_ns,0.013967
sfg-eco1,max_delays_ns,52.6078
sfg-eco1,period_ns,0.941176
sfg-eco1,power_mw,164.867
sfg-eco1,setup_slack_ns,0.06809
sfg-eco1,synth_cells,40613
sfg-eco1,timed_endpoints,47271
sfg-eco1,wire_length_um,504391
sfg_eco2,bench_filter_mpix_per_s,1200
sfg_eco2,cell_area_um2,6925.34
sfg_eco2,core_area_um2,57351.4
sfg_eco2,die_area_um2,59457
sfg_eco2,excepted_endpoints,8310
sfg_eco2,exceptions,24
sfg_eco2,hold_slack_ns,0.013778
sfg_eco2,logic_power_mw,20.8882
sfg_eco2,max_delays_ns,52.5
sfg_eco2,period_ns,0.833333
sfg_eco2,power_mw,164.745
sfg_eco2,setup_slack_ns,0.027807
sfg_eco2,synth_cells,34182
sfg_eco2,timed_endpoints,46639
sfg_eco2,wire_length_um,508689
sfg_w256,bench_filter_mpix_per_s,1200
sfg_w256,cell_area_um2,7185.18
sfg_w256,core_area_um2,57351.4
sfg_w256,die_area_um2,59457
sfg_w256,excepted_endpoints,8318
sfg_w256,exceptions,24
sfg_w256,hold_slack_ns,0.01379
sfg_w256,logic_power_mw,20.6104
sfg_w256,max_delays_ns,52.5
sfg_w256,period_ns,0.833333
sfg_w256,power_mw,137.523
sfg_w256,setup_slack_ns,0.068632
sfg_w256,synth_cells,35312
sfg_w256,timed_endpoints,48607
sfg_w256,wire_length_um,573013
