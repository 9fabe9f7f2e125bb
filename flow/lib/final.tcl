source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl
set results $::env(RESULTS)
set final_dir $results/final
file mkdir $final_dir

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# fill cells go in ahead of the router, which then keeps its wires clear of them
filler_placement $FILL_CELLS
global_connect
detailed_route -output_drc $results/final.drc.rpt -verbose 0

# the router cures most antenna faults itself, diodes take the rest
if {[check_antennas -report_file $results/final.antenna.rpt] > 0} {
  remove_fillers
  repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
  detailed_placement
  filler_placement $FILL_CELLS
  global_connect
  detailed_route -output_drc $results/final.drc.rpt -verbose 0
  check_antennas -report_file $results/final.antenna.rpt
}

# timing on the extracted wires, which the timer reads back from SPEF; a miss
# is repaired on the placed cells and routed again where they changed
extract_parasitics -ext_model_file $RCX_RULES
write_spef $final_dir/$DESIGN_NAME.spef
read_spef $final_dir/$DESIGN_NAME.spef
# a level with designed clock branches evens out their regions again on the extracted wires
set unbalanced 0
if {[info exists CLOCK_REPEATER_DISTANCE]} {
  source $::env(FLOW_DIR)/lib/clock_branches.tcl
  set_case_analysis 0 [get_ports test_mode]
  set means [region_means]
  set latest [tcl::mathfunc::max {*}[lmap {region figures} $means {lindex $figures 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap {region figures} $means {lindex $figures 0}]]
  set unbalanced [expr {$latest - $earliest > $CLOCK_BALANCE_TOLERANCE}]
  unset_case_analysis [get_ports test_mode]
}
if {[sta::worst_slack -max] < $SETUP_SLACK_MARGIN || [sta::worst_slack -min] < 0.0 || $unbalanced} {
  remove_fillers
  global_route -start_incremental
  if {$unbalanced} {
    set_case_analysis 0 [get_ports test_mode]
    puts "clock: [balance_regions routed {}] delay cells at the branches' starts"
    report_means "routed, after" [region_means]
    unset_case_analysis [get_ports test_mode]
  }
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
  detailed_placement
  global_route -end_incremental
  filler_placement $FILL_CELLS
  global_connect
  detailed_route -output_drc $results/final.drc.rpt -verbose 0
  check_antennas -report_file $results/final.antenna.rpt
}
check_placement

# written ahead of the last extraction, which drops the router's patches
write_db $results/final.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog $final_dir/$DESIGN_NAME.v
write_sdc $final_dir/$DESIGN_NAME.sdc

extract_parasitics -ext_model_file $RCX_RULES
write_spef $final_dir/$DESIGN_NAME.spef
read_spef $final_dir/$DESIGN_NAME.spef
source $::env(FLOW_DIR)/lib/report.tcl
