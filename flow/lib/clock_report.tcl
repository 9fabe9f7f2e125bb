# Clock arrivals at every register and macro clock pin, in functional mode:
# late arrivals at the slow corner and early ones at the fast corner, each with
# its derate. The partition's registers count flat, as the arrival at its pin
# plus its own spread of arrivals, which its run writes to final/clock.tcl.
set block [ord::get_db_block]
set report [open $::env(RESULTS)/$::env(STAGE).clock.rpt w]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

proc arrival_figures {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list [lindex $values 0] [lindex $values end] $mean]
}

# sinks by clock, flops, latches and macros alike
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# registers at the far end of port paths, data pins only
set port_cells [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
set port_cells [dict keys $port_cells]

puts $report "clock            sinks  slow late (ns)           fast early (ns)"
dict for {clock pins} $sinks {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  lassign [arrival_figures $late] late_min late_max
  lassign [arrival_figures $early] early_min early_max
  puts $report [format "%-16s %5d  %.3f to %.3f (%.3f)   %.3f to %.3f (%.3f)" $clock [llength $pins] \
    $late_min $late_max [expr {$late_max - $late_min}] $early_min $early_max [expr {$early_max - $early_min}]]

  # registers on port paths, against their mean
  set late {}
  set early {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $port_cells [get_full_name $cell]] < 0} {
      continue
    }
    set inside_late 0.0
    set inside_early 0.0
    if {[get_property $cell ref_name] eq $PARTITION_MASTER} {
      set inside_late [expr {[::tcl::mathop::+ {*}$PARTITION_LATENCY(slow)] / 2.0}]
      set inside_early [expr {[::tcl::mathop::+ {*}$PARTITION_LATENCY(fast)] / 2.0}]
    }
    lappend late [expr {[get_property $pin arrival_max_rise] + $inside_late}]
    lappend early [expr {[get_property $pin arrival_min_rise] + $inside_early}]
  }
  if {[llength $late] > 0} {
    lassign [arrival_figures $late] late_min late_max late_mean
    lassign [arrival_figures $early] early_min early_max early_mean
    puts $report [format "  %3d at ports, largest distance from the mean: %.3f slow, %.3f fast" [llength $late] \
      [expr {max($late_max - $late_mean, $late_mean - $late_min)}] \
      [expr {max($early_max - $early_mean, $early_mean - $early_min)}]]
  }
}

# core clock flat over both levels
set late {}
set early {}
set partition_pins {}
foreach pin [dict get $sinks core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $PARTITION_MASTER} {
    lappend partition_pins $pin
  } else {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
}
lassign [arrival_figures $late] top_late_min top_late_max
lassign [arrival_figures $early] top_early_min top_early_max

# a partition's own spread counts from its clock port, which its driving cell delays
set port_late [get_property [get_ports $CLOCK_PORT] arrival_max_rise]
set port_early [get_property [get_ports $CLOCK_PORT] arrival_min_rise]
set late_min $top_late_min
set late_max $top_late_max
set early_min $top_early_min
set early_max $top_early_max
foreach pin $partition_pins {
  set pin_late [get_property $pin arrival_max_rise]
  set pin_early [get_property $pin arrival_min_rise]
  puts $report [format "partition pin %s: %.3f slow, %.3f fast; inside it %.3f to %.3f slow, %.3f to %.3f fast" \
    [get_full_name $pin] $pin_late $pin_early {*}$PARTITION_LATENCY(slow) {*}$PARTITION_LATENCY(fast)]
  set late_min [expr {min($late_min, $pin_late + [lindex $PARTITION_LATENCY(slow) 0])}]
  set late_max [expr {max($late_max, $pin_late + [lindex $PARTITION_LATENCY(slow) 1])}]
  set early_min [expr {min($early_min, $pin_early + [lindex $PARTITION_LATENCY(fast) 0])}]
  set early_max [expr {max($early_max, $pin_early + [lindex $PARTITION_LATENCY(fast) 1])}]
}
# insertion from the clock pad's own pin: ahead of it the board's driving cell charges the pad and bond pad metal
set pad_arrival 0.0
foreach iterm [[[$block findBTerm $CLOCK_PORT] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad_arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
}
puts $report [format "core_clk flat: insertion %.3f ns from the port, %.3f ns from the pad; skew %.3f ns slow, %.3f ns fast" \
  $late_max [expr {$late_max - $pad_arrival}] [expr {$late_max - $late_min}] [expr {$early_max - $early_min}]]
puts $report [format "core_clk top level only: %.3f to %.3f slow, %.3f to %.3f fast" \
  $top_late_min $top_late_max $top_early_min $top_early_max]

# datapath reset tree: depth, arrivals at the reset pins and the worst recovery
if {[info exists RESET_SOURCE]} {
  set source_pin [get_pins $RESET_SOURCE/X]
  set depth 0
  set front [list [list [[$block findInst $RESET_SOURCE] findITerm X] 0]]
  set arrivals {}
  while {[llength $front] > 0} {
    lassign [lindex $front 0] driver level
    set front [lrange $front 1 end]
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend front [list [$inst findITerm X] [expr {$level + 1}]]
      } else {
        set depth [expr {max($depth, $level)}]
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  lassign [arrival_figures $arrivals] reset_min reset_max
  set worst_recovery [get_property [lindex [find_timing_paths -through $source_pin -path_delay max] 0] slack]
  puts $report [format "datapath reset: %d pins, %d buffer levels, arrival %.3f to %.3f ns slow (spread %.3f), worst recovery or setup slack %.3f ns" \
    [llength $arrivals] $depth $reset_min $reset_max [expr {$reset_max - $reset_min}] $worst_recovery]
}
close $report

# the chip counts this level's own spread of arrivals from its clock pin
set figures [open $::env(RESULTS)/final/clock.tcl w]
puts $figures [format "set PARTITION_LATENCY(slow) {%.4f %.4f}" [expr {$top_late_min - $port_late}] [expr {$top_late_max - $port_late}]]
puts $figures [format "set PARTITION_LATENCY(fast) {%.4f %.4f}" [expr {$top_early_min - $port_early}] [expr {$top_early_max - $port_early}]]
close $figures
