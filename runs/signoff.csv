name,figure,value
duc,bench_front_latency_cycles,16
duc,bench_pixels_per_cycle,1
duc,bench_rear_latency_cycles,5
duc,cell_area_um2,647050
duc,core_area_um2,2.34219e+06
duc,core_aspect_ratio,5.0036
duc,die_area_um2,2.43409e+06
duc,excepted_endpoints,20024
duc,exceptions,14
duc,hold_slack_ns,0.052916
duc,max_delays_ns,97.27
duc,period_ns,7.27
duc,power_mw,38.503
duc,setup_slack_ns,0.637642
duc,synth_cells,32040
duc,timed_endpoints,45901
duc,wire_length_um,2.04536e+06
duc_148,bench_front_latency_cycles,16
duc_148,bench_pixels_per_cycle,1
duc_148,bench_rear_latency_cycles,5
duc_148,cell_area_um2,646942
duc_148,core_area_um2,2.34219e+06
duc_148,core_aspect_ratio,5.0036
duc_148,die_area_um2,2.43409e+06
duc_148,excepted_endpoints,20024
duc_148,exceptions,14
duc_148,hold_slack_ns,0.069698
duc_148,max_delays_ns,96.734
duc_148,period_ns,6.734
duc_148,power_mw,38.6762
duc_148,setup_slack_ns,0.41989
duc_148,synth_cells,31622
duc_148,timed_endpoints,46147
duc_148,wire_length_um,1.92895e+06
duc_5tap,bench_front_latency_cycles,16
duc_5tap,bench_pixels_per_cycle,1
duc_5tap,bench_rear_latency_cycles,5
duc_5tap,cell_area_um2,723189
duc_5tap,core_area_um2,2.59843e+06
duc_5tap,core_aspect_ratio,4.98496
duc_5tap,die_area_um2,2.69507e+06
duc_5tap,excepted_endpoints,21666
duc_5tap,exceptions,14
duc_5tap,hold_slack_ns,0.079832
duc_5tap,max_delays_ns,97.27
duc_5tap,period_ns,7.27
duc_5tap,power_mw,38.5239
duc_5tap,setup_slack_ns,0.762408
duc_5tap,synth_cells,37670
duc_5tap,timed_endpoints,49596
duc_5tap,wire_length_um,2.20796e+06
duc_eco,bench_front_latency_cycles,16
duc_eco,bench_pixels_per_cycle,1
duc_eco,bench_rear_latency_cycles,5
duc_eco,cell_area_um2,646473
duc_eco,core_area_um2,2.34219e+06
duc_eco,core_aspect_ratio,5.0036
duc_eco,die_area_um2,2.43409e+06
duc_eco,disturbed_cells_pct,0.291401
duc_eco,excepted_endpoints,20024
duc_eco,exceptions,14
duc_eco,hold_slack_ns,0.035903
duc_eco,max_delays_ns,97.27
duc_eco,period_ns,7.27
duc_eco,power_mw,38.1845
duc_eco,setup_slack_ns,0.650636
duc_eco,synth_cells,32040
duc_eco,timed_endpoints,45901
duc_eco,wire_length_um,1.9468e+06
duc_eco2,bench_front_latency_cycles,16
duc_eco2,bench_pixels_per_cycle,1
duc_eco2,bench_rear_latency_cycles,5
duc_eco2,cell_area_um2,647115
duc_eco2,core_area_um2,2.34219e+06
duc_eco2,core_aspect_ratio,5.0036
duc_eco2,die_area_um2,2.43409e+06
duc_eco2,disturbed_cells_pct,0.106315
duc_eco2,excepted_endpoints,20042
duc_eco2,exceptions,14
duc_eco2,hold_slack_ns,0.035909
duc_eco2,max_delays_ns,97.27
duc_eco2,period_ns,7.27
duc_eco2,power_mw,38.191
duc_eco2,setup_slack_ns,0.650805
duc_eco2,synth_cells,32219
duc_eco2,timed_endpoints,45934
duc_eco2,wire_length_um,1.95078e+06
