# Chip clocks and ports at mission rates

# Clocks
create_clock -name core_clk -period 6.4 [get_ports core_clk]
create_clock -name adc0_clk -period 10.0 [get_ports adc0_clk]
create_clock -name adc1_clk -period 10.0 [get_ports adc1_clk]
create_clock -name adc2_clk -period 10.0 [get_ports adc2_clk]
create_clock -name adc3_clk -period 10.0 [get_ports adc3_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# Forward the output clock from its own pad
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.2 [get_clocks {core_clk spi_sclk out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk spi_sclk out_clk}]
set_clock_uncertainty -setup 0.3 [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk}]

# Board
source [file join [file dirname [info script]] ecd_chip_board.sdc]

# ADC ports, against the clock that each ADC forwards
foreach port {0 1 2 3} {
  set inputs [get_ports [list "adc${port}_data[*]" "adc${port}_frame"]]
  set_input_delay -clock adc${port}_clk -max 4.5 $inputs
  set_input_delay -clock adc${port}_clk -min 1.0 $inputs
}

# Output bus, against the forwarded clock at its pin
set_output_delay -clock out_clk -max 5.5 [get_ports {out_data[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_data[*]}]

# The framer loads out_data only on the core edge on which out_clk rises, and the
# receiver samples it on the next rising edge of out_clk, so setup spans one out_clk
# period and hold is checked on the launching edge.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_ports {out_data[*]}]
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_ports {out_data[*]}]

# SPI, mode 0
set_input_delay -clock spi_sclk -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Clock-domain crossings
# The ADC and SPI clocks are asynchronous to the core clock. Each crossing goes
# through a Gray-coded pointer, a request toggle or held data behind a two-stage
# synchronizer, so its paths are bounded by one core period without clock latency,
# and their hold checks are dropped.
foreach clock {adc0_clk adc1_clk adc2_clk adc3_clk spi_sclk} {
  set_max_delay 6.4 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}

# spi_cs_n enters the core through a synchronizer. Its budget already takes 16 ns
# after the SPI edge, so the crossing gets one core period on top of that.
set_max_delay 22.4 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# The response that drives spi_miso loads until spi_cs_n has passed its
# synchronizer, at most one core period from the pad and three at the
# synchronizer, so it can change 25.6 ns after spi_cs_n falls. The master
# samples the first bit at least two SPI periods (80 ns) after the fall, with
# 16 ns of output budget, which leaves 80 - 16 - 25.6 = 38.4 ns from the core
# clock's edge, its latency included. The output delay counts against the
# bound, so the bound is 38.4 + 16 ns.
set_max_delay 54.4 -from [get_clocks core_clk] -to [get_ports spi_miso]

# Scan inputs
# adcN_data[0] and adcN_data[1] also feed the first scan flop of chains 2N and 2N+1,
# whose scan data pin counts only while scan_en is high. In this mode that path
# carries nothing, so it keeps the shift period of 40 ns that the shift mode
# times it in. One ADC period here left the shift hold cells on that path less
# than 1 ns of the core period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {adc*_data[0] adc*_data[1]}] \
  -to [get_pins -hierarchical */SCD]

# Asynchronous inputs
# The reset asserts asynchronously and is released through synchronizers, and the
# PWM sync enters a two-stage synchronizer, so their pad paths are bounded by one
# core period and have no hold check.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n pwm_sync}]
set_false_path -hold -from [get_ports {rst_n pwm_sync}]
