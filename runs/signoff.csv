name,figure,value
walrus_mdm,bench_air_end_ns,1.68365e+06
walrus_mdm,bench_air_start_ns,994634
walrus_mdm,bench_frame_cycles,7736
walrus_mdm,bench_iteration_cycles_rate1_2,704
walrus_mdm,bench_iteration_cycles_rate2_3,704
walrus_mdm,cell_area_um2,1.99459e+06
walrus_mdm,core_area_um2,4.70338e+06
walrus_mdm,die_area_um2,4.80266e+06
walrus_mdm,excepted_endpoints,1710
walrus_mdm,exceptions,14
walrus_mdm,hold_slack_ns,0.006237
walrus_mdm,max_delays_ns,48.474
walrus_mdm,period_ns,8.474
walrus_mdm,power_mw,107.854
walrus_mdm,setup_slack_ns,-0.056404
walrus_mdm,synth_cells,138112
walrus_mdm,timed_endpoints,82508
walrus_mdm,wire_length_um,9.7396e+06
