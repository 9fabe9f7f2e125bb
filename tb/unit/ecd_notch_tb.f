--timescale 1ps/1ps
+define+FUNCTIONAL
rtl/ecd_pkg.sv
rtl/ecd_clock_gate.sv
rtl/ecd_sram_512x64.sv
tb/cells/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/ecd_notch.sv
tb/unit/ecd_notch_tb.sv
