name,figure,value
turtledove_exc,bench_cycles_per_sample,3
turtledove_exc,bench_underruns,0
turtledove_exc,cell_area_um2,913968
turtledove_exc,core_area_um2,4.86875e+06
turtledove_exc,die_area_um2,4.96528e+06
turtledove_exc,excepted_endpoints,10524
turtledove_exc,exceptions,9
turtledove_exc,hold_slack_ns,0.083719
turtledove_exc,max_delays_ns,9.7
turtledove_exc,period_ns,9.708
turtledove_exc,power_mw,27.9348
turtledove_exc,setup_slack_ns,0.57258
turtledove_exc,synth_cells,42863
turtledove_exc,timed_endpoints,47918
turtledove_exc,wire_length_um,3.94128e+06
turtledove_exc_compact,bench_cycles_per_sample,3
turtledove_exc_compact,bench_underruns,0
turtledove_exc_compact,cell_area_um2,909270
turtledove_exc_compact,core_area_um2,4.10352e+06
turtledove_exc_compact,die_area_um2,4.19218e+06
turtledove_exc_compact,excepted_endpoints,10524
turtledove_exc_compact,exceptions,9
turtledove_exc_compact,hold_slack_ns,0.068014
turtledove_exc_compact,max_delays_ns,9.7
turtledove_exc_compact,period_ns,9.708
turtledove_exc_compact,power_mw,27.0631
turtledove_exc_compact,setup_slack_ns,0.174426
turtledove_exc_compact,synth_cells,42863
turtledove_exc_compact,timed_endpoints,47909
turtledove_exc_compact,wire_length_um,3.42466e+06
turtledove_exc_eco,bench_cycles_per_sample,3
turtledove_exc_eco,bench_underruns,0
turtledove_exc_eco,cell_area_um2,915347
turtledove_exc_eco,core_area_um2,4.86875e+06
turtledove_exc_eco,die_area_um2,4.96528e+06
turtledove_exc_eco,eco_cells_added_moved,175
turtledove_exc_eco,excepted_endpoints,10534
turtledove_exc_eco,exceptions,9
turtledove_exc_eco,hold_slack_ns,0.083766
turtledove_exc_eco,max_delays_ns,9.7
turtledove_exc_eco,period_ns,9.708
turtledove_exc_eco,power_mw,27.9624
turtledove_exc_eco,setup_slack_ns,0.572467
turtledove_exc_eco,synth_cells,42957
turtledove_exc_eco,timed_endpoints,47953
turtledove_exc_eco,wire_length_um,3.95959e+06
turtledove_exc_eco2,bench_cycles_per_sample,3
turtledove_exc_eco2,bench_underruns,0
turtledove_exc_eco2,cell_area_um2,915347
turtledove_exc_eco2,core_area_um2,4.86875e+06
turtledove_exc_eco2,die_area_um2,4.96528e+06
turtledove_exc_eco2,eco2_cells_changed,0
turtledove_exc_eco2,excepted_endpoints,10538
turtledove_exc_eco2,exceptions,9
turtledove_exc_eco2,hold_slack_ns,0.083766
turtledove_exc_eco2,max_delays_ns,9.7
turtledove_exc_eco2,period_ns,9.708
turtledove_exc_eco2,power_mw,27.963
turtledove_exc_eco2,setup_slack_ns,0.505215
turtledove_exc_eco2,synth_cells,42911
turtledove_exc_eco2,timed_endpoints,47961
turtledove_exc_eco2,wire_length_um,3.96262e+06
turtledove_exc_fast,bench_cycles_per_sample,3
turtledove_exc_fast,bench_underruns,0
turtledove_exc_fast,cell_area_um2,941793
turtledove_exc_fast,core_area_um2,4.86875e+06
turtledove_exc_fast,die_area_um2,4.96528e+06
turtledove_exc_fast,excepted_endpoints,10538
turtledove_exc_fast,exceptions,9
turtledove_exc_fast,hold_slack_ns,0.046503
turtledove_exc_fast,max_delays_ns,8.26
turtledove_exc_fast,period_ns,8.267
turtledove_exc_fast,power_mw,29.6582
turtledove_exc_fast,setup_slack_ns,0.086297
turtledove_exc_fast,synth_cells,43523
turtledove_exc_fast,timed_endpoints,47964
turtledove_exc_fast,wire_length_um,4.10791e+06
turtledove_exc_mem,bench_cycles_per_sample,3
turtledove_exc_mem,bench_underruns,0
turtledove_exc_mem,cell_area_um2,926449
turtledove_exc_mem,core_area_um2,4.66143e+06
turtledove_exc_mem,die_area_um2,4.75589e+06
turtledove_exc_mem,excepted_endpoints,10938
turtledove_exc_mem,exceptions,11
turtledove_exc_mem,hold_slack_ns,0.090254
turtledove_exc_mem,max_delays_ns,9.7
turtledove_exc_mem,multicycles,3
turtledove_exc_mem,period_ns,9.708
turtledove_exc_mem,power_mw,24.7793
turtledove_exc_mem,setup_slack_ns,0.364831
turtledove_exc_mem,synth_cells,43962
turtledove_exc_mem,timed_endpoints,49044
turtledove_exc_mem,wire_length_um,3.27719e+06
