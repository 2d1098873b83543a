kind = "block"
kit = "asap7"
cells = 56000

# lane share of the 3% static drop
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_128x64 = 2.0 }

# core clock, functional
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# full-band occasion, 1,056 to 4,224 cycles accepted
[[goal]]
figure = "bench_occasion_cycles"
max = 4224

# outline at 54% utilization, about 1:2 (at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 15150
