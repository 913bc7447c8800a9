disarm_rtl.patch
