name,figure,value
chios_ofdr,bench_idle_end_ns,31892.5
chios_ofdr,bench_idle_start_ns,644.5
chios_ofdr,bench_load_end_ns,101950
chios_ofdr,bench_load_start_ns,69147.9
chios_ofdr,bench_samples_per_frame,256
chios_ofdr,cell_area_um2,2.37104e+06
chios_ofdr,core_area_um2,5.43409e+06
chios_ofdr,die_area_um2,5.6454e+06
chios_ofdr,excepted_endpoints,1872
chios_ofdr,exceptions,15
chios_ofdr,hold_slack_ns,0.088672
chios_ofdr,max_delays_ns,63.4375
chios_ofdr,period_ns,7.8125
chios_ofdr,power_mw,268.435
chios_ofdr,setup_slack_ns,0.28403
chios_ofdr,synth_cells,149029
chios_ofdr,timed_endpoints,66713
chios_ofdr,wire_length_um,6.32732e+06
chios_ofdr_1_3,bench_idle_end_ns,31892.5
chios_ofdr_1_3,bench_idle_start_ns,644.5
chios_ofdr_1_3,bench_load_end_ns,101950
chios_ofdr_1_3,bench_load_start_ns,69147.9
chios_ofdr_1_3,bench_samples_per_frame,256
chios_ofdr_1_3,cell_area_um2,2.36446e+06
chios_ofdr_1_3,core_area_um2,5.43409e+06
chios_ofdr_1_3,die_area_um2,5.6454e+06
chios_ofdr_1_3,excepted_endpoints,1966
chios_ofdr_1_3,exceptions,15
chios_ofdr_1_3,hold_slack_ns,0.10042
chios_ofdr_1_3,max_delays_ns,63.4375
chios_ofdr_1_3,period_ns,7.8125
chios_ofdr_1_3,power_mw,233.803
chios_ofdr_1_3,setup_slack_ns,0.388674
chios_ofdr_1_3,synth_cells,145712
chios_ofdr_1_3,timed_endpoints,67307
chios_ofdr_1_3,wire_length_um,6.62925e+06
chios_ofdr_1_4,bench_idle_end_ns,31892.5
chios_ofdr_1_4,bench_idle_start_ns,644.5
chios_ofdr_1_4,bench_load_end_ns,101950
chios_ofdr_1_4,bench_load_start_ns,69147.9
chios_ofdr_1_4,bench_samples_per_frame,256
chios_ofdr_1_4,cell_area_um2,2.40905e+06
chios_ofdr_1_4,core_area_um2,5.43409e+06
chios_ofdr_1_4,die_area_um2,5.6454e+06
chios_ofdr_1_4,excepted_endpoints,1966
chios_ofdr_1_4,exceptions,15
chios_ofdr_1_4,hold_slack_ns,0.100359
chios_ofdr_1_4,max_delays_ns,63.4375
chios_ofdr_1_4,period_ns,7.8125
chios_ofdr_1_4,power_mw,237.397
chios_ofdr_1_4,setup_slack_ns,0.337758
chios_ofdr_1_4,synth_cells,145712
chios_ofdr_1_4,timed_endpoints,67307
chios_ofdr_1_4,wire_length_um,6.68067e+06
chios_ofdr_1_4_1,bench_idle_end_ns,31892.5
chios_ofdr_1_4_1,bench_idle_start_ns,644.5
chios_ofdr_1_4_1,bench_load_end_ns,101950
chios_ofdr_1_4_1,bench_load_start_ns,69147.9
chios_ofdr_1_4_1,bench_samples_per_frame,256
chios_ofdr_1_4_1,cell_area_um2,2.40905e+06
chios_ofdr_1_4_1,core_area_um2,5.43409e+06
chios_ofdr_1_4_1,die_area_um2,5.6454e+06
chios_ofdr_1_4_1,excepted_endpoints,1972
chios_ofdr_1_4_1,exceptions,15
chios_ofdr_1_4_1,hold_slack_ns,0.100359
chios_ofdr_1_4_1,max_delays_ns,63.4375
chios_ofdr_1_4_1,period_ns,7.8125
chios_ofdr_1_4_1,power_mw,237.401
chios_ofdr_1_4_1,setup_slack_ns,0.337776
chios_ofdr_1_4_1,synth_cells,145709
chios_ofdr_1_4_1,timed_endpoints,67325
chios_ofdr_1_4_1,wire_length_um,6.68481e+06
chios_ofdr_eco,bench_idle_end_ns,31892.5
chios_ofdr_eco,bench_idle_start_ns,644.5
chios_ofdr_eco,bench_load_end_ns,101950
chios_ofdr_eco,bench_load_start_ns,69147.9
chios_ofdr_eco,bench_samples_per_frame,256
chios_ofdr_eco,cell_area_um2,2.3771e+06
chios_ofdr_eco,core_area_um2,5.43409e+06
chios_ofdr_eco,die_area_um2,5.6454e+06
chios_ofdr_eco,excepted_endpoints,1900
chios_ofdr_eco,exceptions,15
chios_ofdr_eco,hold_slack_ns,0.095344
chios_ofdr_eco,max_delays_ns,63.4375
chios_ofdr_eco,period_ns,7.8125
chios_ofdr_eco,power_mw,268.783
chios_ofdr_eco,setup_slack_ns,0.274423
chios_ofdr_eco,synth_cells,148883
chios_ofdr_eco,timed_endpoints,66845
chios_ofdr_eco,wire_length_um,6.4743e+06
chios_ofdr_single,bench_idle_end_ns,31892.5
chios_ofdr_single,bench_idle_start_ns,644.5
chios_ofdr_single,bench_load_end_ns,101950
chios_ofdr_single,bench_load_start_ns,69147.9
chios_ofdr_single,bench_samples_per_frame,512
chios_ofdr_single,cell_area_um2,1.60894e+06
chios_ofdr_single,core_area_um2,3.57936e+06
chios_ofdr_single,die_area_um2,3.75409e+06
chios_ofdr_single,excepted_endpoints,1616
chios_ofdr_single,exceptions,15
chios_ofdr_single,hold_slack_ns,0.096488
chios_ofdr_single,max_delays_ns,63.4375
chios_ofdr_single,period_ns,7.8125
chios_ofdr_single,power_mw,171.098
chios_ofdr_single,setup_slack_ns,0.486755
chios_ofdr_single,synth_cells,103551
chios_ofdr_single,timed_endpoints,42959
chios_ofdr_single,wire_length_um,4.34751e+06
