# adc and core domains
# the fifo pointers cross in gray code through synchronizers and the fifo words are held until the pointer exposes them
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# the read pointer crosses in gray code through synchronizers, and the capture reset through a reset synchronizer
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# no hold relation exists between the unrelated adc and core clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# no hold relation exists between the unrelated core and adc clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# spi and core domains
# the request toggles pass synchronizers and the request words are held until a toggle has been seen
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# the acknowledge toggle passes a synchronizer and the read word is held until the acknowledge has been seen
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# no hold relation exists between the unrelated spi and core clocks
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# no hold relation exists between the unrelated core and spi clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
