# every port path is split at the partition edge, 40% of the period outside and 60% inside
set period [get_property [get_clocks $port_clock] period]
set outside [at_mean_arrival $port_clock]
set inputs [get_ports {rst_n cfg_rst_n sample_* cfg_write cfg_read cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set outputs [get_ports {cfg_rdata[*] exc_* iq_* scan_out[*]}]

set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
