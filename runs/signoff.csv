name,figure,value
fhtx,bench_egress_samples_per_kcycle,958
fhtx,bench_latency_cycles,832
fhtx,cell_area_um2,7498.32
fhtx,core_area_um2,36049
fhtx,die_area_um2,36891.1
fhtx,excepted_endpoints,13551
fhtx,exceptions,22
fhtx,hold_slack_ns,0.005134
fhtx,multicycles,10
fhtx,period_ns,1
fhtx,power_mw,83.5902
fhtx,setup_slack_ns,0.00757
fhtx,synth_cells,55073
fhtx,timed_endpoints,12985
fhtx,wire_length_um,301386
fhtx-eco,bench_egress_samples_per_kcycle,958
fhtx-eco,bench_latency_cycles,832
fhtx-eco,cell_area_um2,7449.14
fhtx-eco,core_area_um2,36049
fhtx-eco,die_area_um2,36891.1
fhtx-eco,excepted_endpoints,13359
fhtx-eco,exceptions,22
fhtx-eco,hold_slack_ns,0.005139
fhtx-eco,multicycles,10
fhtx-eco,period_ns,1
fhtx-eco,power_mw,83.337
fhtx-eco,setup_slack_ns,0.012797
fhtx-eco,synth_cells,54361
fhtx-eco,timed_endpoints,12787
fhtx-eco,wire_length_um,303906
