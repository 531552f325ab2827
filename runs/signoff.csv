name,figure,value
mlsd,bench_step_cycles,10
mlsd,cell_area_um2,1.1083e+06
mlsd,core_area_um2,3.09241e+06
mlsd,die_area_um2,3.24874e+06
mlsd,excepted_endpoints,14122
mlsd,exceptions,10
mlsd,hold_slack_ns,0.020906
mlsd,max_delays_ns,30
mlsd,period_ns,7.246
mlsd,power_mw,55.3169
mlsd,setup_slack_ns,0.330503
mlsd,synth_cells,66177
mlsd,timed_endpoints,44968
mlsd,wire_length_um,3.46311e+06
