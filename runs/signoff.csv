name,figure,value
mlsd,bench_step_cycles,10
mlsd,cell_area_um2,1.175e+06
mlsd,core_area_um2,2.99885e+06
mlsd,die_area_um2,3.15283e+06
mlsd,excepted_endpoints,14941
mlsd,exceptions,11
mlsd,hold_slack_ns,0.024586
mlsd,max_delays_ns,36.25
mlsd,period_ns,6.25
mlsd,power_mw,45.1756
mlsd,setup_slack_ns,0.072278
mlsd,synth_cells,70307
mlsd,timed_endpoints,47582
mlsd,wire_length_um,3.94869e+06
