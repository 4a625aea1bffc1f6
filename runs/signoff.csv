name,figure,value
avezzano_dsc,bench_cycles,7415
avezzano_dsc,bench_latency_cycles,2
avezzano_dsc,bench_output_gsps,34
avezzano_dsc,bench_window_from_ns,4699.3
avezzano_dsc,bench_window_to_ns,6747.3
avezzano_dsc,cell_area_um2,1985.55
avezzano_dsc,core_area_um2,89355.6
avezzano_dsc,die_area_um2,91968.3
avezzano_dsc,excepted_endpoints,4380
avezzano_dsc,exceptions,17
avezzano_dsc,hold_slack_ns,0.00576
avezzano_dsc,max_delays_ns,10.941
avezzano_dsc,period_ns,16
avezzano_dsc,power_mw,136.866
avezzano_dsc,setup_slack_ns,0.083637
avezzano_dsc,synth_cells,8924
avezzano_dsc,timed_endpoints,14649
avezzano_dsc,wire_length_um,331152
avezzano_dsc-eco,bench_cycles,7415
avezzano_dsc-eco,bench_latency_cycles,2
avezzano_dsc-eco,bench_output_gsps,34
avezzano_dsc-eco,bench_window_from_ns,4699.3
avezzano_dsc-eco,bench_window_to_ns,6747.3
avezzano_dsc-eco,cell_area_um2,1985.55
avezzano_dsc-eco,core_area_um2,89355.6
avezzano_dsc-eco,die_area_um2,91968.3
avezzano_dsc-eco,excepted_endpoints,4380
avezzano_dsc-eco,exceptions,17
avezzano_dsc-eco,hold_slack_ns,0.00576
avezzano_dsc-eco,max_delays_ns,10.941
avezzano_dsc-eco,period_ns,16
avezzano_dsc-eco,power_mw,136.866
avezzano_dsc-eco,setup_slack_ns,0.083637
avezzano_dsc-eco,synth_cells,8924
avezzano_dsc-eco,timed_endpoints,14649
avezzano_dsc-eco,wire_length_um,331152
dsc_channel,bench_cycles,7415
dsc_channel,bench_latency_cycles,2
dsc_channel,bench_output_gsps,34.004
dsc_channel,bench_window_from_ns,4698.7
dsc_channel,bench_window_to_ns,6746.5
dsc_channel,cell_area_um2,2869.48
dsc_channel,core_area_um2,6065.28
dsc_channel,die_area_um2,6429.2
dsc_channel,excepted_endpoints,0
dsc_channel,exceptions,1
dsc_channel,hold_slack_ns,0.008524
dsc_channel,period_ns,0.941
dsc_channel,power_mw,15.2299
dsc_channel,setup_slack_ns,0.015908
dsc_channel,synth_cells,21234
dsc_channel,timed_endpoints,10295
dsc_channel,wire_length_um,88884.3
dsc_channel-eco,bench_cycles,7415
dsc_channel-eco,bench_latency_cycles,2
dsc_channel-eco,bench_output_gsps,34.004
dsc_channel-eco,bench_window_from_ns,4698.7
dsc_channel-eco,bench_window_to_ns,6746.5
dsc_channel-eco,cell_area_um2,2869.58
dsc_channel-eco,core_area_um2,6065.28
dsc_channel-eco,die_area_um2,6429.2
dsc_channel-eco,drop_change_points,0.000171429
dsc_channel-eco,excepted_endpoints,0
dsc_channel-eco,exceptions,1
dsc_channel-eco,hold_change_ps,0.011
dsc_channel-eco,hold_slack_ns,0.008535
dsc_channel-eco,period_ns,0.941
dsc_channel-eco,power_mw,15.2299
dsc_channel-eco,setup_change_ps,0.095
dsc_channel-eco,setup_slack_ns,0.016003
dsc_channel-eco,synth_cells,20909
dsc_channel-eco,timed_endpoints,10295
dsc_channel-eco,wire_length_um,88908.1
