# The clk pad sits at the south-west corner and the partition's clock pin faces
# it, while most sinks lie in the bands between the SRAM rows, up to 3 mm away.
# One tree over all of them sent even the sinks beside the pad through the middle
# of the die. Here the pad drives a root buffer, the root drives one branch per
# region, and each branch runs as a chain of large buffers along the channels
# (east along the core's south edge, up the channel between the partition and
# the first SRAM column, then east into its band) to a tap at the middle of its
# region's sinks. The tree builder works below each tap. Delay is then added at
# the start of each early branch until every region's mean arrival matches the
# latest one, the partition counting its own tree from its Liberty view. The
# test inputs of the clock muxes get a branch of their own, without delay, so
# that in shift mode the clock reaches the port registers of the divided and
# interface domains near the time it reaches the others.
source $::env(FLOW_DIR)/lib/clock_branches.tcl

# the pad's clock net and its loads by region
set pad [[[lindex [[[$block findBTerm $CLOCK_PORT] getNet] getITerms] 0] getInst] getName]
set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
set pad_x [lindex [center [$block findInst $pad]] 0]
set loads [dict create]
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$inst eq $partition} {
    dict lappend loads partition $iterm
  } elseif {[lsearch -exact $CLOCK_TEST_MUXES [$inst getName]] >= 0} {
    dict lappend loads test $iterm
  } else {
    dict lappend loads [region_of {*}[center $inst]] $iterm
  }
}

# two roots beside the pad, for the near and the far branches, within the fanout limit of 8
set root_y [expr {$y0 + $row}]
foreach {kind regions_served} $CLOCK_ROOTS {
  set root [clock_cell clock_root_$kind $CLOCK_TRUNK_CELL $pad_x $root_y]
  [$root findITerm A] connect $pad_net
  set net [clock_net clock_root_${kind}_net $root]
  foreach region $regions_served {
    set root_net($region) $net
  }
}

# taps at the middle of their sinks, the partition's at its clock pin
set taps [dict create]
dict for {region iterms} $loads {
  if {$region eq "partition"} {
    set pin_box [[lindex $iterms 0] getBBox]
    set tap_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set tap_y [expr {[$partition_box yMin] - $halo - 2 * $row}]
  } else {
    set tap_x 0
    set tap_y 0
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      incr tap_x $x
      incr tap_y $y
    }
    set tap_x [expr {$tap_x / [llength $iterms]}]
    set tap_y [expr {$tap_y / [llength $iterms]}]
  }
  set tap [clock_cell clock_tap_$region $CLOCK_TRUNK_CELL $tap_x $tap_y]
  set tap_net [clock_net clock_tap_${region}_net $tap]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }

  # the branch: east along the south edge, north up the channel, east into the band
  set points [list [list $pad_x $root_y]]
  if {$region ni {south_west partition test}} {
    lappend points [list $channel_x $root_y] [list $channel_x $tap_y]
  }
  lappend points [list $tap_x $tap_y]
  set chain [clock_chain clock_branch_$region $root_net($region) $points]
  [$tap findITerm A] connect [lindex $chain end 3]
  dict set taps $region [list $tap [llength $chain]]
  puts [format "clock: %s, %d sinks, tap at (%.0f, %.0f), %d repeaters" $region [llength $iterms] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $chain]]
}
detailed_placement
global_connect

# the tree builder works below the taps: for it alone, each tap is a clock of its
# own, and the divided clocks start at their muxes
set period [get_property [get_clocks core_clk] period]
foreach clock {smp_clk out_clk smp_div_clk out_div_clk} {
  delete_generated_clock [get_clocks $clock]
}
delete_clock [get_clocks core_clk]
dict for {region tap} $taps {
  if {$region ne "partition"} {
    create_clock -name tap_$region -period $period [get_pins clock_tap_$region/X]
  }
}
create_clock -name tap_smp -period [expr {6 * $period}] [get_pins $SMP_CLOCK_MUX/X]
create_clock -name tap_out -period [expr {4 * $period}] [get_pins $OUT_CLOCK_MUX/X]
clock_tree_synthesis -root_buf $CTS_ROOT_BUF -buf_list $CTS_BUF_LIST \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -max_skew $CTS_MAX_SKEW
delete_clock [get_clocks tap_*]

# back to the design's clocks to balance the regions' mean arrivals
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
puts "clock: $added delay cells at the branches' starts"
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
