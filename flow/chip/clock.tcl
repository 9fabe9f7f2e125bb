# The clk pad sits at the south-west corner and the partition's clock pin faces
# it, while most sinks lie in the bands between the SRAM rows, up to 3 mm away.
# One tree over all of them sent even the sinks beside the pad through the middle
# of the die. Here the pad drives a root buffer, the root drives one branch per
# region, and each branch runs as a chain of large buffers along the channels
# (east along the core's south edge, up the channel between the partition and
# the first SRAM column, then east into its band) to a tap at the middle of its
# region's sinks. The tree builder works below each tap. Delay is then added at
# the start of each early branch until every region's mean arrival matches the
# latest one, the partition counting its own tree from its Liberty view.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]
set halo [expr {round($MACRO_HALO * $dbu)}]

# regions from the floorplan: the partition's edges, the SRAM columns and the gaps between SRAM rows
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $SRAM} {
    lappend srams $inst
  } elseif {$master eq $PARTITION_MASTER} {
    set partition $inst
  }
}
set partition_box [$partition getBBox]
set core [$block getCoreArea]
set column_a [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set column_b [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set channel_x [expr {([$partition_box xMax] + $column_a) / 2}]
set column_a_srams [lsort -integer -index 1 [lmap inst $srams {
  if {[[$inst getBBox] xMin] != $column_a} continue
  list $inst [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set band_edges {}
foreach {lower upper} {1 2 3 4} {
  lappend band_edges [expr {([lindex $column_a_srams $lower 2] + [lindex $column_a_srams $upper 1]) / 2}]
}
lassign $band_edges band_1_top band_2_top
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set regions [list \
  south_west [list $x0 $y0 $channel_x [$partition_box yMin]] \
  west [list $x0 [$partition_box yMin] $channel_x $y1] \
  band_1 [list $channel_x $y0 $x1 $band_1_top] \
  band_2_a [list $channel_x $band_1_top $column_b $band_2_top] \
  band_2_b [list $column_b $band_1_top $x1 $band_2_top] \
  band_3_a [list $channel_x $band_2_top $column_b $y1] \
  band_3_b [list $column_b $band_2_top $x1 $y1]]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      return $name
    }
  }
  return south_west
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a new buffer at a place, joining the unit group whose region holds the place
proc clock_cell {name master x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return $inst
      }
    }
  }
  return $inst
}

proc clock_net {name driver} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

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
  } else {
    dict lappend loads [region_of {*}[center $inst]] $iterm
  }
}

# root beside the pad
set root_y [expr {$y0 + $row}]
set root [clock_cell clock_root $CLOCK_TRUNK_CELL $pad_x $root_y]
[$root findITerm A] connect $pad_net
set root_net [clock_net clock_root_net $root]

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
  if {$region ni {south_west partition}} {
    lappend points [list $channel_x $root_y] [list $channel_x $tap_y]
  }
  lappend points [list $tap_x $tap_y]
  set step [expr {round($CLOCK_REPEATER_DISTANCE * $dbu)}]
  set places [list [list $pad_x $root_y]]
  set travelled 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from fx fy
    lassign $to tx ty
    set length [expr {abs($tx - $fx) + abs($ty - $fy)}]
    while {$travelled + $step < $length} {
      incr travelled $step
      set fraction [expr {double($travelled) / $length}]
      lappend places [list [expr {$fx + ($tx - $fx) * $fraction}] [expr {$fy + ($ty - $fy) * $fraction}]]
    }
    set travelled [expr {$travelled - $length}]
  }
  set driver_net $root_net
  set index 0
  foreach place $places {
    set repeater [clock_cell clock_branch_${region}_$index $CLOCK_TRUNK_CELL {*}$place]
    [$repeater findITerm A] connect $driver_net
    set driver_net [clock_net clock_branch_${region}_${index}_net $repeater]
    incr index
  }
  [$tap findITerm A] connect $driver_net
  dict set taps $region [list $tap [llength $places]]
  puts [format "clock: %s, %d sinks, tap at (%.0f, %.0f), %d repeaters" $region [llength $iterms] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $places]]
}
detailed_placement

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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $CTS_BUF_LIST \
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

proc region_means {} {
  global PARTITION_LATENCY partition
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set arrival [get_property $pin arrival_max_rise]
    if {$inst eq $partition} {
      set region partition
      set arrival [expr {$arrival + ([::tcl::mathop::+ {*}$PARTITION_LATENCY(slow)] / 2.0)}]
    } else {
      set region [region_of {*}[center $inst]]
    }
    dict lappend sums $region $arrival
  }
  set means [dict create]
  dict for {region values} $sums {
    dict set means $region [list [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

proc report_means {title means} {
  dict for {region figures} $means {
    puts [format "clock %s: %-10s mean %.3f ns, %.3f to %.3f ns" $title $region {*}$figures]
  }
}

# delay cells at the start of each early branch, one at a time, until the
# region is within a tolerance of the latest mean
set means [region_means]
report_means "before balance" $means
set target [tcl::mathfunc::max {*}[lmap {region figures} $means {lindex $figures 0}]]
set added 0
dict for {region figures} $means {
  set head [$block findInst clock_branch_${region}_0]
  set count 0
  while {[lindex [dict get [region_means] $region] 0] < $target - $CLOCK_BALANCE_TOLERANCE && $count < 40} {
    set gap [expr {$target - [lindex [dict get [region_means] $region] 0]}]
    set master [expr {$gap > 0.5 ? $CLOCK_DELAY_CELL : $CLOCK_TRIM_CELL}]
    set input [[$head findITerm A] getNet]
    set delay [clock_cell clock_delay_${region}_$count $master {*}[center $head]]
    [$delay findITerm A] connect $input
    [$head findITerm A] disconnect
    [$head findITerm A] connect [clock_net clock_delay_${region}_${count}_net $delay]
    estimate_parasitics -placement
    incr count
    incr added
  }
}
detailed_placement
estimate_parasitics -placement
report_means "after balance" [region_means]
puts "clock: $added delay cells at the branches' starts"
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
