# Runs of the patched bench on release 1.5's RTL, each with a line that its log must hold before BENCH FAIL
# +revision=0 expects release 1.5's ID, so that the run goes on to the checks of ERR_COUNT.
+test=workload | mismatch reg_rdata dut 48455109 model 48455119
+test=limits +revision=0 | err_count: CTRL read back with ERR_COUNT
+test=converge +revision=0 | err_count: ERR_COUNT alone in mid-traffic
+test=resets +revision=0 | err_count: core reset in mid-traffic with ERR_COUNT alone
+test=err_count_saturation +revision=0 +watchdog_us=800 | err_count: ERR_COUNT alone, steps 63
