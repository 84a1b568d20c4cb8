name,figure,value
baarn_rtt,bench_cycles,80408
baarn_rtt,bench_deadline_ns,20943
baarn_rtt,bench_latency_cycles,11
baarn_rtt,bench_sample_rate_ksps,20560
baarn_rtt,cell_area_um2,859528
baarn_rtt,core_area_um2,2.077e+06
baarn_rtt,die_area_um2,2.16996e+06
baarn_rtt,die_aspect,4
baarn_rtt,excepted_endpoints,1948
baarn_rtt,exceptions,12
baarn_rtt,hold_slack_ns,0.066333
baarn_rtt,max_delays_ns,73.51
baarn_rtt,period_ns,8.51
baarn_rtt,power_mw,14.8414
baarn_rtt,setup_slack_ns,0.00657
baarn_rtt,synth_cells,104146
baarn_rtt,timed_endpoints,16978
baarn_rtt,wire_length_um,2.57431e+06
baarn_rtt_eco1,bench_cycles,80408
baarn_rtt_eco1,bench_deadline_ns,20943
baarn_rtt_eco1,bench_latency_cycles,11
baarn_rtt_eco1,bench_sample_rate_ksps,20560
baarn_rtt_eco1,cell_area_um2,873093
baarn_rtt_eco1,core_area_um2,2.077e+06
baarn_rtt_eco1,die_area_um2,2.16996e+06
baarn_rtt_eco1,die_aspect,4
baarn_rtt_eco1,excepted_endpoints,1936
baarn_rtt_eco1,exceptions,12
baarn_rtt_eco1,hold_slack_ns,0.070797
baarn_rtt_eco1,max_delays_ns,73.51
baarn_rtt_eco1,period_ns,8.51
baarn_rtt_eco1,power_mw,16.5784
baarn_rtt_eco1,setup_slack_ns,0.046738
baarn_rtt_eco1,synth_cells,103165
baarn_rtt_eco1,timed_endpoints,16966
baarn_rtt_eco1,wire_length_um,2.58649e+06
