name,figure,value
vperm,bench_gather_uop_cycles,64
vperm,bench_serial_compress_uop_cycles,47.737
vperm,bench_serial_expand_uop_cycles,51
vperm,bench_serial_gather_uop_cycles,95
vperm,bench_serial_nop_uop_cycles,26
vperm,bench_serial_slide_down_uop_cycles,47
vperm,bench_serial_slide_up_uop_cycles,47
vperm,bench_serial_unzip_uop_cycles,55
vperm,bench_serial_zip_uop_cycles,55
vperm,bench_short_uop_cycles,16
vperm,cell_area_um2,1877.31
vperm,core_area_um2,34884.3
vperm,die_area_um2,35257.9
vperm,excepted_endpoints,78
vperm,exceptions,9
vperm,hold_slack_ns,0.010637
vperm,multicycles,3
vperm,period_ns,0.909
vperm,power_mw,72.296
vperm,setup_slack_ns,0.029156
vperm,synth_cells,9138
vperm,timed_endpoints,14946
vperm,wire_length_um,235065
vperm_eco,bench_gather_uop_cycles,64
vperm_eco,bench_short_uop_cycles,16
vperm_eco,cell_area_um2,2475.26
vperm_eco,core_area_um2,34884.3
vperm_eco,die_area_um2,35257.9
vperm_eco,excepted_endpoints,0
vperm_eco,exceptions,6
vperm_eco,hold_slack_ns,0.009436
vperm_eco,period_ns,1
vperm_eco,power_mw,110.43
vperm_eco,setup_slack_ns,0.026732
vperm_eco,synth_cells,9160
vperm_eco,timed_endpoints,15366
vperm_eco,wire_length_um,257956
vperm_lane,bench_gather_uop_cycles,64
vperm_lane,bench_short_uop_cycles,16
vperm_lane,cell_area_um2,3114.61
vperm_lane,core_area_um2,5833.66
vperm_lane,die_area_um2,6168.3
vperm_lane,excepted_endpoints,16
vperm_lane,exceptions,6
vperm_lane,hold_slack_ns,0.007875
vperm_lane,period_ns,0.909
vperm_lane,power_mw,11.0256
vperm_lane,setup_slack_ns,0.014443
vperm_lane,synth_cells,17504
vperm_lane,timed_endpoints,14705
vperm_lane,wire_length_um,136330
vperm_serial,bench_gather_uop_cycles,64
vperm_serial,bench_serial_compress_uop_cycles,47.737
vperm_serial,bench_serial_expand_uop_cycles,51
vperm_serial,bench_serial_gather_uop_cycles,95
vperm_serial,bench_serial_nop_uop_cycles,26
vperm_serial,bench_serial_slide_down_uop_cycles,47
vperm_serial,bench_serial_slide_up_uop_cycles,47
vperm_serial,bench_serial_unzip_uop_cycles,55
vperm_serial,bench_serial_zip_uop_cycles,55
vperm_serial,bench_short_uop_cycles,16
vperm_serial,cell_area_um2,2475.26
vperm_serial,core_area_um2,34884.3
vperm_serial,die_area_um2,35257.9
vperm_serial,excepted_endpoints,2
vperm_serial,exceptions,8
vperm_serial,hold_slack_ns,0.009435
vperm_serial,multicycles,3
vperm_serial,period_ns,1
vperm_serial,power_mw,110.431
vperm_serial,setup_slack_ns,0.026737
vperm_serial,synth_cells,9122
vperm_serial,timed_endpoints,15370
vperm_serial,wire_length_um,258246
vperm_wide,bench_gather_uop_cycles,64
vperm_wide,bench_serial_compress_uop_cycles,47.737
vperm_wide,bench_serial_expand_uop_cycles,51
vperm_wide,bench_serial_gather_uop_cycles,95
vperm_wide,bench_serial_nop_uop_cycles,26
vperm_wide,bench_serial_slide_down_uop_cycles,47
vperm_wide,bench_serial_slide_up_uop_cycles,47
vperm_wide,bench_serial_unzip_uop_cycles,55
vperm_wide,bench_serial_zip_uop_cycles,55
vperm_wide,bench_short_uop_cycles,16
vperm_wide,cell_area_um2,1990.99
vperm_wide,core_area_um2,34803.7
vperm_wide,die_area_um2,35254.7
vperm_wide,excepted_endpoints,78
vperm_wide,exceptions,9
vperm_wide,hold_slack_ns,0.01273
vperm_wide,multicycles,3
vperm_wide,period_ns,0.909
vperm_wide,power_mw,72.9991
vperm_wide,setup_slack_ns,0.01713
vperm_wide,synth_cells,9138
vperm_wide,timed_endpoints,14946
vperm_wide,wire_length_um,290321
vperm_wide_lane,bench_gather_uop_cycles,64
vperm_wide_lane,bench_short_uop_cycles,16
vperm_wide_lane,cell_area_um2,3123.09
vperm_wide_lane,core_area_um2,5822.93
vperm_wide_lane,die_area_um2,6166.9
vperm_wide_lane,excepted_endpoints,16
vperm_wide_lane,exceptions,6
vperm_wide_lane,hold_slack_ns,0.005502
vperm_wide_lane,period_ns,0.909
vperm_wide_lane,power_mw,11.012
vperm_wide_lane,setup_slack_ns,0.021409
vperm_wide_lane,synth_cells,17504
vperm_wide_lane,timed_endpoints,14705
vperm_wide_lane,wire_length_um,144525
