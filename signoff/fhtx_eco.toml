include = "signoff/fhtx.limits.toml"
name = "fhtx-eco"
design = "eco/design.json"

[files]
synth = "build/flow/results/asap7/fhtx/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/fhtx/eco/6_final.odb"
gds = "build/flow/results/asap7/fhtx/eco/6_final.gds"

# Release 1.2 is a functional ECO on the release 1.1 database
[frozen]
start = "build/flow/results/asap7/fhtx/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops join the clock tree, and the gates that the patch left without
# a load are removed: the "removed" lines of the patch report
# (build/flow/reports/asap7/fhtx/eco/5_0_patch.txt, from flow/eco_patch.py).
except = [
  "u_core.u_lane_array.out_clipped$_SDFF_PP0_",
  "u_core.u_corner_turn.sat_window$_SDFFE_PP0P_",
  "u_core.u_corner_turn.xo_sat_events[0]$_SDFFE_PP0N_",
  "u_core.u_corner_turn.xo_sat_events[1]$_SDFFE_PP0N_",
  "u_regfile.err_sat_count*",
  "hold11792",
  "u_regfile._2238_",
  "u_regfile._2240_",
  "u_regfile._2241_",
  "u_regfile._2244_",
  "u_regfile._2246_",
  "u_regfile._2247_",
  "u_regfile._2256_",
  "u_regfile._2262_",
  "u_regfile._2263_",
  "u_regfile._2269_",
  "u_regfile._2273_",
  "u_regfile._2274_",
  "u_regfile._2275_",
  "u_regfile._2277_",
  "u_regfile._2278_",
  "u_regfile._2280_",
  "u_regfile._2281_",
  "u_regfile._2282_",
  "u_regfile._2283_",
  "u_regfile._2284_",
  "u_regfile._2285_",
  "u_regfile._2286_",
  "u_regfile._2287_",
  "u_regfile._2290_",
  "u_regfile._2291_",
  "u_regfile._2293_",
  "u_regfile._2294_",
  "u_regfile._2295_",
  "u_regfile._2296_",
  "u_regfile._2297_",
  "u_regfile._2298_",
  "u_regfile._2300_",
  "u_regfile._2301_",
  "u_regfile._2302_",
  "u_regfile._2303_",
  "u_regfile._2304_",
  "u_regfile._2305_",
  "u_regfile._2306_",
  "u_regfile._2308_",
  "u_regfile._2311_",
  "u_regfile._2312_",
  "u_regfile._2314_",
  "u_regfile._2315_",
  "u_regfile._2316_",
  "u_regfile._2317_",
  "u_regfile._2318_",
  "u_regfile._2319_",
  "u_regfile._2321_",
  "u_regfile._2322_",
  "u_regfile._2324_",
  "u_regfile._2325_",
  "u_regfile._2326_",
  "u_regfile._2327_",
  "u_regfile._2328_",
  "u_regfile._2329_",
  "u_regfile._2331_",
  "u_regfile._2332_",
  "u_regfile._2333_",
  "u_regfile._2334_",
  "u_regfile._2335_",
  "u_regfile._2336_",
  "u_regfile._2337_",
  "u_regfile._2338_",
  "u_regfile._2339_",
  "u_regfile._2342_",
  "u_regfile._2343_",
  "u_regfile._2344_",
  "u_regfile._2346_",
  "u_regfile._2347_",
  "u_regfile._2348_",
  "u_regfile._2349_",
  "u_regfile._2350_",
  "u_regfile._2351_",
  "u_regfile._2352_",
  "u_regfile._2353_",
  "u_regfile._2355_",
  "u_regfile._2356_",
  "u_regfile._2357_",
  "u_regfile._2358_",
  "u_regfile._2359_",
  "u_regfile._2360_",
  "u_regfile._2361_",
  "u_regfile._2362_",
  "u_regfile._2363_",
  "u_regfile._2364_",
  "u_regfile._2366_",
  "u_regfile._2367_",
  "u_regfile._2368_",
  "u_regfile._2369_",
  "u_regfile._2370_",
  "u_regfile._2371_",
  "u_regfile._2372_",
  "u_regfile._2373_",
  "u_regfile._2374_",
  "u_regfile._2375_",
  "u_regfile._2376_",
  "u_regfile._2378_",
  "u_regfile._2379_",
  "u_regfile._2380_",
  "u_regfile._2381_",
  "u_regfile._2383_",
  "u_regfile._2384_",
  "u_regfile._2385_",
  "u_regfile._2386_",
  "u_regfile._2388_",
  "u_regfile._2389_",
  "u_regfile._2390_",
  "u_regfile._2391_",
  "u_regfile._2392_",
  "u_regfile._2394_",
  "u_regfile._2397_",
  "u_regfile._2398_",
  "u_regfile._2399_",
  "u_regfile._2401_",
  "u_regfile._2402_",
  "u_regfile._2403_",
  "u_regfile._2404_",
  "u_regfile._2405_",
  "u_regfile._2406_",
  "u_regfile._2409_",
  "u_regfile._2411_",
  "u_regfile._2412_",
  "u_regfile._2413_",
  "u_regfile._2415_",
  "u_regfile._2416_",
  "u_regfile._2417_",
  "u_regfile._2418_",
  "u_regfile._2420_",
  "u_regfile._2421_",
  "u_regfile._2422_",
  "u_regfile._2423_",
  "u_regfile._2425_",
  "u_regfile._2426_",
  "u_regfile._2427_",
  "u_regfile._2428_",
  "u_regfile._2430_",
  "u_regfile._2431_",
  "u_regfile._2432_",
  "u_regfile._2433_",
  "u_regfile._2434_",
  "u_regfile._2435_",
  "u_regfile._2436_",
  "u_regfile._2437_",
  "u_regfile._2438_",
  "u_regfile._2440_",
  "u_regfile._2441_",
  "u_regfile._2442_",
  "u_regfile._2443_",
  "u_regfile._2444_",
  "u_regfile._2445_",
  "u_regfile._2446_",
  "u_regfile._2449_",
  "u_regfile._2450_",
  "u_regfile._2451_",
  "u_regfile._2452_",
  "u_regfile._2453_",
  "u_regfile._2454_",
  "u_regfile._2455_",
  "u_regfile._2456_",
  "u_regfile._2457_",
  "u_regfile._2458_",
  "u_regfile._2459_",
  "u_regfile._2460_",
  "u_regfile._2462_",
  "u_regfile._2465_",
  "u_regfile._2466_",
  "u_regfile._2467_",
  "u_regfile._2468_",
  "u_regfile._2469_",
  "u_regfile._2471_",
  "u_regfile._2472_",
  "u_regfile._2473_",
  "u_regfile._2474_",
  "u_regfile._2475_",
  "u_regfile._2476_",
  "u_regfile._2478_",
  "u_regfile._2479_",
  "u_regfile._2480_",
  "u_regfile._2481_",
  "u_regfile._2482_",
  "u_regfile._2483_",
  "u_regfile._2484_",
  "u_regfile._2485_",
  "u_regfile._2486_",
  "u_regfile._2487_",
  "u_regfile._2488_",
  "u_regfile._2489_",
  "u_regfile._2490_",
  "u_regfile._2491_",
  "u_regfile._2492_",
  "u_regfile._2493_",
  "u_regfile._2494_",
  "u_regfile._2495_",
  "u_regfile._2496_",
  "u_regfile._2497_",
  "u_regfile._2498_",
  "u_regfile._2500_",
  "u_regfile._2501_",
  "u_regfile._2502_",
  "u_regfile._2504_",
  "u_regfile._2505_",
  "u_regfile._2506_",
  "u_regfile._2508_",
  "u_regfile._2510_",
  "u_regfile._2511_",
  "u_regfile._2512_",
  "u_regfile._2514_",
  "u_regfile._2515_",
  "u_regfile._2516_",
  "u_regfile._2518_",
  "u_regfile._2519_",
  "u_regfile._2520_",
  "u_regfile._2521_",
  "u_regfile._2522_",
  "u_regfile._2523_",
  "u_regfile._2524_",
  "u_regfile._2525_",
  "u_regfile._2527_",
  "u_regfile._2528_",
  "u_regfile._2529_",
  "u_regfile._2530_",
  "u_regfile._2532_",
  "u_regfile._2533_",
  "u_regfile._2534_",
  "u_regfile._2535_",
  "u_regfile._2536_",
  "u_regfile._2537_",
  "u_regfile._2538_",
  "u_regfile._2553_",
  "u_regfile.hold11791",
  "u_regfile.hold11799",
  "u_regfile.hold11800",
  "u_regfile.hold11801",
  "u_regfile.hold11802",
  "u_regfile.place10414"
]
reason = "the 20 flops of ERR_SAT are new sinks of the clk_core and clk_div2 trees, and 236 gates of the 1.1 read multiplexer and two hold buffers lost every load when the changed cones replaced them"
[[mode]]
name = "func"
sdc = ["constraints/fhtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhtx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched by location after placement"

# Port budgets that the specification leaves to the design: the chip's reset
# and stop control get half a core period, and in mode shift every port gets
# 30% of the shift period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_stop_req"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "clk_stop_ack"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Chip supply feed points: a 45 um checkerboard of bump sites over the whole
# die, VDD and VSS interleaved, each 16 um pad feeding the M7 straps of its
# rail under it; sites over the keep-out stay, since M7 continues there.
# Printed by `make power-sources` (flow/power_sources.tcl) from the final
# database.
[power]
sources.VDD = [["M7", 35.524, 33.435], ["M7", 34.228, 33.435], ["M7", 32.932, 33.435], ["M7", 31.636, 33.435], ["M7", 30.340, 33.435], ["M7", 29.044, 33.435], ["M7", 27.748, 33.435], ["M7", 26.452, 33.435], ["M7", 25.156, 33.435], ["M7", 23.860, 33.435], ["M7", 22.564, 33.435], ["M7", 21.268, 33.435], ["M7", 19.972, 33.435], ["M7", 123.652, 33.435], ["M7", 121.492, 33.435], ["M7", 119.332, 33.435], ["M7", 117.172, 33.435], ["M7", 115.012, 33.435], ["M7", 112.852, 33.435], ["M7", 110.692, 33.435], ["M7", 214.372, 33.435], ["M7", 212.212, 33.435], ["M7", 210.052, 33.435], ["M7", 207.892, 33.435], ["M7", 205.732, 33.435], ["M7", 203.572, 33.435], ["M7", 201.412, 33.435], ["M7", 80.452, 78.435], ["M7", 78.292, 78.435], ["M7", 76.132, 78.435], ["M7", 73.972, 78.435], ["M7", 71.812, 78.435], ["M7", 69.652, 78.435], ["M7", 67.492, 78.435], ["M7", 65.332, 78.435], ["M7", 169.012, 78.435], ["M7", 166.852, 78.435], ["M7", 164.692, 78.435], ["M7", 162.532, 78.435], ["M7", 160.372, 78.435], ["M7", 158.212, 78.435], ["M7", 156.052, 78.435], ["M7", 35.524, 123.435], ["M7", 34.228, 123.435], ["M7", 32.932, 123.435], ["M7", 31.636, 123.435], ["M7", 30.340, 123.435], ["M7", 29.044, 123.435], ["M7", 27.748, 123.435], ["M7", 26.452, 123.435], ["M7", 25.156, 123.435], ["M7", 23.860, 123.435], ["M7", 22.564, 123.435], ["M7", 21.268, 123.435], ["M7", 19.972, 123.435], ["M7", 123.652, 123.435], ["M7", 121.492, 123.435], ["M7", 119.332, 123.435], ["M7", 117.172, 123.435], ["M7", 115.012, 123.435], ["M7", 112.852, 123.435], ["M7", 110.692, 123.435], ["M7", 214.372, 123.435], ["M7", 212.212, 123.435], ["M7", 210.052, 123.435], ["M7", 207.892, 123.435], ["M7", 205.732, 123.435], ["M7", 203.572, 123.435], ["M7", 201.412, 123.435]]
sources.VSS = [["M7", 79.372, 33.435], ["M7", 77.212, 33.435], ["M7", 75.052, 33.435], ["M7", 72.892, 33.435], ["M7", 70.732, 33.435], ["M7", 68.572, 33.435], ["M7", 66.412, 33.435], ["M7", 170.092, 33.435], ["M7", 167.932, 33.435], ["M7", 165.772, 33.435], ["M7", 163.612, 33.435], ["M7", 161.452, 33.435], ["M7", 159.292, 33.435], ["M7", 157.132, 33.435], ["M7", 154.972, 33.435], ["M7", 34.876, 78.435], ["M7", 33.580, 78.435], ["M7", 32.284, 78.435], ["M7", 30.988, 78.435], ["M7", 29.692, 78.435], ["M7", 28.396, 78.435], ["M7", 27.100, 78.435], ["M7", 25.804, 78.435], ["M7", 24.508, 78.435], ["M7", 23.212, 78.435], ["M7", 21.916, 78.435], ["M7", 20.620, 78.435], ["M7", 124.732, 78.435], ["M7", 122.572, 78.435], ["M7", 120.412, 78.435], ["M7", 118.252, 78.435], ["M7", 116.092, 78.435], ["M7", 113.932, 78.435], ["M7", 111.772, 78.435], ["M7", 109.612, 78.435], ["M7", 215.452, 78.435], ["M7", 213.292, 78.435], ["M7", 211.132, 78.435], ["M7", 208.972, 78.435], ["M7", 206.812, 78.435], ["M7", 204.652, 78.435], ["M7", 202.492, 78.435], ["M7", 200.332, 78.435], ["M7", 79.372, 123.435], ["M7", 77.212, 123.435], ["M7", 75.052, 123.435], ["M7", 72.892, 123.435], ["M7", 70.732, 123.435], ["M7", 68.572, 123.435], ["M7", 66.412, 123.435], ["M7", 170.092, 123.435], ["M7", 167.932, 123.435], ["M7", 165.772, 123.435], ["M7", 163.612, 123.435], ["M7", 161.452, 123.435], ["M7", 159.292, 123.435], ["M7", 157.132, 123.435], ["M7", 154.972, 123.435]]

# Outputs and inputs that the specification leaves without function
[[allow]]
what = "constant_output"
names = ["s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[24]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "no register sets these read-data bits (fields not listed read 0, and ID's upper half is the constant 0x4658), and a response is only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb", "s_wt_tdata[48]", "s_wt_tdata[49]", "s_wt_tdata[50]", "s_wt_tdata[51]", "s_wt_tdata[52]", "s_wt_tdata[53]", "s_wt_tdata[54]", "s_wt_tdata[55]", "s_wt_tdata[56]", "s_wt_tdata[57]", "s_wt_tdata[58]", "s_wt_tdata[59]"]
reason = "write data bits outside every register field and the write strobes are ignored by the specification, and bits 59 to 48 of a weight beat belong to no packet field"

# Hand-off views that are committed: make views builds them again from the
# routed database, and each committed copy must equal the one just built
[[rebuilt]]
committed = "views/fhtx.lef"
built = "build/views/fhtx.lef"

[[rebuilt]]
committed = "views/fhtx_*.lib"
built = "build/views/fhtx_*.lib"

[[rebuilt]]
committed = "views/fhtx_*.sdc"
built = "build/views/fhtx_*.sdc"

# The ECO's own targets (plan, Release 1.2, ECO size): cells added at most
# twice the estimate of 500, and no start cell moved beyond those that the
# frozen exception list names
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0
