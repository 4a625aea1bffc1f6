name,figure,value
dsc_channel,bench_cycles,7415
dsc_channel,bench_latency_cycles,2
dsc_channel,bench_output_gsps,34.004
dsc_channel,bench_window_from_ns,4698.7
dsc_channel,bench_window_to_ns,6746.5
dsc_channel,cell_area_um2,2870.28
dsc_channel,core_area_um2,6531.84
dsc_channel,die_area_um2,6914.42
dsc_channel,excepted_endpoints,0
dsc_channel,exceptions,2
dsc_channel,hold_slack_ns,0.008699
dsc_channel,period_ns,0.941
dsc_channel,power_mw,15.2531
dsc_channel,setup_slack_ns,0.026967
dsc_channel,synth_cells,21234
dsc_channel,timed_endpoints,8308
dsc_channel,wire_length_um,89888.2
