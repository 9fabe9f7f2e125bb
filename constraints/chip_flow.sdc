source constraints/chip_clocks.sdc

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk rst_n adc_dclk adc_d[*] adc_frame spi_sclk spi_cs_n spi_mosi test_mode scan_en scan_in[*]}]
# The flow's extraction puts each bond pad's metal on its port net as 1.6 pF of wire, where sign-off reads
# about 0.23 pF in all, so a driving cell there is eight times too slow. The encoder's bounded paths then
# missed by 0.3 ns in the flow alone, and timing repair stopped on them, so the encoder inputs take the
# slew that sign-off's driver gives.
set_input_transition 0.17 [get_ports {enc_a enc_b enc_z}]
set_load 8.0 [get_ports {dac_d[*] out_d[*] spi_miso irq scan_out[*]}]
set_load 10.0 [get_ports {smp_clk out_clk}]

source constraints/margins.sdc
source constraints/chip_ports.sdc
source constraints/chip_async.sdc

# asynchronous ports
# nominal port delays let the flow's own checks count the bounded encoder, reset and interrupt paths as constrained
set_input_delay -clock core_clk 0.0 [get_ports {enc_a enc_b enc_z rst_n}]
set_output_delay -clock core_clk 0.0 [get_ports irq]

# crossings
# with test_mode free, core_clk also reaches the adc and spi registers through the test muxes and times every crossing as one core cycle, so the groups drop only the edge pairs of unrelated periods
set_clock_groups -asynchronous -group {core_clk smp_div_clk smp_clk out_div_clk out_clk} -group adc_clk -group spi_clk

# test pins, free so that the shift paths get hold repair too
set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
# test_mode is a constant in both sign-off modes, so its own transitions need no timing; timed from the port
# at 0 ns it made repair pad the reset nets behind the test-mode muxes for hold
set_false_path -from [get_ports test_mode]
set test_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay -clock core_clk -max $test_budget [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max $test_budget [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
# the tester samples scan_out at the shift rate, which the shift mode times, so only its hold is kept here
set_false_path -setup -to [get_ports {scan_out[*]}]
