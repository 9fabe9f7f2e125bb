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

# Delay cells go in at the start of each early branch, one at a time, until the
# region is within the tolerance of the latest mean. The caller sets the
# parasitics: estimated at the tree, extracted once routed.
proc balance_regions {title refresh} {
  global block CLOCK_DELAY_CELL CLOCK_TRIM_CELL CLOCK_BALANCE_TOLERANCE
  set means [region_means]
  report_means "$title, before" $means
  set target [tcl::mathfunc::max {*}[lmap {region figures} $means {lindex $figures 0}]]
  set added 0
  dict for {region figures} $means {
    set head [$block findInst clock_branch_${region}_0]
    if {$head eq "NULL"} {
      continue
    }
    set count 0
    while {$count < 40} {
      set gap [expr {$target - [lindex [dict get [region_means] $region] 0]}]
      if {$gap < $CLOCK_BALANCE_TOLERANCE} {
        break
      }
      set master [expr {$gap > 0.5 ? $CLOCK_DELAY_CELL : $CLOCK_TRIM_CELL}]
      set input [[$head findITerm A] getNet]
      set name clock_delay_${region}_$title
      set index 0
      while {[$block findInst ${name}_$index] ne "NULL"} {
        incr index
      }
      set delay [clock_cell ${name}_$index $master {*}[center $head]]
      [$delay findITerm A] connect $input
      [$head findITerm A] disconnect
      [$head findITerm A] connect [clock_net ${name}_${index}_net $delay]
      eval $refresh
      incr count
      incr added
    }
  }
  return $added
}
