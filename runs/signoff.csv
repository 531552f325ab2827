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
mlsd_eco,bench_step_cycles,10
mlsd_eco,cell_area_um2,1.19266e+06
mlsd_eco,core_area_um2,2.99885e+06
mlsd_eco,die_area_um2,3.15283e+06
mlsd_eco,excepted_endpoints,14544
mlsd_eco,exceptions,10
mlsd_eco,hold_slack_ns,0.052824
mlsd_eco,max_delays_ns,30
mlsd_eco,period_ns,7.246
mlsd_eco,power_mw,41.8604
mlsd_eco,setup_slack_ns,0.014602
mlsd_eco,synth_cells,68682
mlsd_eco,timed_endpoints,45994
mlsd_eco,wire_length_um,3.75577e+06
