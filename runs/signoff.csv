name,figure,value
kasungu_ate,bench_fit_cycles,3037
kasungu_ate,bench_pixels_per_cycle,2
kasungu_ate,cell_area_um2,550933
kasungu_ate,core_area_um2,2.24992e+06
kasungu_ate,die_area_um2,2.32117e+06
kasungu_ate,excepted_endpoints,22281
kasungu_ate,exceptions,11
kasungu_ate,hold_slack_ns,0.126878
kasungu_ate,max_delays_ns,47.142
kasungu_ate,period_ns,7.142
kasungu_ate,power_mw,53.5134
kasungu_ate,setup_slack_ns,1.59582
kasungu_ate,synth_cells,24224
kasungu_ate,timed_endpoints,26218
kasungu_ate,wire_length_um,2.24333e+06
kasungu_ate_175,bench_fit_cycles,3110
kasungu_ate_175,bench_pixels_per_cycle,2
kasungu_ate_175,cell_area_um2,550933
kasungu_ate_175,core_area_um2,2.24992e+06
kasungu_ate_175,die_area_um2,2.32117e+06
kasungu_ate_175,excepted_endpoints,22281
kasungu_ate_175,exceptions,11
kasungu_ate_175,hold_slack_ns,0.126878
kasungu_ate_175,max_delays_ns,52.856
kasungu_ate_175,period_ns,5.714
kasungu_ate_175,power_mw,65.8677
kasungu_ate_175,setup_slack_ns,0.167821
kasungu_ate_175,synth_cells,24224
kasungu_ate_175,timed_endpoints,26218
kasungu_ate_175,wire_length_um,2.24333e+06
kasungu_ate_eco2,bench_fit_cycles,3037
kasungu_ate_eco2,bench_pixels_per_cycle,2
kasungu_ate_eco2,cell_area_um2,550933
kasungu_ate_eco2,core_area_um2,2.24992e+06
kasungu_ate_eco2,die_area_um2,2.32117e+06
kasungu_ate_eco2,excepted_endpoints,22309
kasungu_ate_eco2,exceptions,11
kasungu_ate_eco2,hold_slack_ns,0.127997
kasungu_ate_eco2,max_delays_ns,47.142
kasungu_ate_eco2,period_ns,7.142
kasungu_ate_eco2,power_mw,53.4702
kasungu_ate_eco2,setup_slack_ns,1.59549
kasungu_ate_eco2,synth_cells,24468
kasungu_ate_eco2,timed_endpoints,26218
kasungu_ate_eco2,wire_length_um,2.24872e+06
kasungu_ate_eco2_175,bench_fit_cycles,3110
kasungu_ate_eco2_175,bench_pixels_per_cycle,2
kasungu_ate_eco2_175,cell_area_um2,550933
kasungu_ate_eco2_175,core_area_um2,2.24992e+06
kasungu_ate_eco2_175,die_area_um2,2.32117e+06
kasungu_ate_eco2_175,excepted_endpoints,22309
kasungu_ate_eco2_175,exceptions,11
kasungu_ate_eco2_175,hold_slack_ns,0.127997
kasungu_ate_eco2_175,max_delays_ns,52.856
kasungu_ate_eco2_175,period_ns,5.714
kasungu_ate_eco2_175,power_mw,65.7855
kasungu_ate_eco2_175,setup_slack_ns,0.167488
kasungu_ate_eco2_175,synth_cells,24468
kasungu_ate_eco2_175,timed_endpoints,26218
kasungu_ate_eco2_175,wire_length_um,2.24872e+06
