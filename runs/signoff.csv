name,figure,value
moorhen_bb,bench_mbist_cycles,10263
moorhen_bb,bench_sample_cycles,15
moorhen_bb,cell_area_um2,288408
moorhen_bb,core_area_um2,2.64173e+06
moorhen_bb,die_area_um2,5.5319e+06
moorhen_bb,excepted_endpoints,320
moorhen_bb,exceptions,16
moorhen_bb,hold_slack_ns,0.022509
moorhen_bb,max_delays_ns,48.51
moorhen_bb,multicycles,13
moorhen_bb,period_ns,8.51
moorhen_bb,power_mw,75.1071
moorhen_bb,setup_slack_ns,0.107685
moorhen_bb,synth_cells,13214
moorhen_bb,timed_endpoints,22286
moorhen_bb,wire_length_um,1.37345e+06
track,bench_mbist_cycles,10263
track,bench_sample_cycles,15
track,cell_area_um2,130399
track,core_area_um2,316468
track,die_area_um2,326229
track,excepted_endpoints,0
track,exceptions,6
track,hold_slack_ns,0.04307
track,period_ns,8.51
track,power_mw,8.45712
track,setup_slack_ns,0.740794
track,synth_cells,6810
track,timed_endpoints,8082
track,wire_length_um,309305
