name,figure,value
turtledove_exc,bench_cycles_per_sample,3
turtledove_exc,bench_underruns,0
turtledove_exc,cell_area_um2,914708
turtledove_exc,core_area_um2,4.86875e+06
turtledove_exc,die_area_um2,4.96528e+06
turtledove_exc,excepted_endpoints,9662
turtledove_exc,exceptions,9
turtledove_exc,hold_slack_ns,0.091702
turtledove_exc,max_delays_ns,9.7
turtledove_exc,period_ns,9.708
turtledove_exc,power_mw,27.6978
turtledove_exc,setup_slack_ns,0.121609
turtledove_exc,synth_cells,42376
turtledove_exc,timed_endpoints,47463
turtledove_exc,wire_length_um,3.87126e+06
turtledove_exc_compact,bench_cycles_per_sample,3
turtledove_exc_compact,bench_underruns,0
turtledove_exc_compact,cell_area_um2,900790
turtledove_exc_compact,core_area_um2,4.10352e+06
turtledove_exc_compact,die_area_um2,4.19218e+06
turtledove_exc_compact,excepted_endpoints,9664
turtledove_exc_compact,exceptions,9
turtledove_exc_compact,hold_slack_ns,0.096062
turtledove_exc_compact,max_delays_ns,9.7
turtledove_exc_compact,period_ns,9.708
turtledove_exc_compact,power_mw,27.4093
turtledove_exc_compact,setup_slack_ns,0.323797
turtledove_exc_compact,synth_cells,42376
turtledove_exc_compact,timed_endpoints,47455
turtledove_exc_compact,wire_length_um,3.5794e+06
turtledove_exc_eco,bench_cycles_per_sample,3
turtledove_exc_eco,bench_underruns,0
turtledove_exc_eco,cell_area_um2,916190
turtledove_exc_eco,core_area_um2,4.86875e+06
turtledove_exc_eco,die_area_um2,4.96528e+06
turtledove_exc_eco,eco_cells_added_moved,185
turtledove_exc_eco,excepted_endpoints,9672
turtledove_exc_eco,exceptions,9
turtledove_exc_eco,hold_slack_ns,0.086459
turtledove_exc_eco,max_delays_ns,9.7
turtledove_exc_eco,period_ns,9.708
turtledove_exc_eco,power_mw,27.7293
turtledove_exc_eco,setup_slack_ns,0.107653
turtledove_exc_eco,synth_cells,42481
turtledove_exc_eco,timed_endpoints,47498
turtledove_exc_eco,wire_length_um,3.89977e+06
turtledove_exc_eco2,bench_cycles_per_sample,3
turtledove_exc_eco2,bench_underruns,0
turtledove_exc_eco2,cell_area_um2,916190
turtledove_exc_eco2,core_area_um2,4.86875e+06
turtledove_exc_eco2,die_area_um2,4.96528e+06
turtledove_exc_eco2,eco2_cells_changed,0
turtledove_exc_eco2,excepted_endpoints,9676
turtledove_exc_eco2,exceptions,9
turtledove_exc_eco2,hold_slack_ns,0.086736
turtledove_exc_eco2,max_delays_ns,9.7
turtledove_exc_eco2,period_ns,9.708
turtledove_exc_eco2,power_mw,27.73
turtledove_exc_eco2,setup_slack_ns,0.107521
turtledove_exc_eco2,synth_cells,42531
turtledove_exc_eco2,timed_endpoints,47506
turtledove_exc_eco2,wire_length_um,3.90455e+06
turtledove_exc_fast,bench_cycles_per_sample,3
turtledove_exc_fast,bench_underruns,0
turtledove_exc_fast,cell_area_um2,935053
turtledove_exc_fast,core_area_um2,4.86875e+06
turtledove_exc_fast,die_area_um2,4.96528e+06
turtledove_exc_fast,excepted_endpoints,9676
turtledove_exc_fast,exceptions,9
turtledove_exc_fast,hold_slack_ns,0.008938
turtledove_exc_fast,max_delays_ns,8.26
turtledove_exc_fast,period_ns,8.267
turtledove_exc_fast,power_mw,29.388
turtledove_exc_fast,setup_slack_ns,0.002161
turtledove_exc_fast,synth_cells,43543
turtledove_exc_fast,timed_endpoints,47518
turtledove_exc_fast,wire_length_um,4.03207e+06
turtledove_exc_mem,bench_cycles_per_sample,3
turtledove_exc_mem,bench_underruns,0
turtledove_exc_mem,cell_area_um2,935026
turtledove_exc_mem,core_area_um2,4.66143e+06
turtledove_exc_mem,die_area_um2,4.75589e+06
turtledove_exc_mem,excepted_endpoints,10076
turtledove_exc_mem,exceptions,11
turtledove_exc_mem,hold_slack_ns,0.090516
turtledove_exc_mem,max_delays_ns,9.7
turtledove_exc_mem,multicycles,3
turtledove_exc_mem,period_ns,9.708
turtledove_exc_mem,power_mw,25.2682
turtledove_exc_mem,setup_slack_ns,0.57585
turtledove_exc_mem,synth_cells,43845
turtledove_exc_mem,timed_endpoints,48595
turtledove_exc_mem,wire_length_um,3.37818e+06
