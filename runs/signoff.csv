name,figure,value
kasungu_ate,bench_fit_cycles,3037
kasungu_ate,bench_pixels_per_cycle,2
kasungu_ate,cell_area_um2,538008
kasungu_ate,core_area_um2,2.24992e+06
kasungu_ate,die_area_um2,2.32117e+06
kasungu_ate,excepted_endpoints,3860
kasungu_ate,exceptions,10
kasungu_ate,hold_slack_ns,0.128176
kasungu_ate,max_delays_ns,7.142
kasungu_ate,period_ns,7.142
kasungu_ate,power_mw,52.4598
kasungu_ate,setup_slack_ns,1.0478
kasungu_ate,synth_cells,23946
kasungu_ate,timed_endpoints,21742
kasungu_ate,wire_length_um,2.02346e+06
