# Chip top: pad ring, clock-crossing FIFOs, axis transform, output framer,
# SPI registers and memory BIST, around four channel partitions.

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is about 18,000 cells as placed; this is the ceiling.
cells = 36000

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
# Share of the 2% drop at 1.25 times peak power: 1.6% at peak, 1.0% here and 0.6% in the partition.
ir_drop_pct = 1.0

[decks]
density = true

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks: scan shift first, since every clock runs at 25 MHz in that mode.
[[timing.clock]]
name = ["out_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["adc0_clk", "adc1_clk", "adc2_clk", "adc3_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Output bus clock: half the core clock, forwarded on its own pad.
[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.2]

# Ports in scan shift: a tester budget on the 40 ns clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 5000.0
against = "pin"

# ADC ports, against their forwarded clocks.
[[timing.port]]
name = ["adc0_data*", "adc0_frame", "adc1_data*", "adc1_frame", "adc2_data*", "adc2_frame", "adc3_data*", "adc3_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# Output bus, against its forwarded clock.
[[timing.port]]
name = ["out_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 5.5]
load_ff = 5000.0
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
load_ff = 5000.0
against = "pin"

# Board load on every other output.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
load_ff = 5000.0

# All four ports at one sample per ADC clock, every axis word delivered.
[[goal]]
figure = "bench_axis_rate_pct"
min = 100.0

# Outline: a square die, pad ring and seal included, under 7 mm2.
[[goal]]
figure = "die_area_um2"
max = 7000000.0
