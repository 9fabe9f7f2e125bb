source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set results $::env(RESULTS)

# The session holds only the nets to route. Every other net's wiring near them
# stands in as blockages, so the router can neither move nor reuse it.
read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
read_lef $::env(ANCHOR_LEF)
read_def $::env(SCRATCH_DEF)

set_routing_layers -signal Metal2-$::env(METAL_TOP_LAYER)
foreach {layer adjustment} $GLOBAL_ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $results/metal.guide -congestion_report_file $results/metal.congestion.rpt -verbose

detailed_route -output_drc $results/metal.drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $::env(METAL_TOP_LAYER) -verbose 1

check_antennas -report_file $results/metal.antenna.rpt
write_def $::env(ROUTED_DEF)
