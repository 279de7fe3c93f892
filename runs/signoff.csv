name,figure,value
moorhen_bb,bench_mbist_cycles,10263
moorhen_bb,bench_sample_cycles,15
moorhen_bb,cell_area_um2,298293
moorhen_bb,core_area_um2,2.67902e+06
moorhen_bb,die_area_um2,5.58377e+06
moorhen_bb,excepted_endpoints,276
moorhen_bb,exceptions,16
moorhen_bb,hold_slack_ns,0.037701
moorhen_bb,max_delays_ns,48.51
moorhen_bb,multicycles,13
moorhen_bb,period_ns,8.51
moorhen_bb,power_mw,32.3009
moorhen_bb,setup_slack_ns,0.277112
moorhen_bb,synth_cells,13804
moorhen_bb,timed_endpoints,23361
moorhen_bb,wire_length_um,1.43077e+06
track,bench_mbist_cycles,10263
track,bench_sample_cycles,15
track,cell_area_um2,136287
track,core_area_um2,317088
track,die_area_um2,326861
track,excepted_endpoints,0
track,exceptions,6
track,hold_slack_ns,0.053353
track,period_ns,8.51
track,power_mw,3.64025
track,setup_slack_ns,0.12796
track,synth_cells,6902
track,timed_endpoints,8121
track,wire_length_um,348904
