name,figure,value
havre_esp,bench_echo_cycles,136
havre_esp,bench_stall_cycles,0
havre_esp,cell_area_um2,972887
havre_esp,core_area_um2,2.82396e+06
havre_esp,die_area_um2,2.90075e+06
havre_esp,hold_slack_ns,-0.38307
havre_esp,period_ns,7.27
havre_esp,power_mw,79.7217
havre_esp,setup_slack_ns,-6.73233
havre_esp,synth_cells,58966
havre_esp,wire_length_um,4.23557e+06
