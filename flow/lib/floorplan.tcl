source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl

source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

source $::env(FLOW_DIR)/lib/save.tcl
