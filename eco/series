disarm_rtl.patch
disarm_bench.patch
