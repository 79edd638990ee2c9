name,figure,value
turtledove_exc,bench_cycles_per_sample,3
turtledove_exc,bench_underruns,0
turtledove_exc,cell_area_um2,907492
turtledove_exc,core_area_um2,4.86875e+06
turtledove_exc,die_area_um2,4.96528e+06
turtledove_exc,excepted_endpoints,10524
turtledove_exc,exceptions,9
turtledove_exc,hold_slack_ns,0.094488
turtledove_exc,max_delays_ns,9.7
turtledove_exc,period_ns,9.708
turtledove_exc,power_mw,27.2785
turtledove_exc,setup_slack_ns,0.461289
turtledove_exc,synth_cells,42863
turtledove_exc,timed_endpoints,47867
turtledove_exc,wire_length_um,3.93202e+06
turtledove_exc_eco,bench_cycles_per_sample,3
turtledove_exc_eco,bench_underruns,0
turtledove_exc_eco,cell_area_um2,908844
turtledove_exc_eco,core_area_um2,4.86875e+06
turtledove_exc_eco,die_area_um2,4.96528e+06
turtledove_exc_eco,eco_cells_added_moved,174
turtledove_exc_eco,excepted_endpoints,10534
turtledove_exc_eco,exceptions,9
turtledove_exc_eco,hold_slack_ns,0.088183
turtledove_exc_eco,max_delays_ns,9.7
turtledove_exc_eco,period_ns,9.708
turtledove_exc_eco,power_mw,27.3054
turtledove_exc_eco,setup_slack_ns,0.462982
turtledove_exc_eco,synth_cells,42957
turtledove_exc_eco,timed_endpoints,47902
turtledove_exc_eco,wire_length_um,3.95178e+06
