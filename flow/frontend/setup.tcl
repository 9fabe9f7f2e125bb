set DESIGN_NAME ecd_frontend
set PLATFORM_DIR $::env(PLATFORM_DIR)
set NETLIST $::env(NETLIST)
set SDC_FILE $::env(SDC_FILE)

# libraries
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set LEF_FILES [list $PLATFORM_DIR/lef/sg13g2_stdcell.lef]
set CORNERS {slow fast}
set LIB_FILES(slow) [list $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set LIB_FILES(fast) [list $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set LIB_FILES(typ) [list $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set SETUP_CORNER slow
set DONT_USE_CELLS {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing
set SETUP_SLACK_MARGIN 0.0
set MAX_TRANSITION 0.75
set CLOCK_PORT clk
set PARTITION_MASTER {}

# layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PIN_LAYER_HORIZONTAL Metal3
set PIN_LAYER_VERTICAL Metal2
set SUPPLY_PIN_LAYER TopMetal1

# floorplan
set PLACE_SITE CoreSite
set CORE_MARGIN {4.8 7.56}

# The outline is frozen at 415.68 x 2,018.52 um, derived in the specification
# (Floorplan) from 60% starting utilization over the chip's west strip. It is a
# constant so that a netlist change cannot move it; the floorplan reports the
# utilization that the cells reach in it.
set CORE_UTILIZATION 60
set DIE_SIZE {415.68 2018.52}

set PIN_SIDES {
  bottom {clk rst_n cfg_rst_n test_mode scan_en scan_in* scan_out* sample_slot}
  left   {sample_valid sample_coil*}
  right  {cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata* iq_*}
  top    {exc_*}
}

# The east pins face the chip's band 2 (y 1,358 to 1,661 um of the chip, with the
# partition's origin at 533), where the resampler and the register file take them,
# because beside the SRAM rows the channel can't carry them to a band. The sample
# words enter from the west, where the ADC FIFO sits in the chip's west channel.
set PIN_SPANS {
  right {830 1120}
}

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
set SCAN_ENABLE {port scan_en}
set SCAN_SOURCES {{port scan_in[0]} {port scan_in[1]}}
set SCAN_SINKS {{port scan_out[0]} {port scan_out[1]}}
set SCAN_STRIPE_HEIGHT 37.8

# place
set BUFFER_PORTS 1
set PLACE_DENSITY 0.68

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
set SPARE_CLOCK {port clk}
set SPARE_RESET {port rst_n}

# cts
# clock structure (specification, Clocking): five bands of about 400 um, a trunk
# repeater every 500 um as at the top, delay cells and trim buffers to bring the
# bands' mean arrivals within 50 ps
set CLOCK_BANDS 5
set CLOCK_TRUNK_CELL sg13g2_buf_16
set CLOCK_REPEATER_DISTANCE 500
set CLOCK_DELAY_CELL sg13g2_dlygate4sd3_1
set CLOCK_TRIM_CELLS {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CLOCK_BALANCE_TOLERANCE 0.05
# the placement estimate puts the far bands up to 0.2 ns later than the
# extracted wires do, so the tree is balanced only to within 0.2 ns and the
# routed stage adds the rest
set CLOCK_TREE_SHORTFALL 0.2
# synthesis splits the registers of one enable over gates of about six each; they are merged
# again within each band, since a gate's clock pin toggles every cycle and its subtree only when open
set CLOCK_GATE_CELL sg13g2_slgcp_1
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_MAX_SKEW 0.15
# with 16x buffers in its list the tree builder took them for most levels and for the gated
# subtrees' roots, and the band trees drew 10.6 mW; 8x at most, and 4x at the leaves, keep the
# insertion and draw about 4 mW less
set CTS_ROOT_BUF sg13g2_buf_8
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CTS_LEAF_BUF sg13g2_buf_4
set CTS_LEAF_SIZES {sg13g2_buf_8 sg13g2_buf_16}
set HOLD_SLACK_MARGIN 0.05

# route
set GLOBAL_ROUTING_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
