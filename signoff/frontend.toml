include = "signoff/frontend.limits.toml"
design = "designs/frontend.json"

[files]
synth = "build/frontend/synth/netlist.v"
def = "build/frontend/final/ecd_frontend.def"
gds = "build/frontend/final/ecd_frontend.gds"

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

# the partition's port list follows the plan's, and no logic inside it switches on test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared so that the partition's ports match the plan; the frontend holds no memory or clock mux for test mode to act on"

# Release 1.3 recovers the partition's power at the workload to release 1.0's figure. Setup and hold
# keep floors of their own, since the margin is spent on smaller clock buffers.
[[goal]]
figure = "power_mw"
max = 33.6

[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05
