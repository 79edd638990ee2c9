name,figure,value
turtledove_exc,bench_cycles_per_sample,3
turtledove_exc,bench_underruns,0
turtledove_exc,cell_area_um2,914946
turtledove_exc,core_area_um2,4.86875e+06
turtledove_exc,die_area_um2,4.96528e+06
turtledove_exc,excepted_endpoints,10474
turtledove_exc,exceptions,9
turtledove_exc,hold_slack_ns,0.094021
turtledove_exc,max_delays_ns,9.7
turtledove_exc,period_ns,9.708
turtledove_exc,power_mw,37.1586
turtledove_exc,setup_slack_ns,0.420332
turtledove_exc,synth_cells,45607
turtledove_exc,timed_endpoints,47432
turtledove_exc,wire_length_um,4.16405e+06
turtledove_exc_eco,bench_cycles_per_sample,3
turtledove_exc_eco,bench_underruns,0
turtledove_exc_eco,cell_area_um2,916152
turtledove_exc_eco,core_area_um2,4.86875e+06
turtledove_exc_eco,die_area_um2,4.96528e+06
turtledove_exc_eco,eco_cells_added_moved,190
turtledove_exc_eco,excepted_endpoints,10484
turtledove_exc_eco,exceptions,9
turtledove_exc_eco,hold_slack_ns,0.094022
turtledove_exc_eco,max_delays_ns,9.7
turtledove_exc_eco,period_ns,9.708
turtledove_exc_eco,power_mw,37.1889
turtledove_exc_eco,setup_slack_ns,0.177473
turtledove_exc_eco,synth_cells,46044
turtledove_exc_eco,timed_endpoints,47467
turtledove_exc_eco,wire_length_um,4.19015e+06
