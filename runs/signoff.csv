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
