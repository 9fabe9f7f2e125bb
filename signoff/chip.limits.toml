kind = "block"
kit = "ihp-sg13g2"

# the top level's own standard cells, twice its planned 14,000 (the frontend partition counts at its own level)
cells = 28000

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

# 3% static drop per rail, shared as 2% at the top and 1% inside the frontend partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# longest bound on a clock-domain crossing or an asynchronous input: one core period
[timing]
max_delay_ns = 8.5

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.5106

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 25.51

[[timing.clock]]
name = "spi_clk"
modes = ["func"]
period_ns = 80.0

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 51.064

[[timing.clock]]
name = "smp_div_clk"
modes = ["func"]
period_ns = 51.064
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 34.043

[[timing.clock]]
name = "out_div_clk"
modes = ["func"]
period_ns = 34.043
optional = true

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# every clock in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# port budgets, against the clock's edge at its pin
[[timing.port]]
name = ["adc_d*", "adc_frame"]
modes = ["func"]
input_ns = [2.0, 11.5]
against = "pin"

[[timing.port]]
name = ["dac_d*"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["out_d*"]
modes = ["func"]
output_ns = [0.0, 15.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 35.0]
against = "pin"

# board loads
[[timing.port]]
name = ["smp_clk", "out_clk"]
load_ff = 10000

[[timing.port]]
name = "*"
load_ff = 8000

# sustained rate: core cycles per accepted ADC sample pair, with the encoder at full spin
[[goal]]
figure = "bench_adc_sample_cycles"
max = 6.0

[[goal]]
figure = "bench_spin_rpm"
min = 3000

# outline, fixed at RTL freeze: a square die of 3,027 um from 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 9162729
max = 9162729
