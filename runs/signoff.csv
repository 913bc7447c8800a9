name,figure,value
fhtx,bench_egress_samples_per_kcycle,958
fhtx,bench_latency_cycles,832
fhtx,cell_area_um2,7449.14
fhtx,core_area_um2,36049
fhtx,die_area_um2,36891.1
fhtx,excepted_endpoints,13359
fhtx,exceptions,22
fhtx,hold_slack_ns,0.005139
fhtx,multicycles,10
fhtx,period_ns,1
fhtx,power_mw,83.336
fhtx,setup_slack_ns,0.012797
fhtx,synth_cells,54415
fhtx,timed_endpoints,12787
fhtx,wire_length_um,303556
