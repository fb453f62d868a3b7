name,figure,value
nagara_slice,bench_cycles,26311
nagara_slice,bench_events_delivered,210
nagara_slice,bench_events_lost,0
nagara_slice,cell_area_um2,309341
nagara_slice,core_area_um2,1.16715e+06
nagara_slice,die_area_um2,1.16726e+06
nagara_slice,excepted_endpoints,0
nagara_slice,exceptions,4
nagara_slice,hold_slack_ns,0.084362
nagara_slice,period_ns,8.316
nagara_slice,power_mw,9.24084
nagara_slice,setup_slack_ns,0.260173
nagara_slice,synth_cells,11947
nagara_slice,timed_endpoints,16862
nagara_slice,wire_length_um,1.42892e+06
nagara_slice_eco,bench_cycles,26311
nagara_slice_eco,bench_events_delivered,210
nagara_slice_eco,bench_events_lost,0
nagara_slice_eco,cell_area_um2,309341
nagara_slice_eco,core_area_um2,1.16715e+06
nagara_slice_eco,die_area_um2,1.16726e+06
nagara_slice_eco,excepted_endpoints,0
nagara_slice_eco,exceptions,4
nagara_slice_eco,hold_slack_ns,0.084366
nagara_slice_eco,period_ns,8.316
nagara_slice_eco,power_mw,9.24099
nagara_slice_eco,setup_slack_ns,0.260173
nagara_slice_eco,synth_cells,11947
nagara_slice_eco,timed_endpoints,16862
nagara_slice_eco,wire_length_um,1.42899e+06
nagara_slice_long,bench_cycles,26311
nagara_slice_long,bench_events_delivered,210
nagara_slice_long,bench_events_lost,0
nagara_slice_long,cell_area_um2,313028
nagara_slice_long,core_area_um2,1.60861e+06
nagara_slice_long,die_area_um2,1.60877e+06
nagara_slice_long,excepted_endpoints,0
nagara_slice_long,exceptions,4
nagara_slice_long,hold_slack_ns,0.082211
nagara_slice_long,period_ns,8.316
nagara_slice_long,power_mw,10.9257
nagara_slice_long,setup_slack_ns,0.358968
nagara_slice_long,synth_cells,11948
nagara_slice_long,timed_endpoints,16920
nagara_slice_long,wire_length_um,1.62433e+06
nagara_top,bench_cycles,26311
nagara_top,bench_events_delivered,210
nagara_top,bench_events_lost,0
nagara_top,cell_area_um2,199742
nagara_top,core_area_um2,7.10748e+06
nagara_top,die_area_um2,1.18317e+07
nagara_top,excepted_endpoints,3787
nagara_top,exceptions,26
nagara_top,hold_slack_ns,0.113355
nagara_top,max_delays_ns,101.632
nagara_top,period_ns,8.316
nagara_top,power_mw,109.957
nagara_top,setup_slack_ns,0.440558
nagara_top,synth_cells,4533
nagara_top,timed_endpoints,11927
nagara_top,wire_length_um,1.23073e+06
nagara_top_command_eco,bench_cycles,26311
nagara_top_command_eco,bench_events_delivered,210
nagara_top_command_eco,bench_events_lost,0
nagara_top_command_eco,cell_area_um2,203616
nagara_top_command_eco,core_area_um2,7.10748e+06
nagara_top_command_eco,die_area_um2,1.18317e+07
nagara_top_command_eco,excepted_endpoints,3825
nagara_top_command_eco,exceptions,26
nagara_top_command_eco,hold_slack_ns,0.138639
nagara_top_command_eco,max_delays_ns,101.632
nagara_top_command_eco,period_ns,8.316
nagara_top_command_eco,power_mw,110.448
nagara_top_command_eco,setup_slack_ns,0.435619
nagara_top_command_eco,synth_cells,4613
nagara_top_command_eco,timed_endpoints,12041
nagara_top_command_eco,wire_length_um,1.27076e+06
nagara_top_eco,bench_cycles,26311
nagara_top_eco,bench_events_delivered,210
nagara_top_eco,bench_events_lost,0
nagara_top_eco,cell_area_um2,199742
nagara_top_eco,core_area_um2,7.10748e+06
nagara_top_eco,die_area_um2,1.18317e+07
nagara_top_eco,excepted_endpoints,3787
nagara_top_eco,exceptions,26
nagara_top_eco,hold_slack_ns,0.113355
nagara_top_eco,max_delays_ns,101.632
nagara_top_eco,period_ns,8.316
nagara_top_eco,power_mw,109.957
nagara_top_eco,setup_slack_ns,0.440558
nagara_top_eco,synth_cells,4533
nagara_top_eco,timed_endpoints,11927
nagara_top_eco,wire_length_um,1.23107e+06
nagara_top_long,bench_cycles,26311
nagara_top_long,bench_events_delivered,210
nagara_top_long,bench_events_lost,0
nagara_top_long,cell_area_um2,204405
nagara_top_long,core_area_um2,8.91531e+06
nagara_top_long,die_area_um2,1.37561e+07
nagara_top_long,excepted_endpoints,3843
nagara_top_long,exceptions,26
nagara_top_long,hold_slack_ns,0.13726
nagara_top_long,max_delays_ns,101.632
nagara_top_long,period_ns,8.316
nagara_top_long,power_mw,116.594
nagara_top_long,setup_slack_ns,0.392816
nagara_top_long,synth_cells,4661
nagara_top_long,timed_endpoints,12159
nagara_top_long,wire_length_um,1.31434e+06
nagara_top_slice_eco,bench_cycles,26311
nagara_top_slice_eco,bench_events_delivered,210
nagara_top_slice_eco,bench_events_lost,0
nagara_top_slice_eco,cell_area_um2,199742
nagara_top_slice_eco,core_area_um2,7.10748e+06
nagara_top_slice_eco,die_area_um2,1.18317e+07
nagara_top_slice_eco,excepted_endpoints,3787
nagara_top_slice_eco,exceptions,26
nagara_top_slice_eco,hold_slack_ns,0.113355
nagara_top_slice_eco,max_delays_ns,101.632
nagara_top_slice_eco,period_ns,8.316
nagara_top_slice_eco,power_mw,109.958
nagara_top_slice_eco,setup_slack_ns,0.440558
nagara_top_slice_eco,synth_cells,4533
nagara_top_slice_eco,timed_endpoints,11927
nagara_top_slice_eco,wire_length_um,1.23073e+06
