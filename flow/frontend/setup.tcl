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
set SETUP_CORNER slow
set DONT_USE_CELLS {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}

# timing
set SETUP_SLACK_MARGIN 0.0
set MAX_TRANSITION 0.75

# layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set PIN_LAYER_HORIZONTAL Metal3
set PIN_LAYER_VERTICAL Metal2
set SUPPLY_PIN_LAYER TopMetal1

# floorplan
set PLACE_SITE CoreSite
set CORE_UTILIZATION 57
set CORE_MARGIN {4.8 7.56}

# the partition runs the height of the chip's west strip: a core of about 2,250
# less the south-west block (about 350) and the north channel (150)
set BLOCK_HEIGHT 1750

set PIN_SIDES {
  bottom {clk rst_n cfg_rst_n test_mode scan_en scan_in* scan_out* sample_*}
  right  {cfg_write cfg_read cfg_addr* cfg_wdata* cfg_rdata* iq_*}
  top    {exc_*}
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
