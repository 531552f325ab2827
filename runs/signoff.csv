name,figure,value
mlsd,bench_step_cycles,10
mlsd,cell_area_um2,1.14867e+06
mlsd,core_area_um2,2.99885e+06
mlsd,die_area_um2,3.15283e+06
mlsd,excepted_endpoints,14138
mlsd,exceptions,10
mlsd,hold_slack_ns,0.055929
mlsd,max_delays_ns,30
mlsd,period_ns,7.246
mlsd,power_mw,41.4767
mlsd,setup_slack_ns,0.695449
mlsd,synth_cells,67081
mlsd,timed_endpoints,45088
mlsd,wire_length_um,3.36041e+06
