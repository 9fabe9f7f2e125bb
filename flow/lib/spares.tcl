# Islands are fixed in place, or legalization pushes them out of their tiles,
# and their gates and ties are kept from repair. The flip-flops stay free of
# that protection, because the tree builder stops on a protected flip-flop.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_um {value} {
  return [expr {$value / double($::dbu)}]
}

# rows by their lower edge, each a list of x spans
set spare_rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $spare_rows]]

# blocked boxes: macros and partitions with their halo, and placement blockages;
# the channels under a partial blockage are left out too, because a fixed cell
# under any blockage fails the placement check
set halo [expr {[info exists MACRO_HALO] ? round($MACRO_HALO * $dbu) : 0}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the orientation of the row at y whose span holds x0 to x1, or "" if none
proc spare_row_at {y x0 x1} {
  global spare_rows
  if {![dict exists $spare_rows $y]} {
    return ""
  }
  foreach span [dict get $spare_rows $y] {
    lassign $span sx0 sx1 orient
    if {$x0 >= $sx0 && $x1 <= $sx1} {
      return $orient
    }
  }
  return ""
}

proc spare_free {x0 y0 x1 y1} {
  global blocked row_height
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    if {[spare_row_at $y $x0 $x1] eq ""} {
      return 0
    }
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# the island's cells: flip-flops in the lower row, gates and ties in the upper one
set spare_flops {}
set spare_gates {}
foreach {role master} $SPARE_MIX {
  if {[lsearch -exact [dict values $SCAN_FLOPS] $master] >= 0} {
    lappend spare_flops $role $master
  } else {
    lappend spare_gates $role $master
  }
}
set tie_master [$db findMaster $SPARE_TIE]
set gate_inputs 0
foreach {role master} $spare_gates {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr gate_inputs
    }
  }
}
set tie_loads [expr {$gate_inputs + [llength $spare_flops] / 2}]
set tie_count [expr {int(ceil($tie_loads / double($SPARE_TIE_FANOUT)))}]
set row_widths {0 0}
foreach {role master} $spare_flops {
  lset row_widths 0 [expr {[lindex $row_widths 0] + [[$db findMaster $master] getWidth]}]
}
foreach {role master} $spare_gates {
  lset row_widths 1 [expr {[lindex $row_widths 1] + [[$db findMaster $master] getWidth]}]
}
lset row_widths 1 [expr {[lindex $row_widths 1] + $tie_count * [$tie_master getWidth]}]
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_height [expr {2 * $row_height}]

# the nets that spare flip-flops join
source $::env(FLOW_DIR)/lib/scan_objects.tcl
set clock_net [scan_net $block $SPARE_CLOCK]
set reset_net [scan_net $block $SPARE_RESET]
set scan_enable [scan_net $block $SCAN_ENABLE]

# the grid over the core
set core [$block getCoreArea]
set pitch [expr {round($SPARE_PITCH * $dbu)}]
set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / double($pitch)))}]
set rows [expr {max(1, round(([$core yMax] - [$core yMin]) / double($pitch)))}]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set step_x [expr {4 * $site_width}]

