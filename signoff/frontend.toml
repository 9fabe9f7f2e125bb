include = "signoff/frontend.limits.toml"
design = "designs/frontend.json"

[files]
synth = "build/frontend/synth/netlist.v"
def = "build/frontend/final/ecd_frontend.def"
gds = "build/frontend/final/ecd_frontend.gds"

# the chip's testbench, in which the partition is tested, holds the pads and the memories
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frontend_shift.sdc"]

# the partition's neighbours at the top, with 40% of each port path outside the partition
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the chain segments are added in the layout, and functional mode holds scan_en low"

# the partition's own testbench, with random tone words, samples and references that the chip's testbench cannot
# predict through the whole chip
[[extra_bench]]
top = "ecd_frontend_tb"
files = ["model/ecd_model_pkg.sv", "tb/ecd_frontend_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=saturation +seed=3", "+test=resets +seed=4",
            "+test=registers +seed=5"]

# the partition's port list follows the plan's, and no logic inside it switches on test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared so that the partition's ports match the plan; the frontend holds no memory or clock mux for test mode to act on"
