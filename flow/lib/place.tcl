source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl

global_placement -timing_driven -density $PLACE_DENSITY -random_seed $::env(PLACE_SEED)

# spare-cell islands, ahead of the chains, the reset tree and repair, which take their flip-flops
if {[info exists SPARE_PITCH]} {
  source $::env(FLOW_DIR)/lib/spares.tcl
}

# chains follow the first placement
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# the datapath reset gets its own buffer tree ahead of repair
if {[info exists RESET_SOURCE]} {
  source $::env(FLOW_DIR)/lib/reset_tree.tcl
}

# a partition's ports each get a buffer of their own
if {$BUFFER_PORTS} {
  buffer_ports
}

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# setup repair leaves some long wires on small buffers, which a second pass mends
repair_design
detailed_placement

# the placer's last moves of tie cells towards their loads can leave an overlap, which a second pass settles
if {[catch {check_placement}]} {
  detailed_placement
  check_placement
}

source $::env(FLOW_DIR)/lib/save.tcl
