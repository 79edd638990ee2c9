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
