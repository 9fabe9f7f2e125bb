source constraints/chip_clocks.sdc

# functional mode
# the test muxes pass the functional clocks and resets
set_case_analysis 0 [get_ports test_mode]
# every flop loads its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# with scan_en low every scan flop loads D, so its scan data pin takes no part in functional timing
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp*}]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [get_ports {dac_d[*] out_d[*] spi_miso irq scan_out[*]}]
set_load 10.0 [get_ports {smp_clk out_clk}]

source constraints/margins.sdc
source constraints/chip_ports.sdc
source constraints/chip_async.sdc
source constraints/chip_crossings.sdc

# scan chains
set test_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay -clock core_clk -max $test_budget [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max $test_budget [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
