# adc, source-synchronous on adc_dclk
set_input_delay -clock adc_clk -max 11.5 [get_ports {adc_d[*] adc_frame}]
set_input_delay -clock adc_clk -min 2.0 [get_ports {adc_d[*] adc_frame}]

# dac, against the forwarded sample clock
set_output_delay -clock smp_clk -max 20.0 [get_ports {dac_d[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {dac_d[*]}]

# output port, against the forwarded output clock
set_output_delay -clock out_clk -max 15.0 [get_ports {out_d[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_d[*]}]

# spi mode 0: the host launches mosi and cs_n on the falling edge, and the chip samples mosi and launches
# miso on the rising edge
set_input_delay -clock spi_clk -clock_fall -max 35.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 35.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]
