source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {$PARTITION_MASTER ne ""} {
  source $::env(FLOW_DIR)/lib/partition_diodes.tcl
}
if {[info exists ANTENNA_PINS]} {
  source $::env(FLOW_DIR)/lib/pin_diodes.tcl
}
foreach {layer adjustment} $GLOBAL_ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# repair against the routes' wires, then route again where cells moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement
global_route -congestion_report_file $::env(RESULTS)/route.congestion.rpt

source $::env(FLOW_DIR)/lib/save.tcl
