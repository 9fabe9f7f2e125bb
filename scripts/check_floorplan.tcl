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
