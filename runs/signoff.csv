name,figure,value
phc_slice,bench_pb_read_cycles_per_line,2
phc_slice,bench_pb_read_cycles_per_line_stalled,3.047
phc_slice,bench_pb_write_cycles_per_line,2
phc_slice,bench_pb_write_cycles_per_line_stalled,2
phc_slice,bench_slice_access_rate,1
phc_slice,cell_area_um2,5416.5
phc_slice,core_area_um2,19568.5
phc_slice,die_area_um2,20234.2
phc_slice,excepted_endpoints,0
phc_slice,exceptions,1
phc_slice,hold_slack_ns,0.004095
phc_slice,period_ns,1.176
phc_slice,power_mw,44.7841
phc_slice,setup_slack_ns,0.010806
phc_slice,synth_cells,31522
phc_slice,timed_endpoints,42732
phc_slice,wire_length_um,314744
phc_slice_b0,b0_changed_pct,0.905498
phc_slice_b0,bench_pb_read_cycles_per_line,2
phc_slice_b0,bench_pb_read_cycles_per_line_stalled,3.047
phc_slice_b0,bench_pb_write_cycles_per_line,2
phc_slice_b0,bench_pb_write_cycles_per_line_stalled,2
phc_slice_b0,bench_slice_access_rate,1
phc_slice_b0,cell_area_um2,5446.01
phc_slice_b0,core_area_um2,19568.5
phc_slice_b0,die_area_um2,20234.2
phc_slice_b0,excepted_endpoints,0
phc_slice_b0,exceptions,1
phc_slice_b0,hold_slack_ns,0.004974
phc_slice_b0,period_ns,1.176
phc_slice_b0,power_mw,44.7876
phc_slice_b0,setup_slack_ns,0.041557
phc_slice_b0,synth_cells,31522
phc_slice_b0,timed_endpoints,42732
phc_slice_b0,wire_length_um,312869
phc_top,bench_pb_read_cycles_per_line,2
phc_top,bench_pb_read_cycles_per_line_stalled,3.352
phc_top,bench_pb_write_cycles_per_line,2
phc_top,bench_pb_write_cycles_per_line_stalled,2
phc_top,bench_slice_access_rate,1
phc_top,cell_area_um2,7959.59
phc_top,core_area_um2,167559
phc_top,die_area_um2,169382
phc_top,excepted_endpoints,590
phc_top,exceptions,8
phc_top,hold_slack_ns,0.010794
phc_top,max_delays_ns,30.352
phc_top,period_ns,1.176
phc_top,power_mw,208.386
phc_top,setup_slack_ns,-0.012941
phc_top,synth_cells,32241
phc_top,timed_endpoints,53617
phc_top,wire_length_um,1.14831e+06
