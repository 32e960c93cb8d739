# sf_slice in the compact outline at 1.4 GHz: the specification's limits
# Port budgets keep their share of the core cycle, since the mesh stop and the neighboring
# slices of this grade are closed to the same clock.
kind = "block"
kit = "asap7"

# planned size 80,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 160000

[limits]
# 3% per rail at 1.25 times full-load power; static drop is linear in current,
# and the power run is the full-load workload, so 3% / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7142
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# mesh stop, adjacent (300 ps at 1.2 GHz)
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.258]
output_ns = [0.0, 0.258]

# grant (330 ps at 1.2 GHz)
[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.283]

# far side of the cluster (420 ps at 1.2 GHz)
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "srsp_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# system management fabric, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# tester, half of the 10 ns shift cycle outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port: a mid-size driver outside, a repeater input and a short stub as load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_per_cycle"
min = 0.99

[[goal]]
figure = "bench_grant_latency_cycles"
max = 8

# compact outline, width 1.6 times height: a tenth below the 83,914 um2 of the first outline,
# which was drawn for 62% starting utilization and ended near 64% placed
[[goal]]
figure = "die_area_um2"
max = 75500

# the smaller outline must not cost power: full-load power, macros included, at most the
# first outline's 116.53 mW at 714.2 ps
[[goal]]
figure = "power_mw"
max = 116.53
