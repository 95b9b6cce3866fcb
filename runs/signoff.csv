name,figure,value
rebinner,bench_band_cycles_per_view,129
rebinner,bench_cycles_per_view,76.58
rebinner,bench_input_cycles_held,12835
rebinner,bench_steady_end_ns,556632
rebinner,bench_steady_start_ns,335784
rebinner,cell_area_um2,2.26823e+06
rebinner,core_area_um2,4.68666e+06
rebinner,die_area_um2,4.91361e+06
rebinner,excepted_endpoints,0
rebinner,exceptions,2
rebinner,hold_slack_ns,0.054958
rebinner,period_ns,8
rebinner,power_mw,127.988
rebinner,setup_slack_ns,0.302474
rebinner,synth_cells,81686
rebinner,timed_endpoints,92460
rebinner,wire_length_um,7.54482e+06
rebinner3,bench_band_cycles_per_view,128
rebinner3,bench_cycles_per_view,64
rebinner3,bench_input_cycles_held,0
rebinner3,bench_steady_end_ns,471816
rebinner3,bench_steady_start_ns,287184
rebinner3,cell_area_um2,2.75308e+06
rebinner3,core_area_um2,6.18385e+06
rebinner3,die_area_um2,6.44504e+06
rebinner3,excepted_endpoints,0
rebinner3,exceptions,2
rebinner3,hold_slack_ns,0.067647
rebinner3,period_ns,8
rebinner3,power_mw,163.823
rebinner3,setup_slack_ns,0.269679
rebinner3,synth_cells,105949
rebinner3,timed_endpoints,103602
rebinner3,wire_length_um,1.09132e+07
rebinner3_eco1,bench_band_cycles_per_view,128
rebinner3_eco1,bench_cycles_per_view,64
rebinner3_eco1,bench_input_cycles_held,0
rebinner3_eco1,bench_steady_end_ns,471816
rebinner3_eco1,bench_steady_start_ns,287184
rebinner3_eco1,cell_area_um2,2.75308e+06
rebinner3_eco1,core_area_um2,6.18385e+06
rebinner3_eco1,die_area_um2,6.44504e+06
rebinner3_eco1,excepted_endpoints,0
rebinner3_eco1,exceptions,2
rebinner3_eco1,hold_slack_ns,0.067647
rebinner3_eco1,period_ns,8
rebinner3_eco1,power_mw,163.847
rebinner3_eco1,setup_slack_ns,0.276704
rebinner3_eco1,synth_cells,105541
rebinner3_eco1,timed_endpoints,103602
rebinner3_eco1,wire_length_um,1.09164e+07
