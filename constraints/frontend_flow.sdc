create_clock -name core_clk -period 8.5106 [get_ports clk]

# neighbours at the top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/margins.sdc

set port_clock core_clk
source constraints/frontend_ports.sdc

# test pins, free so that the shift paths get hold repair too
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
