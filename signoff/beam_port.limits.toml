# Beam-port partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the partition's estimate of 18,000 cells
cells = 36000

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

# Static IR drop: 3% per rail in total, 1.5% of it within the partition
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5; partition grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: a square core at 52% starting utilization, 1,259 um on a side, in a 1,267 um die
[[goal]]
figure = "die_area_um2"
min = 1570000
max = 1640000
