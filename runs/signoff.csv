name,figure,value
ice,bench_pass_cycles,669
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
