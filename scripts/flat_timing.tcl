source [file dirname [info script]]/flat_read.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# partition registers must be timed through the top's clocks
set timed 0
foreach pin [get_pins -quiet "$partition/*/D $partition/*/SCD"] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
  }
}
result [expr {$timed > 0}] "$timed partition register inputs timed"

figure flat_setup_slack_${mode}_${corner}_ns [format %.3f $setup]
figure flat_hold_slack_${mode}_${corner}_ns [format %.3f $hold]
result [expr {$setup >= 0}] [format "setup slack %.3f ns in $mode at $corner" $setup]
result [expr {$hold >= 0}] [format "hold slack %.3f ns in $mode at $corner" $hold]
finish
