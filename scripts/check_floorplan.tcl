foreach name {NETLIST SDC_FILE} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
foreach name {PLATFORM_DIR BUILD_DIR FLOW_DIR} default [list $::env(FLOW_HOME)/platforms/ihp-sg13g2 build flow] {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set report [open $::env(CHECK_REPORT) w]
set failures 0
proc result {ok text} {
  global report failures
  set line "[expr {$ok ? {pass} : {FAIL}}] $text"
  puts $report $line
  puts $line
  if {!$ok} {
    incr failures
  }
}
proc figure {name value} {
  global report
  puts $report "figure $name $value"
  puts "figure $name $value"
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

# partition figures for the chip
if {$level eq "chip"} {
  set frontend_report [open $::env(FRONTEND_REPORT)]
  foreach line [split [read $frontend_report] \n] {
    if {[lindex $line 0] eq "figure"} {
      set frontend([lindex $line 1]) [lindex $line 2]
    }
  }
  close $frontend_report
}

# frozen outline, as the specification gives it (Floorplan), in um
set frozen_outline {
  frontend {die {0 0 415.68 2018.52}}
  chip {die {0 0 3027 3027} core {400.32 400.68 2626.56 2623.32} partition {440.64 532.98 856.32 2551.50}}
}
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [um $value]}]
}
proc same_box {built frozen} {
  foreach a $built b $frozen {
    if {abs($a - $b) > 0.001} {
      return 0
    }
  }
  return 1
}
set outline [dict get $frozen_outline $level]
set built [box_um [$block getDieArea]]
result [same_box $built [dict get $outline die]] "die $built (frozen: [dict get $outline die])"
if {$level eq "chip"} {
  set built [box_um [$block getCoreArea]]
  result [same_box $built [dict get $outline core]] "core $built (frozen: [dict get $outline core])"
  set built {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecd_frontend"} {
      set built [box_um [$inst getBBox]]
    }
  }
  result [same_box $built [dict get $outline partition]] "partition $built (frozen: [dict get $outline partition])"
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    if {[$master getName] ne "ecd_frontend"} {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set flat_area [expr {$cell_area + $macro_area}]
if {$level eq "chip"} {
  set flat_area [expr {$flat_area + $frontend(cell_area_um2)}]
}
set utilization [expr {100.0 * $flat_area / $core_area}]
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f $utilization]
result [expr {$utilization >= $CORE_UTILIZATION - 5 && $utilization <= $CORE_UTILIZATION + 12}] \
  [format "utilization %.1f%% against a start of %d%%, with up to 12 points for repair" $utilization $CORE_UTILIZATION]

# macros: orientation, grid, keep-outs
set grid [$tech getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set allowed [expr {[[$macro getMaster] getName] eq "ecd_frontend" ? {R0} : {R0 MX}}]
  result [expr {[lsearch -exact $allowed $orient] >= 0}] "macro $name is $orient (allowed: $allowed)"
  lassign [$macro getLocation] x y
  result [expr {$x % $grid == 0 && $y % $grid == 0}] "macro $name on the manufacturing grid"
  set box [$macro getBBox]
  set halo [expr {round($MACRO_HALO * $dbu)}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "macro $name keeps $MACRO_HALO um clear: $intruders cells inside"
}
if {[llength $macros] == 0} {
  result 1 "no macros at this level"
}

# regions apart from each other, and each group's cells inside its region
set boundaries {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boundaries [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set overlaps 0
foreach first $boundaries {
  foreach second $boundaries {
    lassign $first name_a ax1 ay1 ax2 ay2
    lassign $second name_b bx1 by1 bx2 by2
    if {$name_a < $name_b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      incr overlaps
      puts $report "  regions overlap: $name_a $name_b"
    }
  }
}
result [expr {$overlaps == 0}] "[llength $boundaries] region boxes, none overlapping: $overlaps overlaps"
set outside 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst [$group getInsts] {
    set cell_box [$inst getBBox]
    set inside 0
    foreach box [$region getBoundaries] {
      if {[$cell_box xMin] >= [$box xMin] && [$cell_box xMax] <= [$box xMax]
          && [$cell_box yMin] >= [$box yMin] && [$cell_box yMax] <= [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
}
result [expr {$outside == 0}] "every grouped cell inside its region: $outside are not"

# sides of pins or pads
proc side_of {box} {
  set die [$::block getDieArea]
  set distances [list \
    [expr {[$box yMin] - [$die yMin]}] south \
    [expr {[$die yMax] - [$box yMax]}] north \
    [expr {[$box xMin] - [$die xMin]}] west \
    [expr {[$die xMax] - [$box xMax]}] east]
  return [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
}
if {$level eq "frontend"} {
  set names {bottom south top north left west right east}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set port [$bterm getName]
    set expected ""
    foreach {side patterns} $PIN_SIDES {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $port]} {
          set expected [dict get $names $side]
        }
      }
    }
    set pin [lindex [$bterm getBPins] 0]
    set actual [side_of [$pin getBBox]]
    result [expr {$expected eq $actual}] "pin $port on the $actual edge (expected: $expected)"
  }
} else {
  foreach {side entries} $PAD_SIDES {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_IOPad* $master] || [side_of [$inst getBBox]] ne $side} {
        continue
      }
      set kind [lindex [dict keys [dict filter $SUPPLY_PADS value $master]] 0]
      if {$kind eq ""} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] eq "pad"} {
            set kind [[lindex [[$iterm getNet] getBTerms] 0] getName]
          }
        }
      }
      lassign [$inst getLocation] x y
      lappend found [list [expr {$side in {south north} ? $x : $y}] $kind]
    }
    set order [lmap pad [lsort -integer -index 0 $found] {lindex $pad 1}]
    result [expr {$order eq $entries}] "pads on the $side side in order: $order"
  }
}

