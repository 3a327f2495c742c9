name,figure,value
kasungu_ate,bench_fit_cycles,3037
kasungu_ate,bench_memory_test_cycles,15632
kasungu_ate,bench_pixels_per_cycle,2
kasungu_ate,cell_area_um2,589043
kasungu_ate,core_area_um2,2.24992e+06
kasungu_ate,die_area_um2,2.32117e+06
kasungu_ate,excepted_endpoints,23526
kasungu_ate,exceptions,13
kasungu_ate,hold_slack_ns,0.121805
kasungu_ate,max_delays_ns,47.142
kasungu_ate,multicycles,0
kasungu_ate,period_ns,7.142
kasungu_ate,power_mw,53.1903
kasungu_ate,setup_slack_ns,1.17518
kasungu_ate,synth_cells,25419
kasungu_ate,timed_endpoints,28173
kasungu_ate,wire_length_um,2.40247e+06
kasungu_ate_175,bench_fit_cycles,3110
kasungu_ate_175,bench_memory_test_cycles,15632
kasungu_ate_175,bench_pixels_per_cycle,2
kasungu_ate_175,cell_area_um2,589043
kasungu_ate_175,core_area_um2,2.24992e+06
kasungu_ate_175,die_area_um2,2.32117e+06
kasungu_ate_175,excepted_endpoints,23526
kasungu_ate_175,exceptions,13
kasungu_ate_175,hold_slack_ns,0.121805
kasungu_ate_175,max_delays_ns,52.856
kasungu_ate_175,multicycles,0
kasungu_ate_175,period_ns,5.714
kasungu_ate_175,power_mw,65.4952
kasungu_ate_175,setup_slack_ns,0.216006
kasungu_ate_175,synth_cells,25419
kasungu_ate_175,timed_endpoints,28173
kasungu_ate_175,wire_length_um,2.40247e+06
kasungu_ate_ar15,bench_fit_cycles,3037
kasungu_ate_ar15,bench_memory_test_cycles,15632
kasungu_ate_ar15,bench_pixels_per_cycle,2
kasungu_ate_ar15,cell_area_um2,580915
kasungu_ate_ar15,core_area_um2,2.04076e+06
kasungu_ate_ar15,die_area_um2,2.1044e+06
kasungu_ate_ar15,excepted_endpoints,23533
kasungu_ate_ar15,exceptions,13
kasungu_ate_ar15,hold_slack_ns,0.105229
kasungu_ate_ar15,max_delays_ns,47.142
kasungu_ate_ar15,multicycles,0
kasungu_ate_ar15,period_ns,7.142
kasungu_ate_ar15,power_mw,52.7589
kasungu_ate_ar15,setup_slack_ns,1.46567
kasungu_ate_ar15,synth_cells,25419
kasungu_ate_ar15,timed_endpoints,28178
kasungu_ate_ar15,wire_length_um,2.44923e+06
