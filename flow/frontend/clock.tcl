# The clock pin sits at the south end of a strip 2 mm long. A root buffer at the
# pin drives a trunk of large buffers north along the middle of the strip, and
# each band's tap, at the middle of its sinks, hangs on the trunk net nearest
# below it. The tree builder works below the taps. Delay is then added in front
# of the early bands' taps until every band's mean arrival matches the latest.
source $::env(FLOW_DIR)/lib/clock_branches.tcl

source $::env(FLOW_DIR)/lib/gate_merge.tcl

# the pin's loads by band
set pin [$block findBTerm $CLOCK_PORT]
set pin_net [$pin getNet]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set loads [dict create]
foreach iterm [$pin_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend loads [region_of {*}[center [$iterm getInst]]] $iterm
  }
}

# taps at the middle of their sinks
set taps [dict create]
foreach {region box} $regions {
  if {![dict exists $loads $region]} {
    continue
  }
  set iterms [dict get $loads $region]
  set tap_x 0
  set tap_y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    incr tap_x $x
    incr tap_y $y
  }
  set tap_x [expr {$tap_x / [llength $iterms]}]
  set tap_y [expr {$tap_y / [llength $iterms]}]
  set tap [clock_cell clock_tap_$region $CLOCK_TRUNK_CELL $tap_x $tap_y]
  set tap_net [clock_net clock_tap_${region}_net $tap]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set taps $region [list $tap $tap_y [llength $iterms]]
}

# the trunk: from the pin to the middle of the strip, then north to the last tap
set trunk_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {[$core yMin] + $row}]
set last_y [tcl::mathfunc::max {*}[lmap {region tap} $taps {lindex $tap 1}]]
set trunk [clock_chain clock_trunk $pin_net [list [list $pin_x $root_y] [list $trunk_x $root_y] [list $trunk_x $last_y]]]
dict for {region tap} $taps {
  lassign $tap inst tap_y sinks
  set feed [lindex $trunk 0]
  foreach repeater $trunk {
    if {[lindex $repeater 2] <= $tap_y} {
      set feed $repeater
    }
  }
  [$inst findITerm A] connect [lindex $feed 3]
  puts [format "clock: %s, %d sinks, tap at y %.0f on %s" $region $sinks [expr {$tap_y / double($dbu)}] \
    [[lindex $feed 0] getName]]
}
detailed_placement
global_connect

# the tree builder works below the taps: for it alone, each tap is a clock of its own
set period [get_property [get_clocks core_clk] period]
delete_clock [get_clocks core_clk]
dict for {region tap} $taps {
  create_clock -name tap_$region -period $period [get_pins clock_tap_$region/X]
}
clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -max_skew $CTS_MAX_SKEW
delete_clock [get_clocks tap_*]

# the tree builder puts a root buffer of its own right behind each tap, a stage
# that only adds delay, so the tap takes over its loads
dict for {region tap} $taps {
  set tap_net [[[lindex $tap 0] findITerm X] getNet]
  set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$root getMaster] getName]]} {
    continue
  }
  set root_net [[$root findITerm X] getNet]
  if {[llength [$root_net getITerms]] > $CTS_CLUSTER_SIZE + 1} {
    continue
  }
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}
detailed_placement

resize_leaves
detailed_placement

# back to the design's clock to balance the bands' mean arrivals
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set added [balance_regions tree {estimate_parasitics -placement} $CLOCK_TREE_SHORTFALL]
detailed_placement
estimate_parasitics -placement
report_means "tree, after" [region_means]
puts "clock: $added delay cells in front of the taps"
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
