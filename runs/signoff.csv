name,figure,value
seille_hfb,bench_latency_clocks,8
seille_hfb,bench_main_test_end_ns,20937
seille_hfb,bench_output_samples_per_kclk,2000
seille_hfb,bench_tap_refresh_cycles,4096
seille_hfb,cell_area_um2,8600.38
seille_hfb,core_area_um2,30823.8
seille_hfb,die_area_um2,32368.8
seille_hfb,excepted_endpoints,1168
seille_hfb,exceptions,31
seille_hfb,hold_slack_ns,0.006445
seille_hfb,latency_mode_difference_clocks,0
seille_hfb,max_delays_ns,32.25
seille_hfb,period_ns,1
seille_hfb,power_mw,54.3351
seille_hfb,setup_slack_ns,0.045878
seille_hfb,synth_cells,48809
seille_hfb,timed_endpoints,58875
seille_hfb,wire_length_um,449951
seille_hfb_eco,bench_frozen_test_end_ns,20937
seille_hfb_eco,bench_latency_clocks,8
seille_hfb_eco,bench_output_samples_per_kclk,2000
seille_hfb_eco,bench_tap_refresh_cycles,4096
seille_hfb_eco,cell_area_um2,8578.77
seille_hfb_eco,core_area_um2,30770.8
seille_hfb_eco,die_area_um2,32314.4
seille_hfb_eco,excepted_endpoints,1168
seille_hfb_eco,exceptions,31
seille_hfb_eco,hold_slack_ns,0.005993
seille_hfb_eco,latency_mode_difference_clocks,0
seille_hfb_eco,max_delays_ns,32.25
seille_hfb_eco,period_ns,1
seille_hfb_eco,power_mw,54.3103
seille_hfb_eco,setup_slack_ns,0.051677
seille_hfb_eco,synth_cells,48794
seille_hfb_eco,timed_endpoints,58875
seille_hfb_eco,wire_length_um,453900
