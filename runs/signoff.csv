name,figure,value
rebinner,bench_band_cycles_per_view,129
rebinner,bench_cycles_per_view,76.58
rebinner,bench_input_cycles_held,12835
rebinner,bench_steady_end_ns,556632
rebinner,bench_steady_start_ns,335784
rebinner,cell_area_um2,2.44224e+06
rebinner,core_area_um2,4.94779e+06
rebinner,die_area_um2,5.18717e+06
rebinner,excepted_endpoints,0
rebinner,exceptions,2
rebinner,hold_slack_ns,0.071668
rebinner,period_ns,8
rebinner,power_mw,182.994
rebinner,setup_slack_ns,0.57885
rebinner,synth_cells,108709
rebinner,timed_endpoints,94086
rebinner,wire_length_um,7.99046e+06
rebinner3,bench_band_cycles_per_view,128
rebinner3,bench_cycles_per_view,64
rebinner3,bench_input_cycles_held,0
rebinner3,bench_steady_end_ns,471816
rebinner3,bench_steady_start_ns,287184
rebinner3,cell_area_um2,2.92186e+06
rebinner3,core_area_um2,6.4771e+06
rebinner3,die_area_um2,6.7435e+06
rebinner3,excepted_endpoints,0
rebinner3,exceptions,2
rebinner3,hold_slack_ns,0.019849
rebinner3,period_ns,8
rebinner3,power_mw,228.059
rebinner3,setup_slack_ns,0.2071
rebinner3,synth_cells,134716
rebinner3,timed_endpoints,105144
rebinner3,wire_length_um,1.18608e+07
