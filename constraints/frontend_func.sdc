create_clock -name core_clk -period 8.5106 [get_ports clk]

# functional mode
# the top runs in functional mode, so the test pins stay low
set_case_analysis 0 [get_ports test_mode]
# every flop loads its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# with scan_en low every scan flop loads D, so its scan data pin takes no part in functional timing
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp*}]

# neighbours at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/margins.sdc

# rst_n and cfg_rst_n leave synchronizers at the top, so their release is timed as recovery and removal
set port_clock core_clk
source constraints/frontend_ports.sdc
