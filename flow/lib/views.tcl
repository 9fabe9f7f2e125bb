source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# the chip's stages read only the slow and fast corners, so its setup names no typical libraries
if {![info exists LIB_FILES(typ)]} {
  set LIB_FILES(typ) [list \
    $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $PLATFORM_DIR/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $::env(BUILD_DIR)/flow/views/${SRAM}_typ_1p20V_25C.lib \
    $FRONTEND_VIEWS/ecd_frontend_typ.lib]
}

source $::env(FLOW_DIR)/lib/abstract.tcl