set report [open $::env(RESULTS)/spares.rpt w]
puts $report "# spare islands: grid of $columns x $rows tiles of [format %.1f [spare_um $tile_width]] x [format %.1f [spare_um $tile_height]] um"
puts $report "# island column row x_um y_um"
set islands 0
set spare_cells 0
set spare_area 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set tx0 [expr {round([$core xMin] + $column * $tile_width)}]
    set ty0 [expr {round([$core yMin] + $row * $tile_height)}]
    set tx1 [expr {round([$core xMin] + ($column + 1) * $tile_width)}]
    set ty1 [expr {round([$core yMin] + ($row + 1) * $tile_height)}]
    set cx [expr {($tx0 + $tx1) / 2.0}]
    set cy [expr {($ty0 + $ty1) / 2.0}]

    # the free place nearest the tile's centre, on the row and site grid
    set best {}
    set best_distance {}
    foreach y $row_bottoms {
      if {$y < $ty0 || $y + $island_height > $ty1} {
        continue
      }
      set first [expr {[$core xMin] + int(ceil(($tx0 - [$core xMin]) / double($step_x))) * $step_x}]
      for {set x $first} {$x + $island_width <= $tx1} {incr x $step_x} {
        set distance [expr {abs($x + $island_width / 2.0 - $cx) + abs($y + $island_height / 2.0 - $cy)}]
        if {$best_distance ne "" && $distance >= $best_distance} {
          continue
        }
        if {[spare_free $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x y
    set island spare_c${column}_r${row}
    incr islands
    puts $report [format "%s %d %d %.2f %.2f" $island $column $row [spare_um $x] [spare_um $y]]

    # cells in two rows, flip-flops below, each row's own orientation
    set made {}
    set places [list [list $spare_flops $y] [list $spare_gates [expr {$y + $row_height}]]]
    foreach place $places {
      lassign $place cells cell_y
      set orient [spare_row_at $cell_y $x [expr {$x + $island_width}]]
      set cell_x $x
      foreach {role master} $cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${island}_$role]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus LOCKED
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
        dict set made $role $inst
      }
      if {$cell_y != $y} {
        for {set index 0} {$index < $tie_count} {incr index} {
          set inst [odb::dbInst_create $block $tie_master ${island}_tie_$index]
          $inst setOrient $orient
          $inst setLocation $cell_x $cell_y
          $inst setPlacementStatus LOCKED
          set cell_x [expr {$cell_x + [$tie_master getWidth]}]
          dict set made tie_$index $inst
        }
      }
    }

    # tie loads: D of each flip-flop and every gate input
    set loads {}
    foreach {role master} $spare_flops {
      set inst [dict get $made $role]
      lappend loads [$inst findITerm D]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $reset_net
      [$inst findITerm SCE] connect $scan_enable
    }
    foreach {role master} $spare_gates {
      set inst [dict get $made $role]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
      set tie [dict get $made tie_$index]
      set net [odb::dbNet_create $block ${island}_tie_${index}_net]
      [$tie findITerm L_LO] connect $net
      set share [expr {int(ceil([llength $loads] / double($tie_count - $index)))}]
      foreach iterm [lrange $loads 0 [expr {$share - 1}]] {
        $iterm connect $net
      }
      set loads [lrange $loads $share end]
    }

    # gates and ties are protected once joined
    foreach {role master} $spare_gates {
      [dict get $made $role] setDoNotTouch 1
    }
    for {set index 0} {$index < $tie_count} {incr index} {
      [dict get $made tie_$index] setDoNotTouch 1
      [[[dict get $made tie_$index] findITerm L_LO] getNet] setDoNotTouch 1
    }
    dict for {role inst} $made {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_cells
    }
  }
}

# utilization after global placement with and without this level's spares, counted as the
# floorplan counts it: the standard cells, the SRAMs and, at the chip, the
# partition's cells over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || ([$master getType] eq "BLOCK" && [$master getName] ne $PARTITION_MASTER)} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[info exists FRONTEND_CELL_AREA]} {
  set cell_area [expr {$cell_area + $FRONTEND_CELL_AREA}]
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
set summary [format "spares: %d islands, %d cells, %.0f um2 (%.3f%% of the core); utilization after global placement %.2f%% without and %.2f%% with them" \
  $islands $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}] \
  [expr {100.0 * ($cell_area - $spare_area) / $core_area}] [expr {100.0 * $cell_area / $core_area}]]
puts $report "# $summary"
puts $report [format "figure spare_islands %d" $islands]
puts $report [format "figure spare_cells %d" $spare_cells]
puts $report [format "figure spare_area_um2 %.1f" $spare_area]
puts $report [format "figure core_area_um2 %.1f" $core_area]
puts $report [format "figure cell_area_um2 %.1f" $cell_area]
close $report
puts $summary
global_connect
