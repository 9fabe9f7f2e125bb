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

# cts
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_BUF_DISTANCE 300
set CTS_MAX_SKEW 0.15
set CTS_BUF_LIST {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set HOLD_SLACK_MARGIN 0.05

# route
set GLOBAL_ROUTING_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# final
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
set RCX_RULES $PLATFORM_DIR/rcx_patterns.rules
