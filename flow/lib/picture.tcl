source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros, with the signal layers of a routed level but without the grid above them
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set signal [expr {$::env(IMAGE_WIRES) && [$layer getType] eq "ROUTING"
                    && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]}]
  if {[$layer getType] in {ROUTING CUT} && !$signal} {
    lappend options -display_option [list Layers/$name false]
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
