# Hyades-EQ sign-off limits, from the specification (Requirements 1 to 6)

kind = "block"
kit = "asap7"

# planned size is about 30,000 cells at TAPS 9, the count of the first
# synthesis; the ceiling is twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# drop and power at the slow corner, 3 mW for each store macro, all active
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register port clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west samples from timing recovery
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# east equalized samples and decisions to the detector
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# north head and zone select
[[timing.port]]
name = ["hz_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# north register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in either mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput, 4 equalized samples a cycle (4.25 GS/s)
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# later reader's samples to equalized output, at most 8 cycles and constant
[[goal]]
figure = "bench_max_eq_latency_cycles"
max = 8

[[goal]]
figure = "eq_latency_spread_cycles"
value = "bench_max_eq_latency_cycles - bench_min_eq_latency_cycles"
max = 0

# equalized output to a tap value that reflects it
[[goal]]
figure = "bench_max_adapt_latency_cycles"
max = 10

# set load, request to staging register
[[goal]]
figure = "bench_max_load_latency_cycles"
max = 4

# outline fixed at RTL freeze: 2:1, 52% starting utilization (Requirement 5),
# a die of 248.40 by 126.36 um
[[goal]]
figure = "die_area_um2"
max = 31400

# power on the bench's workload at SS and the signed-off period, with each
# store macro counted at 3 mW on top of its own view (specification, Power
# and IR drop)
[[goal]]
figure = "power_mw"
max = 72.0
