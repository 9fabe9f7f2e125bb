+define+FUNCTIONAL
rtl/ecd_pkg.sv
rtl/ecd_frontend.sv
rtl/ecd_frontend_registers.sv
rtl/ecd_excitation.sv
rtl/ecd_nco_bank.sv
rtl/ecd_sine_cosine.sv
rtl/ecd_sine_table.sv
rtl/ecd_mixer.sv
rtl/ecd_multiplier.sv
rtl/ecd_cic.sv
rtl/ecd_rotation.sv
model/ecd_model_pkg.sv
tb/ecd_frontend_tb.sv
