# Channelizer top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the top's own estimate of 12,000 cells, partitions aside
cells = 24000

# Setup at slow, 1.08 V, 125 C; hold also at fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop: 3% per rail in total, 1.5% of it at the top
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5; top power on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional clock: 137.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

# Scan shift clock: 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Subsystem I/O on the east edge in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.9]

# Tester-side budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Converter-interface driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10.0

# Throughput: one sample per two clocks per beam at the planned multiplier count
[[goal]]
figure = "bench_beam_samples_per_kcycle"
min = 500

# Outline at RTL freeze: four 1,267 um partitions in a 2x2 grid with channels of at most 20 um, and the
# spine that holds a 703 um bank, in a die of about 3,395 um by 2,559 um
[[goal]]
figure = "die_area_um2"
min = 8500000
max = 8870000
