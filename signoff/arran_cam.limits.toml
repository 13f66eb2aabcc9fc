# Arran-BPU camera partition: the specification's limits.
# Port budgets are derived from the top's and stand in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 56000                 # twice the planned 28,000

[limits]
ir_drop_pct = 0.4             # the partition's share of 3% at 1.25x pass-two power (2.4% at 1.0x, 2.0% top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.4, fakeregfile_128x64 = 1.6 }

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

# Outline at the specification's 54% utilization of the routed partition (cells, taps and
# macros over the core, about 18,900 um2 used), set at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 36000
