include = "signoff/chip.limits.toml"
design = "designs/chip.json"

[vars]
frontend_views = "build/frontend/abstract"

[files]
synth = "build/chip/synth/netlist.v"
def = "build/chip/final/ecd_chip.def"
gds = "build/chip/final/ecd_chip.gds"

# the layout is read from a DEF, so the pad ring's LEF views join the kit's
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the pads' Liberty is the I/O library of the same process corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chip_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "ecd_frontend"
lef = "$frontend_views/ecd_frontend.lef"
gds = "build/frontend/final/ecd_frontend.gds"
lib = { slow = "$frontend_views/ecd_frontend_slow.lib", typical = "$frontend_views/ecd_frontend_typ.lib", fast = "$frontend_views/ecd_frontend_fast.lib" }

# the board drives every input
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# tester budgets, 40% of the clock period outside the chip
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["adc_d*", "adc_frame", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*", "spi_miso", "dac_d*", "out_d*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name = ["gen_pad_dac_d*/pad", "u_pad_smp_clk/pad", "gen_pad_out_d*/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "gen_pad_scan_out*/pad"]
reason = "the board loads of 8 pF and 10 pF lie above the output pads' Liberty limit of 2.1 pF, within their delay tables, which reach 15 pF"

# crossings between the ADC and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_gray", "u_core.u_adc_capture.overflow_toggle"]
reason = "the Gray write pointer and the overflow toggle, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.read_gray"]
reason = "the Gray read pointer, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.storage*"]
reason = "FIFO words, written before the write pointer that exposes them and read only after its synchronized copy has moved"

# crossings between the SPI and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request", "u_core.u_spi.frame_start"]
reason = "request and frame toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_read", "u_core.u_spi.request_address", "u_core.u_spi.shift_data"]
reason = "request words, held from before the request toggle until the next frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_registers.read_ack"]
reason = "read acknowledge toggle, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.read_data"]
reason = "read word, held from before the acknowledge toggle until the next request"

# outside pins
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b", "enc_z"]
reason = "encoder lines from outside the chip"

# resets, in functional mode only, since in test mode the bypass muxes hand the pad reset to every register
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.request*", "u_core.u_spi.frame_start"]
modes = ["func"]
reason = "the SPI toggles take the pad reset directly; no frame begins near the release, and a frame that began while rst_n was low is ignored, so a toggle that such a frame changes near the release is never served"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.capture_hold"]
modes = ["func"]
reason = "the chip reset and the ADC capture reset, each released through a reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and functional mode holds scan_en low"

# Release 1.3 recovers the chip's power at the workload to release 1.0's figure of 64.9 mW, on each of the
# frozen chip, the late change's chip and the revision that ships. Hold keeps a floor of its own.
[[goal]]
figure = "power_mw"
max = 64.9

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "setup_slack_ns"
min = 0.10
