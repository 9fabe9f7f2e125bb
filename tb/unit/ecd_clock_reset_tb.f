--timescale 1ps/1ps
rtl/ecd_pkg.sv
rtl/ecd_reset_bypass.sv
rtl/ecd_reset_sync.sv
rtl/ecd_clock_mux.sv
rtl/ecd_clock_reset.sv
tb/cells/sg13g2_mux2_2.v
tb/unit/ecd_clock_reset_tb.sv
