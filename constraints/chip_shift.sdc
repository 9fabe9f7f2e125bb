# scan shift clock, through the test muxes to every register
create_clock -name scan_clk -period 40.0 [get_ports clk]

# forwarded clocks
set smp_mux [get_pins {u_core.u_clock_reset.u_smp_clock_mux.u_cell/X}]
# the pad passes the mux output to the board, so the DAC outputs count from the edge at this pin
create_generated_clock -name smp_clk -combinational -source $smp_mux -master_clock scan_clk [get_ports smp_clk]
set out_mux [get_pins {u_core.u_clock_reset.u_out_clock_mux.u_cell/X}]
# the pad passes the mux output to the board, so the output port counts from the edge at this pin
create_generated_clock -name out_clk -combinational -source $out_mux -master_clock scan_clk [get_ports out_clk]

# shift mode
# every clock mux selects clk and every reset bypass selects the pad reset
set_case_analysis 1 [get_ports test_mode]
# every flop loads its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# the tester holds the pad reset inactive while it shifts, so no asynchronous reset moves
set_case_analysis 1 [get_ports rst_n]
# with scan_en high every scan flop loads its scan input, so its D pin takes no part in shift timing
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdfrbp*}]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [get_ports {dac_d[*] out_d[*] spi_miso irq scan_out[*]}]
set_load 10.0 [get_ports {smp_clk out_clk}]

source constraints/margins.sdc

# tester budgets, 40% of the shift period outside the chip
set_input_delay -clock scan_clk -max 16.0 [get_ports {scan_in[*] adc_d[*] adc_frame spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*] adc_d[*] adc_frame spi_mosi spi_cs_n}]
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*] spi_miso}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*] spi_miso}]
set_output_delay -clock smp_clk -max 16.0 [get_ports {dac_d[*]}]
set_output_delay -clock smp_clk -min 0.0 [get_ports {dac_d[*]}]
set_output_delay -clock out_clk -max 16.0 [get_ports {out_d[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_d[*]}]

source constraints/chip_async.sdc
