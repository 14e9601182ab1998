name,figure,value
ice,bench_pass_cycles,669
ice,bench_uncontended_pass_cycles,641
ice,bench_workload_end_ns,812999
ice,bench_workload_start_ns,330698
ice,cell_area_um2,838440
ice,core_area_um2,5.67894e+06
ice,die_area_um2,5.78548e+06
ice,excepted_endpoints,4166
ice,exceptions,16
ice,hold_slack_ns,0.070223
ice,max_delays_ns,50.016
ice,period_ns,10.016
ice,power_mw,34.7583
ice,setup_slack_ns,1.00074
ice,synth_cells,36234
ice,timed_endpoints,35326
ice,wire_length_um,4.89573e+06
ice_deep,bench_pass_cycles,669
ice_deep,bench_uncontended_pass_cycles,642
ice_deep,bench_workload_end_ns,834437
ice_deep,bench_workload_start_ns,318468
ice_deep,cell_area_um2,852079
ice_deep,core_area_um2,8.93932e+06
ice_deep,die_area_um2,9.07254e+06
ice_deep,excepted_endpoints,4222
ice_deep,exceptions,16
ice_deep,hold_slack_ns,0.039746
ice_deep,max_delays_ns,49.645
ice_deep,period_ns,9.645
ice_deep,power_mw,28.3503
ice_deep,setup_slack_ns,0.357472
ice_deep,synth_cells,36350
ice_deep,timed_endpoints,35532
ice_deep,wire_length_um,4.86832e+06
ice_eco1,bench_pass_cycles,668
ice_eco1,bench_uncontended_pass_cycles,641
ice_eco1,bench_workload_end_ns,821146
ice_eco1,bench_workload_start_ns,318468
ice_eco1,cell_area_um2,848577
ice_eco1,core_area_um2,5.67894e+06
ice_eco1,die_area_um2,5.78548e+06
ice_eco1,excepted_endpoints,4166
ice_eco1,exceptions,16
ice_eco1,hold_slack_ns,0.088164
ice_eco1,max_delays_ns,49.645
ice_eco1,period_ns,9.645
ice_eco1,power_mw,37.0336
ice_eco1,setup_slack_ns,1.2376
ice_eco1,synth_cells,36234
ice_eco1,timed_endpoints,35326
ice_eco1,wire_length_um,4.9087e+06
ice_grade32,bench_pass_cycles,668
ice_grade32,bench_uncontended_pass_cycles,641
ice_grade32,bench_workload_end_ns,681907
ice_grade32,bench_workload_start_ns,268766
ice_grade32,cell_area_um2,850348
ice_grade32,core_area_um2,5.67894e+06
ice_grade32,die_area_um2,5.78548e+06
ice_grade32,excepted_endpoints,4166
ice_grade32,exceptions,16
ice_grade32,hold_slack_ns,0.097531
ice_grade32,max_delays_ns,48.138
ice_grade32,period_ns,8.138
ice_grade32,power_mw,42.9604
ice_grade32,setup_slack_ns,0.531458
ice_grade32,synth_cells,36082
ice_grade32,timed_endpoints,35326
ice_grade32,wire_length_um,4.91744e+06
ice_lowpower,bench_pass_cycles,668
ice_lowpower,bench_uncontended_pass_cycles,641
ice_lowpower,bench_workload_end_ns,821146
ice_lowpower,bench_workload_start_ns,318468
ice_lowpower,cell_area_um2,853931
ice_lowpower,core_area_um2,5.67894e+06
ice_lowpower,die_area_um2,5.78548e+06
ice_lowpower,excepted_endpoints,4216
ice_lowpower,exceptions,16
ice_lowpower,hold_slack_ns,0.057772
ice_lowpower,max_delays_ns,49.645
ice_lowpower,period_ns,9.645
ice_lowpower,power_mw,26.3976
ice_lowpower,setup_slack_ns,1.30918
ice_lowpower,synth_cells,36179
ice_lowpower,timed_endpoints,35402
ice_lowpower,wire_length_um,4.96338e+06
ice_meco1,bench_pass_cycles,668
ice_meco1,bench_uncontended_pass_cycles,641
ice_meco1,bench_workload_end_ns,821146
ice_meco1,bench_workload_start_ns,318468
ice_meco1,cell_area_um2,867724
ice_meco1,core_area_um2,5.67894e+06
ice_meco1,die_area_um2,5.78548e+06
ice_meco1,excepted_endpoints,4166
ice_meco1,exceptions,16
ice_meco1,hold_slack_ns,0.088303
ice_meco1,max_delays_ns,49.645
ice_meco1,period_ns,9.645
ice_meco1,power_mw,37.0388
ice_meco1,setup_slack_ns,0.612346
ice_meco1,synth_cells,36096
ice_meco1,timed_endpoints,35326
ice_meco1,wire_length_um,4.92327e+06
ice_spares,bench_pass_cycles,668
ice_spares,bench_uncontended_pass_cycles,641
ice_spares,bench_workload_end_ns,821146
ice_spares,bench_workload_start_ns,318468
ice_spares,cell_area_um2,867724
ice_spares,core_area_um2,5.67894e+06
ice_spares,die_area_um2,5.78548e+06
ice_spares,excepted_endpoints,4166
ice_spares,exceptions,16
ice_spares,hold_slack_ns,0.088219
ice_spares,max_delays_ns,49.645
ice_spares,period_ns,9.645
ice_spares,power_mw,37.0379
ice_spares,setup_slack_ns,1.23517
ice_spares,synth_cells,36234
ice_spares,timed_endpoints,35326
ice_spares,wire_length_um,4.91906e+06
ice_tall,bench_pass_cycles,668
ice_tall,bench_uncontended_pass_cycles,641
ice_tall,bench_workload_end_ns,821146
ice_tall,bench_workload_start_ns,318468
ice_tall,cell_area_um2,853347
ice_tall,core_area_um2,5.6773e+06
ice_tall,die_area_um2,5.78548e+06
ice_tall,excepted_endpoints,4216
ice_tall,exceptions,16
ice_tall,hold_slack_ns,0.086047
ice_tall,max_delays_ns,49.645
ice_tall,period_ns,9.645
ice_tall,power_mw,26.3363
ice_tall,setup_slack_ns,0.376923
ice_tall,synth_cells,36179
ice_tall,timed_endpoints,35402
ice_tall,wire_length_um,4.68396e+06
