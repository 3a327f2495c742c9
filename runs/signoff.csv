name,figure,value
kasungu_ate,bench_fit_cycles,3037
kasungu_ate,bench_pixels_per_cycle,2
kasungu_ate,cell_area_um2,548018
kasungu_ate,core_area_um2,2.24992e+06
kasungu_ate,die_area_um2,2.32117e+06
kasungu_ate,excepted_endpoints,22317
kasungu_ate,exceptions,11
kasungu_ate,hold_slack_ns,0.138441
kasungu_ate,max_delays_ns,47.142
kasungu_ate,period_ns,7.142
kasungu_ate,power_mw,53.5219
kasungu_ate,setup_slack_ns,1.71125
kasungu_ate,synth_cells,24444
kasungu_ate,timed_endpoints,26225
kasungu_ate,wire_length_um,2.245e+06
kasungu_ate_175,bench_fit_cycles,3110
kasungu_ate_175,bench_pixels_per_cycle,2
kasungu_ate_175,cell_area_um2,548018
kasungu_ate_175,core_area_um2,2.24992e+06
kasungu_ate_175,die_area_um2,2.32117e+06
kasungu_ate_175,excepted_endpoints,22317
kasungu_ate_175,exceptions,11
kasungu_ate_175,hold_slack_ns,0.138441
kasungu_ate_175,max_delays_ns,52.856
kasungu_ate_175,period_ns,5.714
kasungu_ate_175,power_mw,65.853
kasungu_ate_175,setup_slack_ns,0.283254
kasungu_ate_175,synth_cells,24444
kasungu_ate_175,timed_endpoints,26225
kasungu_ate_175,wire_length_um,2.245e+06
kasungu_ate_ar15,bench_fit_cycles,3037
kasungu_ate_ar15,bench_pixels_per_cycle,2
kasungu_ate_ar15,cell_area_um2,556974
kasungu_ate_ar15,core_area_um2,2.04076e+06
kasungu_ate_ar15,die_area_um2,2.1044e+06
kasungu_ate_ar15,excepted_endpoints,22325
kasungu_ate_ar15,exceptions,11
kasungu_ate_ar15,hold_slack_ns,0.117508
kasungu_ate_ar15,max_delays_ns,47.142
kasungu_ate_ar15,period_ns,7.142
kasungu_ate_ar15,power_mw,52.1991
kasungu_ate_ar15,setup_slack_ns,1.5233
kasungu_ate_ar15,synth_cells,24444
kasungu_ate_ar15,timed_endpoints,26232
kasungu_ate_ar15,wire_length_um,2.24017e+06
