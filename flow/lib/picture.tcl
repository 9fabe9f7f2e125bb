source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros only, without the grid's wires
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
