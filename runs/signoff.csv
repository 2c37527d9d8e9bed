name,figure,value
havre_esp,bench_echo_cycles,136
havre_esp,bench_pulse_start_cycles,9
havre_esp,bench_stall_cycles,0
havre_esp,cell_area_um2,1.00927e+06
havre_esp,core_area_um2,2.82396e+06
havre_esp,die_area_um2,2.90075e+06
havre_esp,excepted_endpoints,2
havre_esp,exceptions,5
havre_esp,hold_slack_ns,0.077022
havre_esp,max_delays_ns,7.27
havre_esp,period_ns,7.27
havre_esp,power_mw,80.3584
havre_esp,setup_slack_ns,0.079994
havre_esp,synth_cells,61857
havre_esp,timed_endpoints,28714
havre_esp,wire_length_um,3.65565e+06
