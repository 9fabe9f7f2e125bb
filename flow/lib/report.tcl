set results $::env(RESULTS)
set stage $::env(STAGE)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -corner $SETUP_CORNER > $results/$stage.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/$stage.hold.rpt
report_tns -digits 3 > $results/$stage.slack.rpt
report_wns -digits 3 >> $results/$stage.slack.rpt
report_worst_slack -max -digits 3 >> $results/$stage.slack.rpt
report_worst_slack -min -digits 3 >> $results/$stage.slack.rpt
report_design_area > $results/$stage.area.rpt
report_cell_usage >> $results/$stage.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.electrical.rpt
source $::env(FLOW_DIR)/lib/clock_report.tcl
