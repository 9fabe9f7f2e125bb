create_clock -name scan_clk -period 40.0 [get_ports clk]

# shift mode
# the top selects clk for every domain and the pad reset for every reset
set_case_analysis 1 [get_ports test_mode]
# every flop loads its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# the top's bypass muxes hold the datapath reset inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]
# the top's bypass muxes hold the register bank reset inactive while the chains shift
set_case_analysis 1 [get_ports cfg_rst_n]
# with scan_en high every scan flop loads its scan input, so its D pin takes no part in shift timing
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdfrbp*}]

# neighbours at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/margins.sdc

set port_clock scan_clk
source constraints/frontend_ports.sdc
