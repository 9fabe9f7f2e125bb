# core and interface clocks
create_clock -name core_clk -period 8.5106 [get_ports clk]
create_clock -name adc_clk -period 25.51 [get_ports adc_dclk]
create_clock -name spi_clk -period 80.0 [get_ports spi_sclk]

# sample clock, core/6, forwarded to the ADC and the DAC
set smp_mux [get_pins {u_core.u_clock_reset.u_smp_clock_mux.u_cell/X}]
# declared on the test mux behind the divider flop, since a clock on the flop's own output stops the tree builder
create_generated_clock -name smp_div_clk -source [get_ports clk] -divide_by 6 $smp_mux
# the pad passes the mux output to the board, so the DAC budget counts from the edge at this pin
create_generated_clock -name smp_clk -combinational -source $smp_mux -master_clock smp_div_clk [get_ports smp_clk]

# output clock, core/4
set out_mux [get_pins {u_core.u_clock_reset.u_out_clock_mux.u_cell/X}]
# declared on the test mux behind the divider flop, for the same reason as smp_div_clk
create_generated_clock -name out_div_clk -source [get_ports clk] -divide_by 4 $out_mux
# forwarded through its pad, so the output port budget counts from the edge at this pin
create_generated_clock -name out_clk -combinational -source $out_mux -master_clock out_div_clk [get_ports out_clk]
