name,figure,value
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
