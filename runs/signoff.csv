name,figure,value
ice,bench_pass_cycles,669
ice,bench_uncontended_pass_cycles,641
ice,bench_workload_end_ns,812999
ice,bench_workload_start_ns,330698
ice,cell_area_um2,831053
ice,core_area_um2,5.67894e+06
ice,die_area_um2,5.78548e+06
ice,excepted_endpoints,4102
ice,exceptions,16
ice,hold_slack_ns,0.06363
ice,max_delays_ns,50.016
ice,period_ns,10.016
ice,power_mw,34.635
ice,setup_slack_ns,1.14871
ice,synth_cells,35818
ice,timed_endpoints,35134
ice,wire_length_um,5.00518e+06
ice_deep,bench_pass_cycles,669
ice_deep,bench_uncontended_pass_cycles,642
ice_deep,bench_workload_end_ns,834437
ice_deep,bench_workload_start_ns,318468
ice_deep,cell_area_um2,848150
ice_deep,core_area_um2,8.93932e+06
ice_deep,die_area_um2,9.07254e+06
ice_deep,excepted_endpoints,4158
ice_deep,exceptions,16
ice_deep,hold_slack_ns,0.041224
ice_deep,max_delays_ns,49.645
ice_deep,period_ns,9.645
ice_deep,power_mw,28.2426
ice_deep,setup_slack_ns,0.331702
ice_deep,synth_cells,36174
ice_deep,timed_endpoints,35340
ice_deep,wire_length_um,4.9664e+06
ice_eco1,bench_pass_cycles,669
ice_eco1,bench_uncontended_pass_cycles,641
ice_eco1,bench_workload_end_ns,808502
ice_eco1,bench_workload_start_ns,318468
ice_eco1,cell_area_um2,831148
ice_eco1,core_area_um2,5.67894e+06
ice_eco1,die_area_um2,5.78548e+06
ice_eco1,excepted_endpoints,4102
ice_eco1,exceptions,16
ice_eco1,hold_slack_ns,0.075698
ice_eco1,max_delays_ns,49.645
ice_eco1,period_ns,9.645
ice_eco1,power_mw,36.7228
ice_eco1,setup_slack_ns,1.12042
ice_eco1,synth_cells,35818
ice_eco1,timed_endpoints,35134
ice_eco1,wire_length_um,5.00389e+06
ice_grade32,bench_pass_cycles,668
ice_grade32,bench_uncontended_pass_cycles,641
ice_grade32,bench_workload_end_ns,681907
ice_grade32,bench_workload_start_ns,268766
ice_grade32,cell_area_um2,852249
ice_grade32,core_area_um2,5.67894e+06
ice_grade32,die_area_um2,5.78548e+06
ice_grade32,excepted_endpoints,4102
ice_grade32,exceptions,16
ice_grade32,hold_slack_ns,0.095962
ice_grade32,max_delays_ns,48.138
ice_grade32,period_ns,8.138
ice_grade32,power_mw,43.2207
ice_grade32,setup_slack_ns,0.432526
ice_grade32,synth_cells,36005
ice_grade32,timed_endpoints,35134
ice_grade32,wire_length_um,4.98326e+06
ice_lowpower,bench_pass_cycles,668
ice_lowpower,bench_uncontended_pass_cycles,641
ice_lowpower,bench_workload_end_ns,821146
ice_lowpower,bench_workload_start_ns,318468
ice_lowpower,cell_area_um2,847807
ice_lowpower,core_area_um2,5.67894e+06
ice_lowpower,die_area_um2,5.78548e+06
ice_lowpower,excepted_endpoints,4152
ice_lowpower,exceptions,16
ice_lowpower,hold_slack_ns,0.066506
ice_lowpower,max_delays_ns,49.645
ice_lowpower,period_ns,9.645
ice_lowpower,power_mw,26.1922
ice_lowpower,setup_slack_ns,0.93937
ice_lowpower,synth_cells,36004
ice_lowpower,timed_endpoints,35210
ice_lowpower,wire_length_um,4.99815e+06
ice_meco1,bench_pass_cycles,669
ice_meco1,bench_uncontended_pass_cycles,641
ice_meco1,bench_workload_end_ns,808502
ice_meco1,bench_workload_start_ns,318468
ice_meco1,cell_area_um2,845425
ice_meco1,core_area_um2,5.67894e+06
ice_meco1,die_area_um2,5.78548e+06
ice_meco1,excepted_endpoints,4102
ice_meco1,exceptions,16
ice_meco1,hold_slack_ns,0.075896
ice_meco1,max_delays_ns,49.645
ice_meco1,period_ns,9.645
ice_meco1,power_mw,36.7272
ice_meco1,setup_slack_ns,1.12025
ice_meco1,synth_cells,35957
ice_meco1,timed_endpoints,35134
ice_meco1,wire_length_um,5.01528e+06
ice_spares,bench_pass_cycles,669
ice_spares,bench_uncontended_pass_cycles,641
ice_spares,bench_workload_end_ns,808502
ice_spares,bench_workload_start_ns,318468
ice_spares,cell_area_um2,845425
ice_spares,core_area_um2,5.67894e+06
ice_spares,die_area_um2,5.78548e+06
ice_spares,excepted_endpoints,4102
ice_spares,exceptions,16
ice_spares,hold_slack_ns,0.075748
ice_spares,max_delays_ns,49.645
ice_spares,period_ns,9.645
ice_spares,power_mw,36.7252
ice_spares,setup_slack_ns,1.12025
ice_spares,synth_cells,35818
ice_spares,timed_endpoints,35134
ice_spares,wire_length_um,5.01096e+06
ice_tall,bench_pass_cycles,668
ice_tall,bench_uncontended_pass_cycles,641
ice_tall,bench_workload_end_ns,821146
ice_tall,bench_workload_start_ns,318468
ice_tall,cell_area_um2,852726
ice_tall,core_area_um2,5.6773e+06
ice_tall,die_area_um2,5.78548e+06
ice_tall,excepted_endpoints,4152
ice_tall,exceptions,16
ice_tall,hold_slack_ns,0.101787
ice_tall,max_delays_ns,49.645
ice_tall,period_ns,9.645
ice_tall,power_mw,26.2091
ice_tall,setup_slack_ns,0.864523
ice_tall,synth_cells,36004
ice_tall,timed_endpoints,35210
ice_tall,wire_length_um,4.90692e+06
