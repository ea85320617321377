# Channel partition: eight interleaved probe channels from one ADC port.
# Placed four times in the chip; the east pair is mirrored.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 26,000 cells as placed; this is the ceiling.
cells = 52000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# Share of the 2% drop at 1.25 times peak power: 1.6% at peak, 0.6% here and 1.0% at the top.
ir_drop_pct = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One sample per core cycle, every result delivered.
[[goal]]
figure = "bench_result_rate_pct"
min = 100.0

# Outline at the specification's 62% utilization: the as-placed cells of two
# canceller taps fill 62% of the rows of a partition about 912 x 1,004 um. The
# bound allows for the cells that closure may still add.
[[goal]]
figure = "die_area_um2"
max = 930000.0
