set DESIGN_NAME ecd_chip
set PLATFORM_DIR $::env(PLATFORM_DIR)
set NETLIST $::env(NETLIST)
set SDC_FILE $::env(SDC_FILE)
set FRONTEND_VIEWS $::env(BUILD_DIR)/frontend/abstract

# libraries
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SRAM RM_IHPSG13_1P_512x64_c2_bm_bist
set LEF_FILES [list \
  $PLATFORM_DIR/lef/sg13g2_stdcell.lef \
  $PLATFORM_DIR/lef/sg13g2_io.lef \
  $PLATFORM_DIR/lef/bondpad_70x70.lef \
  $PLATFORM_DIR/lef/$SRAM.lef \
  $FRONTEND_VIEWS/ecd_frontend.lef]
set CORNERS {slow fast}
set LIB_FILES(slow) [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $PLATFORM_DIR/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $::env(BUILD_DIR)/flow/views/${SRAM}_slow_1p08V_125C.lib \
  $FRONTEND_VIEWS/ecd_frontend_slow.lib]
set LIB_FILES(fast) [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $PLATFORM_DIR/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $::env(BUILD_DIR)/flow/views/${SRAM}_fast_1p32V_m55C.lib \
  $FRONTEND_VIEWS/ecd_frontend_fast.lib]
