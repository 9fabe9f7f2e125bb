set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [expr {round(3.78 * $dbu)}]

# the level's regions of sinks: region_of and, at the chip, the partition
set partition NULL
source $::env(FLOW_DIR)/$::env(LEVEL)/regions.tcl

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      return $name
    }
  }
  return [lindex $::regions 0]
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

# Repeaters of CLOCK_TRUNK_CELL along a path of points, the first at its start
# and then one every CLOCK_REPEATER_DISTANCE, each driving the next; returns
# {repeater x y output_net} of each in order.
proc clock_chain {prefix driver_net points} {
  global CLOCK_TRUNK_CELL CLOCK_REPEATER_DISTANCE dbu
  set step [expr {round($CLOCK_REPEATER_DISTANCE * $dbu)}]
  set places [list [lindex $points 0]]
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
  set chain {}
  set index 0
  foreach place $places {
    set repeater [clock_cell ${prefix}_$index $CLOCK_TRUNK_CELL {*}$place]
    [$repeater findITerm A] connect $driver_net
    set driver_net [clock_net ${prefix}_${index}_net $repeater]
    lappend chain [list $repeater {*}$place $driver_net]
    incr index
  }
  return $chain
}

proc region_means {} {
  global PARTITION_LATENCY partition
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set arrival [get_property $pin arrival_max_rise]
    if {$inst eq $partition && [info exists PARTITION_LATENCY(slow)]} {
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

# Delay cells go in at the start of the earliest branch, one at a time, until
# every region is within half the tolerance of the mean of the region latest at
# the start, or no cell brings it closer. The means are taken again after each cell, because a cell in front of
# one branch also takes load off the net that the others share. A region that a
# cell took past that mean gets no more, or the regions would chase each other
# upwards by a trim cell's delay, which is twice the tolerance. The caller sets
# the parasitics, estimated at the tree and extracted once routed, and may aim
# short of the latest mean where the estimate is known to run late.
proc balance_regions {title refresh {shortfall 0.0}} {
  global block CLOCK_DELAY_CELL CLOCK_TRIM_CELLS CLOCK_BALANCE_TOLERANCE
  set means [region_means]
  report_means "$title, before" $means
  set latest [lindex [lsort -real -decreasing -stride 2 -index {1 0} $means] 0]
  set done [list $latest]
  set added 0
  while {$added < 60} {
    set target [expr {[lindex [dict get $means $latest] 0] - $shortfall}]
    set earliest {}
    dict for {region figures} $means {
      set head [$block findInst clock_branch_${region}_0]
      if {$head eq "NULL"} {
        set head [$block findInst clock_tap_$region]
      }
      set gap [expr {$target - [lindex $figures 0]}]
      if {$head ne "NULL" && $region ni $done && $gap >= $CLOCK_BALANCE_TOLERANCE / 2 &&
          ($earliest eq "" || $gap > [lindex $earliest 2])} {
        set earliest [list $region $head $gap]
      }
    }
    if {$earliest eq ""} {
      break
    }
    lassign $earliest region head gap

    # each cell that the gap allows is tried, and the one that leaves the region
    # nearest the mean stays if it brings the region closer than it was
    set masters [expr {$gap > 0.5 ? [concat $CLOCK_DELAY_CELL $CLOCK_TRIM_CELLS] : $CLOCK_TRIM_CELLS}]
    set best {}
    foreach master $masters {
      set input [[$head findITerm A] getNet]
      set delay [clock_cell clock_delay_trial $master {*}[center $head]]
      [$delay findITerm A] connect $input
      [$head findITerm A] disconnect
      set delay_net [clock_net clock_delay_trial_net $delay]
      [$head findITerm A] connect $delay_net
      eval $refresh
      set trial [region_means]
      set after [expr {[lindex [dict get $trial $latest] 0] - $shortfall - [lindex [dict get $trial $region] 0]}]
      if {abs($after) < $gap && ($best eq "" || abs($after) < abs([lindex $best 1]))} {
        set best [list $master $after]
      }
      [$head findITerm A] disconnect
      [$head findITerm A] connect $input
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    if {$best eq ""} {
      eval $refresh
      lappend done $region
      puts [format "clock %s: %s left %.3f ns early, no cell brings it closer" $title $region $gap]
      continue
    }
    set placed [lindex $best 0]
    set input [[$head findITerm A] getNet]
    set name clock_delay_${region}_$title
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
      incr index
    }
    set delay [clock_cell ${name}_$index $placed {*}[center $head]]
    [$delay findITerm A] connect $input
    [$head findITerm A] disconnect
    [$head findITerm A] connect [clock_net ${name}_${index}_net $delay]
    eval $refresh
    set means [region_means]
    puts [format "clock %s: %s %s, %.3f ns early before it" $title $region $placed $gap]
    incr added
  }
  return $added
}

# The tree builder takes the largest buffer of its list for most cells, leaves included, though a
# leaf drives at most a cluster of eight clock pins nearby. Leaves of CTS_LEAF_SIZES are set to
# CTS_LEAF_BUF, which keeps the slew at the pins well within the limit; the levels above keep
# their size, so insertion barely moves. A leaf is a tree cell that drives no buffer.
proc resize_leaves {} {
  global block CTS_LEAF_BUF CTS_LEAF_SIZES
  set leaf_master [[ord::get_db] findMaster $CTS_LEAF_BUF]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ni $CTS_LEAF_SIZES} {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      $inst swapMaster $leaf_master
      incr resized
    }
  }
  puts "clock: $resized leaf buffers resized to $CTS_LEAF_BUF"
}
