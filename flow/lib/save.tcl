set stage $::env(STAGE)
set results $::env(RESULTS)

write_db $results/$stage.odb
write_def $results/$stage.def

if {$stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -corner $SETUP_CORNER > $results/$stage.timing.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/$stage.hold.rpt
report_tns -digits 3 > $results/$stage.slack.rpt
report_wns -digits 3 >> $results/$stage.slack.rpt
report_worst_slack -max -digits 3 >> $results/$stage.slack.rpt
report_worst_slack -min -digits 3 >> $results/$stage.slack.rpt
report_design_area > $results/$stage.area.rpt
report_cell_usage >> $results/$stage.area.rpt
