err_sat_rtl.patch
err_sat_bench.patch
