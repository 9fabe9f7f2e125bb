source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl

source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl

# port budgets follow the tree, so the SDC is read again behind it
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement

source $::env(FLOW_DIR)/lib/save.tcl
report_clock_skew > $::env(RESULTS)/cts.skew.rpt
report_clock_latency > $::env(RESULTS)/cts.latency.rpt
