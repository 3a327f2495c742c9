name,figure,value
kasungu_ate,bench_fit_cycles,3037
kasungu_ate,bench_memory_test_cycles,15632
kasungu_ate,bench_pixels_per_cycle,2
kasungu_ate,cell_area_um2,588501
kasungu_ate,core_area_um2,2.24992e+06
kasungu_ate,die_area_um2,2.32117e+06
kasungu_ate,excepted_endpoints,23496
kasungu_ate,exceptions,13
kasungu_ate,hold_slack_ns,0.12175
kasungu_ate,max_delays_ns,47.142
kasungu_ate,multicycles,0
kasungu_ate,period_ns,7.142
kasungu_ate,power_mw,53.1901
kasungu_ate,setup_slack_ns,1.17519
kasungu_ate,synth_cells,25357
kasungu_ate,timed_endpoints,28131
kasungu_ate,wire_length_um,2.39976e+06
kasungu_ate_175,bench_fit_cycles,3110
kasungu_ate_175,bench_memory_test_cycles,15632
kasungu_ate_175,bench_pixels_per_cycle,2
kasungu_ate_175,cell_area_um2,588501
kasungu_ate_175,core_area_um2,2.24992e+06
kasungu_ate_175,die_area_um2,2.32117e+06
kasungu_ate_175,excepted_endpoints,23496
kasungu_ate_175,exceptions,13
kasungu_ate_175,hold_slack_ns,0.12175
kasungu_ate_175,max_delays_ns,52.856
kasungu_ate_175,multicycles,0
kasungu_ate_175,period_ns,5.714
kasungu_ate_175,power_mw,65.495
kasungu_ate_175,setup_slack_ns,0.215968
kasungu_ate_175,synth_cells,25357
kasungu_ate_175,timed_endpoints,28131
kasungu_ate_175,wire_length_um,2.39976e+06
kasungu_ate_ar15,bench_fit_cycles,3037
kasungu_ate_ar15,bench_memory_test_cycles,15632
kasungu_ate_ar15,bench_pixels_per_cycle,2
kasungu_ate_ar15,cell_area_um2,578931
kasungu_ate_ar15,core_area_um2,2.04076e+06
kasungu_ate_ar15,die_area_um2,2.1044e+06
kasungu_ate_ar15,excepted_endpoints,23505
kasungu_ate_ar15,exceptions,13
kasungu_ate_ar15,hold_slack_ns,0.12628
kasungu_ate_ar15,max_delays_ns,47.142
kasungu_ate_ar15,multicycles,0
kasungu_ate_ar15,period_ns,7.142
kasungu_ate_ar15,power_mw,52.9892
kasungu_ate_ar15,setup_slack_ns,1.05847
kasungu_ate_ar15,synth_cells,25357
kasungu_ate_ar15,timed_endpoints,28140
kasungu_ate_ar15,wire_length_um,2.45523e+06
