# Cadair-FHTX transmit precoder: the specification's targets for the level fhtx
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power by the specification: 4 mW per 256x128 on clk_core, 2 mW per other macro.
# The tool adds power by master, so all seven 256x128 macros are taken at 4 mW.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks: uncertainty is 10 ps for hold and 3% of each period for setup
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets, against the mean arrival of each port's own clock; each TREADY has its interface's budget
[[timing.port]]
name = "s_grid_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "m_egress_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "s_wt_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "symbol_strobe"
modes = ["func"]
input_ns = [0.0, 0.9]

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput of the workload run: antenna samples per 1000 clk_core cycles over a 273-PRB symbol
[[goal]]
figure = "bench_egress_samples_per_kcycle"
min = 734

# outline at RTL freeze: the 3:2 die of 235.17 x 156.87 um that 53% starting utilization gives
[[goal]]
figure = "die_area_um2"
max = 36900
