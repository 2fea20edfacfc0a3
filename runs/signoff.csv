name,figure,value
wolin_fau,bench_busy_end_ns,138518
wolin_fau,bench_busy_start_ns,977
wolin_fau,bench_product_cycles,44.8
wolin_fau,cell_area_um2,12566.6
wolin_fau,core_area_um2,63160.6
wolin_fau,die_area_um2,63160.6
wolin_fau,excepted_endpoints,8
wolin_fau,exceptions,7
wolin_fau,hold_slack_ns,0.003039
wolin_fau,max_delays_ns,0.943
wolin_fau,period_ns,0.943
wolin_fau,power_mw,35.1376
wolin_fau,setup_slack_ns,0.027301
wolin_fau,synth_cells,60157
wolin_fau,timed_endpoints,97262
wolin_fau,wire_length_um,1.33043e+06
wolin_fau_1150,bench_busy_end_ns,127795
wolin_fau_1150,bench_busy_start_ns,902
wolin_fau_1150,bench_product_cycles,44.8
wolin_fau_1150,cell_area_um2,12625
wolin_fau_1150,core_area_um2,63160.6
wolin_fau_1150,die_area_um2,63160.6
wolin_fau_1150,excepted_endpoints,8
wolin_fau_1150,exceptions,7
wolin_fau_1150,hold_slack_ns,0.002634
wolin_fau_1150,max_delays_ns,0.87
wolin_fau_1150,period_ns,0.87
wolin_fau_1150,power_mw,37.7761
wolin_fau_1150,setup_slack_ns,0.012283
wolin_fau_1150,synth_cells,60326
wolin_fau_1150,timed_endpoints,99921
wolin_fau_1150,wire_length_um,1.32199e+06
wolin_fau_dense,bench_busy_end_ns,138518
wolin_fau_dense,bench_busy_start_ns,977
wolin_fau_dense,bench_product_cycles,44.8
wolin_fau_dense,cell_area_um2,12160.1
wolin_fau_dense,core_area_um2,49380.7
wolin_fau_dense,die_area_um2,49380.7
wolin_fau_dense,excepted_endpoints,8
wolin_fau_dense,exceptions,7
wolin_fau_dense,hold_slack_ns,0.001899
wolin_fau_dense,max_delays_ns,0.943
wolin_fau_dense,period_ns,0.943
wolin_fau_dense,power_mw,26.2385
wolin_fau_dense,setup_slack_ns,0.025541
wolin_fau_dense,synth_cells,58091
wolin_fau_dense,timed_endpoints,94335
wolin_fau_dense,wire_length_um,1.24621e+06
wolin_fau_eco,bench_busy_end_ns,138518
wolin_fau_eco,bench_busy_start_ns,977
wolin_fau_eco,bench_product_cycles,44.8
wolin_fau_eco,cell_area_um2,12625
wolin_fau_eco,core_area_um2,63160.6
wolin_fau_eco,die_area_um2,63160.6
wolin_fau_eco,excepted_endpoints,8
wolin_fau_eco,exceptions,7
wolin_fau_eco,hold_slack_ns,0.002634
wolin_fau_eco,max_delays_ns,0.943
wolin_fau_eco,period_ns,0.943
wolin_fau_eco,power_mw,34.8443
wolin_fau_eco,setup_slack_ns,0.085283
wolin_fau_eco,synth_cells,60326
wolin_fau_eco,timed_endpoints,99921
wolin_fau_eco,wire_length_um,1.32199e+06
