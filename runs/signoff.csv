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
