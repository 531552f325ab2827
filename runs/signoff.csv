name,figure,value
mlsd,bench_step_cycles,10
mlsd,cell_area_um2,1.15463e+06
mlsd,core_area_um2,2.99885e+06
mlsd,die_area_um2,3.15283e+06
mlsd,excepted_endpoints,14592
mlsd,exceptions,10
mlsd,hold_slack_ns,0.050859
mlsd,max_delays_ns,30
mlsd,period_ns,6.25
mlsd,power_mw,44.6274
mlsd,setup_slack_ns,0.124669
mlsd,synth_cells,69073
mlsd,timed_endpoints,46134
mlsd,wire_length_um,3.63981e+06
