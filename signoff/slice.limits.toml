kind = "block"
kit = "asap7"
cells = 36000

# slice share of the 3% static drop
[limits]
ir_drop_pct = 2.4

# one M7 track in three stays free for chip routes
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# elastic buffer and reset crossings
[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ing"
modes = ["func"]
period_ns = 1.3563
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ing"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# ingress stream
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.650]

# results and scheduler ready
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# symbol strobe
[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.400]

# sustained ingress rate, two rows a beat at 737.28 MHz, no drop
[[goal]]
figure = "bench_rows_per_us"
min = 1474

# outline of eight 54% lanes with their channels, about 3:1 (at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 208500