# nets behind buffers and inverters, with the count of inversions modulo 2
proc buffer_tree {root} {
  set tree [dict create $root 0]
  set front [list $root]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set out [[$inst findITerm X] getNet]
        set parity [dict get $tree $net]
      } elseif {[string match sg13g2_inv_* $master]} {
        set out [[$inst findITerm Y] getNet]
        set parity [expr {1 - [dict get $tree $net]}]
      } else {
        continue
      }
      if {$out ne "NULL" && ![dict exists $tree $out]} {
        dict set tree $out $parity
        lappend front $out
      }
    }
  }
  return $tree
}

# scan chains
proc chain_start {spec} {
  lassign $spec kind name pin
  switch $kind {
    port {
      return [[$::block findBTerm $name] getNet]
    }
    pad {
      set pad [[lindex [[[$::block findBTerm $name] getNet] getITerms] 0] getInst]
      return [[$pad findITerm $pin] getNet]
    }
    master {
      foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $name} {
          return [[$inst findITerm $pin] getNet]
        }
      }
    }
    inst {
      foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
          return [[$inst findITerm $pin] getNet]
        }
      }
    }
  }
}
set scan_masters [dict values $SCAN_FLOPS]
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set net [chain_start [lindex $SCAN_SOURCES $chain]]
  set sink_net [chain_start [lindex $SCAN_SINKS $chain]]
  set length 0
  set last ""
  set seen [dict create]
  while {1} {
    # the next link may sit behind buffers or pairs of inverters that repair added
    set next ""
    set reached_sink 0
    set front [list [list $net 0]]
    set visited [dict create]
    while {[llength $front] > 0} {
      lassign [lindex $front 0] link inversions
      set front [lrange $front 1 end]
      if {[dict exists $visited $link]} {
        continue
      }
      dict set visited $link 1
      if {$link eq $sink_net && $inversions % 2 == 0} {
        set reached_sink 1
      }
      foreach iterm [$link getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $scan_masters $master] >= 0 && $inversions % 2 == 0} {
          set next $inst
        } elseif {[string match sg13g2_buf_* $master]} {
          lappend front [list [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
          lappend front [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    if {$reached_sink || $next eq "" || [dict exists $seen $next]} {
      break
    }
    dict set seen $next 1
    incr length
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  if {$reached_sink} {
    foreach flop [dict keys $seen] {
      dict set chained $flop $chain
    }
  }
  result [expr {$reached_sink && $length > 0}] "chain $chain reaches its scan output through $length flops"
  result [expr {![string match $SYNCHRONIZER_FIRST_STAGE $last]}] "chain $chain ends on $last, no synchronizer first stage"
  if {$level eq "chip"} {
    set entry [buffer_tree [chain_start [list pad "scan_in\[$chain\]" p2c]]]
    set partition_input [chain_start [list master ecd_frontend "scan_in\[$chain\]"]]
    result [expr {[dict exists $entry $partition_input] && [dict get $entry $partition_input] == 0}] \
      "chain $chain enters the partition from scan_in\[$chain\]"
    incr length $frontend(chain_$chain)
  }
  figure chain_$chain $length
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {[llength $lengths] == $SCAN_CHAINS && $longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] \
  "$SCAN_CHAINS chains of $lengths flops, balanced within 10%"

# scan_en reaches the SCE pins through its buffer tree
set scan_enable [chain_start $SCAN_ENABLE]
set tree [buffer_tree $scan_enable]
set loose 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] >= 0 || [lsearch -exact $SCAN_CLOCK_GATES $master] >= 0} {
    set net [[$inst findITerm SCE] getNet]
    if {![dict exists $tree $net] || [dict get $tree $net] != 0} {
      incr loose
    }
  }
  if {[dict exists $SCAN_FLOPS $master]} {
    incr loose
  }
}
result [expr {$loose == 0}] "every flop is a scan flop and every SCE pin hangs on [$scan_enable getName] ([dict size $tree] nets): $loose do not"

# spare cells
proc listed {names text} {
  result [expr {[llength $names] == 0}] $text
  foreach name [lrange $names 0 4] {
    puts $::report "  $name"
  }
}
set islands [dict create]
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_r(\d+)_(.+)$} [$inst getName] -> column row role]} {
    dict set islands "$column $row" $role $inst
    lappend spare_cells $inst
  }
}
figure spare_islands [dict size $islands]
figure spare_cells [llength $spare_cells]
if {![info exists SPARE_PITCH]} {
  result [expr {[llength $spare_cells] == 0}] "no spare cells at this level"
} else {
  # the island as the mix gives it: flip-flops in one row, gates and ties in the other
  set db [ord::get_db]
  set tie_loads 0
  set row_widths {0 0}
  foreach {role master} $SPARE_MIX {
    set cell [$db findMaster $master]
    set flop [expr {[lsearch -exact $scan_masters $master] >= 0}]
    if {$flop} {
      incr tie_loads
    } else {
      foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          incr tie_loads
        }
      }
    }
    lset row_widths $flop [expr {[lindex $row_widths $flop] + [$cell getWidth]}]
  }
  set tie_count [expr {int(ceil($tie_loads / double($SPARE_TIE_FANOUT)))}]
  set mix [dict create {*}$SPARE_MIX]
  for {set index 0} {$index < $tie_count} {incr index} {
    dict set mix tie_$index $SPARE_TIE
  }
  lset row_widths 0 [expr {[lindex $row_widths 0] + $tie_count * [[$db findMaster $SPARE_TIE] getWidth]}]
  set island_width [tcl::mathfunc::max {*}$row_widths]

  # rows, and boxes no island may overlap: macros and partitions with their halo, placement blockages
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set halo [expr {[info exists MACRO_HALO] ? round($MACRO_HALO * $dbu) : 0}]
  set blocked {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # a free place in a box: two adjacent rows whose common spans, less the blocked boxes, hold the island
  proc spans_and {first second} {
    set common {}
    foreach a $first {
      foreach b $second {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$x0 < $x1} {
          lappend common [list $x0 $x1]
        }
      }
    }
    return $common
  }
  proc free_place {x0 y0 x1 y1} {
    global row_spans row_height blocked island_width site_width core
    dict for {y spans} $row_spans {
      set upper [expr {$y + $row_height}]
      if {$y < $y0 || $y + 2 * $row_height > $y1 || ![dict exists $row_spans $upper]} {
        continue
      }
      set spans [spans_and [spans_and $spans [dict get $row_spans $upper]] [list [list $x0 $x1]]]
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y + 2 * $row_height && $by1 > $y} {
          set spans [concat [spans_and $spans [list [list $x0 $bx0]]] [spans_and $spans [list [list $bx1 $x1]]]]
        }
      }
      foreach span $spans {
        lassign $span start end
        set start [expr {[$core xMin] + int(ceil(($start - [$core xMin]) / double($site_width))) * $site_width}]
        if {$start + $island_width <= $end} {
          return 1
        }
      }
    }
    return 0
  }

  # tiles of the grid and those with a free place
  set pitch [expr {round($SPARE_PITCH * $dbu)}]
  set columns [expr {max(1, round([$core dx] / double($pitch)))}]
  set rows [expr {max(1, round([$core dy] / double($pitch)))}]
  set tiles [dict create]
  set free_tiles {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tile [list \
        [expr {round([$core xMin] + $column * [$core dx] / double($columns))}] \
        [expr {round([$core yMin] + $row * [$core dy] / double($rows))}] \
        [expr {round([$core xMin] + ($column + 1) * [$core dx] / double($columns))}] \
        [expr {round([$core yMin] + ($row + 1) * [$core dy] / double($rows))}]]
      dict set tiles "$column $row" $tile
      if {[free_place {*}$tile]} {
        lappend free_tiles "$column $row"
      }
    }
  }
  set count [dict size $islands]
  result [expr {$count > 0 && $count == [llength $free_tiles]}] \
    "spare islands: $count for [llength $free_tiles] free tiles of $columns x $rows"

  # each island on a free tile of its own, its cells inside the tile, its mix exact
  set misplaced {}
  foreach tile $free_tiles {
    if {![dict exists $islands $tile]} {
      lappend misplaced "spare_c[lindex $tile 0]_r[lindex $tile 1] missing"
    }
  }
  set outside {}
  set wrong_mix {}
  dict for {tile members} $islands {
    set island "spare_c[lindex $tile 0]_r[lindex $tile 1]"
    if {[lsearch -exact $free_tiles $tile] < 0} {
      lappend misplaced "$island on a tile without a free place"
    }
    set tile_box [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {0 0 0 0}}]
    lassign $tile_box tx0 ty0 tx1 ty1
    dict for {role inst} $members {
      set box [$inst getBBox]
      if {[$box xMin] < $tx0 || [$box yMin] < $ty0 || [$box xMax] > $tx1 || [$box yMax] > $ty1} {
        lappend outside [$inst getName]
      }
      set master [[$inst getMaster] getName]
      if {![dict exists $mix $role]} {
        lappend wrong_mix "$island $role is not in the mix"
      } elseif {[dict get $mix $role] ne $master} {
        lappend wrong_mix "$island $role is $master"
      }
    }
    foreach role [dict keys $mix] {
      if {![dict exists $members $role]} {
        lappend wrong_mix "$island has no $role"
      }
    }
  }
  listed $misplaced "spare islands one to a free tile: [llength $misplaced] misplaced"
  listed $outside "spare cells inside their tiles: [llength $outside] are not"
  listed $wrong_mix "spare islands of [dict size $mix] cells as mixed: [llength $wrong_mix] differences"

  # gates: every input tied, every output open
  proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $::SPARE_TIE && [$other isOutputSignal]} {
        return 1
      }
    }
    return 0
  }
  set loose_inputs {}
  set loaded_outputs {}
  set flops {}
  foreach inst $spare_cells {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $master] >= 0} {
      lappend flops $inst
      continue
    }
    if {$master eq $SPARE_TIE} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ![tied $iterm]} {
        lappend loose_inputs "[$inst getName] [[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded_outputs "[$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  listed $loose_inputs "spare gate inputs tied: [llength $loose_inputs] are not"
  listed $loaded_outputs "spare gate outputs open: [llength $loaded_outputs] are not"

  # every tie net of the design within the kit's fanout limit, from the Liberty's default
  set fanout_limit ""
  set liberty [open [lindex $LIB_FILES($SETUP_CORNER) 0]]
  while {$fanout_limit eq "" && [gets $liberty line] >= 0} {
    regexp {default_max_fanout\s*:\s*([0-9.]+)} $line -> fanout_limit
  }
  close $liberty
  set crowded {}
  if {$fanout_limit eq ""} {
    lappend crowded "no default_max_fanout in the Liberty"
  }
  set most 0
  foreach inst $cells {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set most [expr {max($most, $loads)}]
      if {$fanout_limit ne "" && $loads > $fanout_limit} {
        lappend crowded "[$net getName] $loads"
      }
    }
  }
  listed $crowded "tie nets within $fanout_limit loads: [llength $crowded] exceed (most $most)"

  # flip-flops: clock, datapath reset, scan enable, D tied, in a chain
  set clock_net [chain_start $SPARE_CLOCK]
  set reset_tree [buffer_tree [chain_start $SPARE_RESET]]
  set enable_tree [buffer_tree [chain_start $SCAN_ENABLE]]
  foreach name {unclocked unreset unenabled untied unchained} {
    set $name {}
  }
  foreach inst $flops {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK RESET_B SCE} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {[dict get $nets CLK] ne $clock_net} {
      lappend unclocked $name
    }
    set net [dict get $nets RESET_B]
    if {![dict exists $reset_tree $net] || [dict get $reset_tree $net] != 0} {
      lappend unreset $name
    }
    set net [dict get $nets SCE]
    if {![dict exists $enable_tree $net] || [dict get $enable_tree $net] != 0} {
      lappend unenabled $name
    }
    if {[$inst findITerm D] eq "NULL" || ![tied [$inst findITerm D]]} {
      lappend untied $name
    }
    if {![dict exists $chained $inst]} {
      lappend unchained $name
    }
  }
  listed $unclocked "spare flops on clock [$clock_net getName]: [llength $unclocked] are not"
  listed $unreset "spare flops on the datapath reset: [llength $unreset] are not"
  listed $unenabled "spare flops on the scan enable: [llength $unenabled] are not"
  listed $untied "spare flops with D tied: [llength $untied] are not"
  listed $unchained "spare flops in a scan chain: [llength $unchained] are not"

  # no spare cell in a macro's or partition's halo
  set intruders {}
  foreach inst $spare_cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo
          && [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
        lappend intruders "[$inst getName] by [$macro getName]"
      }
    }
  }
  listed $intruders "spare cells clear of macro halos: [llength $intruders] inside"
}

# routing layers
set top_signal [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
result [expr {$top_signal <= [[$tech findLayer Metal5] getRoutingLevel]}] "signals route up to $MAX_ROUTING_LAYER"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal && $level ne "chip"} {
          incr high
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "no signal pin or wire above $MAX_ROUTING_LAYER: $high found"

close $report
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
