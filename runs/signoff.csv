name,figure,value
fhtx,bench_egress_samples_per_kcycle,958
fhtx,bench_latency_cycles,832
fhtx,cell_area_um2,7366.95
fhtx,core_area_um2,36049
fhtx,die_area_um2,36891.1
fhtx,excepted_endpoints,13303
fhtx,exceptions,22
fhtx,hold_slack_ns,0.005178
fhtx,multicycles,10
fhtx,period_ns,1
fhtx,power_mw,83.3375
fhtx,setup_slack_ns,0.020548
fhtx,synth_cells,54289
fhtx,timed_endpoints,12747
fhtx,wire_length_um,300168
fhtx-eco,bench_egress_samples_per_kcycle,958
fhtx-eco,bench_latency_cycles,832
fhtx-eco,cell_area_um2,7395.14
fhtx-eco,core_area_um2,36049
fhtx-eco,die_area_um2,36891.1
fhtx-eco,excepted_endpoints,13359
fhtx-eco,exceptions,22
fhtx-eco,hold_slack_ns,0.00106
fhtx-eco,multicycles,10
fhtx-eco,period_ns,1
fhtx-eco,power_mw,83.3969
fhtx-eco,setup_slack_ns,0.020775
fhtx-eco,synth_cells,54415
fhtx-eco,timed_endpoints,12787
fhtx-eco,wire_length_um,306219
