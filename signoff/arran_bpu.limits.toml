# Arran-BPU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000                 # twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.0             # the top's share of 3% at 1.25x pass-two power (2.4% at 1.0x, 0.4% partition)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.4 }

# Clocks
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "npu_clk"
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tap_tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# Ports: the first entry that matches a port and mode binds
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["hist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["seg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one point a cycle in each pass, from the workload run
[[goal]]
figure = "bench_pass1_points_per_cycle"
min = 0.99

[[goal]]
figure = "bench_pass2_points_per_cycle"
min = 0.99

# Outline set at RTL freeze: a 3:2 die of two partitions at 54% utilization and their
# channel of at most 12 um across, and two partitions and the spine up
[[goal]]
figure = "die_area_um2"
max = 214500