set SETUP_CORNER slow
set DONT_USE_CELLS {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing
# Repair works without sign-off's 5% derates, which cost the tracker's loop (7 ns of logic) about
# 0.35 ns. With no margin it missed sign-off by up to 0.44 ns on a new placement; 0.3 ns holds it.
set SETUP_SLACK_MARGIN 0.3
set MAX_TRANSITION 0.75
set CLOCK_PORT clk

# the partition, its diodes and its own spread of clock arrivals
set PARTITION_MASTER ecd_frontend
set PARTITION_DIODE sg13g2_antennanp
source $::env(BUILD_DIR)/frontend/final/clock.tcl

# layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# floorplan
set PLACE_SITE CoreSite
set CORE_UTILIZATION 53

# The outline is frozen as derived in the specification (Floorplan): a die of
# 3,027 um square, the core on the site and row grid, and the partition's place.
# The floorplan reports the utilization that the cells reach in it.
set DIE_SIDE 3027.0
set CORE_AREA {400.32 400.68 2626.56 2623.32}
set FRONTEND_ORIGIN {440.64 532.98}
source $::env(BUILD_DIR)/frontend/figures.tcl

# seal ring 70, bond pad 70, pad 180, then 80 for the core ring and the pad wires
set SEAL_RING 70
set BOND_PAD 70
set PAD_DEPTH 180
set CORE_RING_SPACE 80
set PORT_SIZE 10.0

set MACRO_HALO 10

# channels: routes between the bands can only cross the SRAM rows beside the
# partition, between the columns and east of them, and about 410 nets cross the
# lower row (the notch's read and write words), so those three are 70, 100 and 30
# wide. The west channel holds only the ADC registers and FIFO, whose words enter
# the partition's west side, and the north channel one row of DAC registers.
set WEST_CHANNEL 40
set NORTH_CHANNEL 70
set FRONTEND_CHANNEL 70
set COLUMN_CHANNEL 100
set EAST_STRIP 30
set PAIR_GAP [expr {2 * $MACRO_HALO}]

# registers at the pads of these ports, in the channel of that side
set PAD_REGISTERS {
  west  {adc_d* adc_frame}
  north {dac_d*}
}

# unit groups: clock root and tracker by the clock pad, the framer with the output
# grid by the east pads; each keeps one side of its area (width or height) and sits
# at the low or high end or the middle of the other. The notch is left to the placer,
# which puts it in band 2 between the macros it serves: held in band 1, its writes
# to the output grid in band 3 missed setup by 1.6 ns at placement.
set GROUP_DENSITY 0.5
set UNIT_GROUPS {
  sw_block height low  {u_core.u_tracker.* u_core.u_clock_reset.*}
  band3    height high {u_core.u_framer.*}
}

# pads in order along each side, south and north from west to east, west and east
# from south to north; VDD, VSS, IOVDD and IOVSS stand for the next supply pad of that kind
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set PAD_SIDES [list \
  south [list clk VDD VSS rst_n enc_a enc_b enc_z IOVDD IOVSS test_mode scan_en \
           {scan_in[0]} {scan_in[1]} VDD VSS {scan_out[0]} {scan_out[1]} IOVSS] \
  west  [concat [bus adc_d 0 6] adc_dclk VDD VSS adc_frame [bus adc_d 7 13]] \
  north [concat [bus dac_d 0 6] smp_clk VDD VSS IOVDD [bus dac_d 7 13]] \
  east  [concat VDD VSS IOVDD IOVSS spi_sclk spi_cs_n spi_mosi spi_miso irq VDD VSS \
           [bus out_d 0 3] out_clk IOVDD IOVSS]]
set SUPPLY_PADS {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set IO_FILLERS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# scan
set SCAN_CHAINS 2
set SCAN_FLOPS {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set SCAN_CLOCK_GATES {sg13g2_slgcp_1}
set SYNCHRONIZER_FIRST_STAGE {*.stage1$*}
set SCAN_ENABLE {pad scan_en p2c}
set SCAN_SOURCES {{master ecd_frontend scan_out[0]} {master ecd_frontend scan_out[1]}}
set SCAN_SINKS {{inst u_core.gen_scan_gate[0].u_gate.u_cell A} {inst u_core.gen_scan_gate[1].u_gate.u_cell A}}
set SCAN_STRIPE_HEIGHT 37.8

# place
set BUFFER_PORTS 0
set PLACE_DENSITY 0.60

# spare cells (specification, Floorplan: Spare cells): an island on a grid of
# about 250 um, each of two scan flip-flops of the design's type and nine gates
# for a small fix, with three tie cells for their 17 inputs
set SPARE_PITCH 250
set SPARE_MIX {
  dff_0 sg13g2_sdfrbpq_1 dff_1 sg13g2_sdfrbpq_1
  mux2 sg13g2_mux2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 xor2 sg13g2_xor2_1
  a21oi sg13g2_a21oi_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 buf_4 sg13g2_buf_4
}
set SPARE_TIE sg13g2_tielo
set SPARE_TIE_FANOUT 8
set SPARE_CLOCK {pad clk p2c}
set SPARE_RESET {inst u_core.u_clock_reset.u_dp_reset_bypass.u_cell X}

# datapath reset tree: the release register drives about 2,900 reset pins of the
# top and the partition's rst_n; leaves of 8 pins (the cells' fanout limit), four
# branches a buffer above them, about six levels
set RESET_SOURCE {u_core.u_clock_reset.u_dp_reset_bypass.u_cell}
set RESET_SOURCE_CELLS {{u_core.u_clock_reset.datapath_active$_DFF_PN0_}}
set RESET_LEAF_SIZE 8
set RESET_FANOUT 4
set RESET_BUFFERS {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}

# cts
# clock structure: a branch of large buffers from the root to a tap in each
# region, a repeater every 500 um; delay cells of about 0.6 ns and trim buffers
# of about 0.1 ns even out the regions' mean arrivals to within 50 ps
set CLOCK_TRUNK_CELL sg13g2_buf_16
set CLOCK_REPEATER_DISTANCE 500
set CLOCK_DELAY_CELL sg13g2_dlygate4sd3_1
set CLOCK_TRIM_CELLS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CLOCK_BALANCE_TOLERANCE 0.05
# Estimated wires put the near regions 0.8 to 0.9 ns early of their routed arrival and the far
# ones only 0.5 to 0.66 ns, so a tree balanced to the latest region on the estimate left a padded
# near region latest once routed, and every other region was padded to it. The tree stage now aims
# 0.35 ns short of the latest, and the routed stage brings the regions together on extracted wires.
set CLOCK_TREE_SHORTFALL 0.35
set CLOCK_ROOTS {
  near {partition south_west west test}
  far {band_1 band_2_a band_2_b band_3_a band_3_b}
}
set CLOCK_TEST_MUXES {
  u_core.u_clock_reset.u_spi_clock_mux.u_cell u_core.u_clock_reset.u_smp_clock_mux.u_cell
  u_core.u_clock_reset.u_out_clock_mux.u_cell u_core.u_clock_reset.u_adc_clock_mux.u_cell
}
set SMP_CLOCK_MUX u_core.u_clock_reset.u_smp_clock_mux.u_cell
set OUT_CLOCK_MUX u_core.u_clock_reset.u_out_clock_mux.u_cell
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
# the flat budget of 0.6 ns holds the partition's own 0.13 ns and what routing adds to the tree
set CTS_MAX_SKEW 0.15
set CTS_ROOT_BUF sg13g2_buf_16
set CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# hold into the SRAMs needs a tenth of a nanosecond in hand
set HOLD_SLACK_MARGIN 0.1

# route
# Metal2 keeps less in reserve than at the partition: about 410 nets must cross
# each SRAM row in the channels, and the router closed this die on fewer tracks
set GLOBAL_ROUTING_ADJUSTMENT {Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Sign-off's antenna check read this SRAM address input at a ratio of 268 on a Metal2 run of 270 um
# beside its column, where the router's own check reads under the limit, so it gets a diode before
# routing.
set ANTENNA_PINS {{u_core.gen_background\[2\].u_ram.u_macro/A_ADDR[3]}}
set PIN_DIODE sg13g2_antennanp

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
