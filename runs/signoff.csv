name,figure,value
rebinner,bench_band_cycles_per_view,129
rebinner,bench_cycles_per_view,77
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
