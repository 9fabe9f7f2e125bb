--timescale 1ps/1ps
rtl/ecd_pkg.sv
rtl/ecd_sync.sv
rtl/ecd_adc_capture.sv
tb/unit/ecd_adc_capture_tb.sv
