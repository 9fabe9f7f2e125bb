--timescale 1ps/1ps
rtl/ecd_pkg.sv
rtl/ecd_sync.sv
rtl/ecd_angle_tracker.sv
tb/unit/ecd_angle_tracker_tb.sv
