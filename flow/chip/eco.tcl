source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/read.tcl
source $::env(FLOW_DIR)/lib/scan_objects.tcl
set results $::env(RESULTS)
set final_dir $results/final
file mkdir $final_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GLOBAL_ROUTING_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# New cells and nets are named as the netlist reader names the frozen ones, with
# escaped brackets (velocity\[12\]); a name with bare brackets was written to
# the SPEF in a form that sign-off could not match to its nets.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# names as the netlist writes them, with or without the escapes of brackets
proc find_object {kind name} {
  global block
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $form]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no [string tolower $kind] $name"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the frozen layout, fill cells aside
set frozen [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $FILL_CELLS $master] < 0} {
    dict set frozen [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# Pins of every net but the supplies, with their cells' masters and places, as
# the net's wires were routed. Only a net whose pins differ from these loses its wires.
proc pin_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set routed_pins [pin_signatures]
set ripped [dict create]

# only new and resized cells move in legalisation, repair and routing
proc lock_frozen {} {
  global block frozen
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen $name] &&
        [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize {} {
  set locked [lock_frozen]
  detailed_placement
  unlock $locked
}

# slack of each endpoint on estimated wires, to tell the misses of the patch from the frozen ones
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [sta::endpoints] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    foreach slack {late early} {
      if {![string is double -strict [set $slack]] || [set $slack] > 1e6} {
        set $slack 1e6
      }
    }
    dict set slacks [get_full_name $pin] [list $late $early]
  }
  return $slacks
}

# A frozen endpoint counts only once it lost more than 20 ps, because the
# router nudges the wires beside the patch's nets by a few ps either way.
proc new_misses {baseline margin index} {
  set misses {}
  dict for {pin slacks} [endpoint_slacks] {
    set slack [lindex $slacks $index]
    set limit $margin
    if {[dict exists $baseline $pin]} {
      set limit [expr {min($margin, [lindex [dict get $baseline $pin] $index] - 0.02)}]
    }
    if {$slack < $limit} {
      lappend misses [list $pin $slack]
    }
  }
  return [lsort -real -index 1 $misses]
}

# frozen timing, on its own extraction and on estimated wires
read_spef $::env(FROZEN_SPEF)
set frozen_setup [sta::worst_slack -max]
set frozen_hold [sta::worst_slack -min]
set frozen_slacks [endpoint_slacks]
estimate_parasitics -global_routing
set baseline [endpoint_slacks]

remove_fillers
global_route -start_incremental

# nets kept from repair in the frozen flow (the datapath reset tree) take new
# loads too; they are kept again in the written database
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# patch
set patch [open $::env(ECO_PATCH)]
set lines {}
foreach line [split [read $patch] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend lines $line
  }
}
close $patch

set scan_masters [dict values $SCAN_FLOPS]
set touched_nets [dict create]
set added {}
set scan_cells {}
set new_nets [dict create]
set choices {}
foreach line $lines {
  switch [lindex $line 0] {
    remove {
      set inst [find_object Inst [lindex $line 1]]

      # a removed scan flop hands its place in the chain to the next one
      if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        set scan_in [[$inst findITerm SCD] getNet]
        set q_net [[$inst findITerm Q] getNet]
        set sinks [lmap spec $SCAN_SINKS {scan_terminal $block $spec}]
        if {$q_net ne "NULL"} {
          foreach iterm [$q_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" || [lsearch -exact $sinks $iterm] >= 0} {
              $iterm disconnect
              $iterm connect $scan_in
            }
          }
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched_nets [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    net {
      dict set new_nets [lindex $line 1] [odb::dbNet_create $block [database_name [lindex $line 1]]]
    }
    add {
      lassign $line command name master scan
      if {$scan eq "scan"} {
        set master [dict get $SCAN_FLOPS $master]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
      lappend added $inst
      if {$scan eq "scan" || [lsearch -exact $SCAN_CLOCK_GATES $master] >= 0} {
        lappend scan_cells $inst
      }
    }
    connect {
      lassign $line command name pin targets
      set iterm [[find_object Inst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        dict set touched_nets [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      if {[llength $targets] == 1 && [dict exists $new_nets [lindex $targets 0]]} {
        $iterm connect [dict get $new_nets [lindex $targets 0]]
      } else {
        set candidates [lmap target $targets {find_object Net $target}]
        $iterm connect [lindex $candidates 0]
        lappend choices [list $iterm $candidates]
      }
    }
  }
}

# nets that lost every pin go with their cells
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# New cells start at the mean of the routed pins they connect to and of each
# other. Global signals (clock, reset, scan) count for nothing, and a start on
# a macro moves to the nearest edge of its halo, where the rows begin.
set global_pins [dict create]
foreach choice $choices {
  if {[llength [lindex $choice 1]] > 8} {
    dict set global_pins [lindex $choice 0] 1
  }
}
set fixed_points [dict create]
set neighbours [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $global_pins $iterm]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $added $other_inst] >= 0} {
        dict lappend neighbours $inst $other_inst
      } elseif {[$other_inst isPlaced] && ([$other isOutputSignal] || [llength [$net getITerms]] <= 12)} {
        dict lappend fixed_points $inst [pin_point $other]
      }
    }
  }
}

set start_points {}
foreach inst $added {
  if {[dict exists $fixed_points $inst]} {
    lappend start_points {*}[dict get $fixed_points $inst]
  }
}
set count [expr {max(1, [llength $start_points])}]
set start [list [expr {[tcl::mathop::+ 0 {*}[lmap point $start_points {lindex $point 0}]] / $count}] \
  [expr {[tcl::mathop::+ 0 {*}[lmap point $start_points {lindex $point 1}]] / $count}]]
set position [dict create]
foreach inst $added {
  dict set position $inst $start
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $added {
    set points {}
    if {[dict exists $fixed_points $inst]} {
      set points [dict get $fixed_points $inst]
    }
    if {[dict exists $neighbours $inst]} {
      foreach other [dict get $neighbours $inst] {
        lappend points [dict get $position $other]
      }
    }
    if {$points eq {}} {
      dict set next $inst [dict get $position $inst]
      continue
    }
    set x [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set next $inst [list $x $y]
  }
  set position $next
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$MACRO_HALO * $dbu}]
    lappend blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst $added {
  lassign [dict get $position $inst] x y
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] edge x y
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# the placer spreads the new cells over the free room around their starts
set locked [lock_frozen]
global_placement -incremental -density 0.8
detailed_placement
improve_placement
unlock $locked

# Each pin takes the copy of its signal with the nearest pin, among the leaves
# that stay within the cells' fanout limit of 8 with it. A clock pin takes only
# a leaf that drives flip-flops alone, since a leaf of clock gates or SRAMs is a
# level earlier than the flip-flops, and a far leaf of a clock or reset tree
# would make repair chain buffers along the wire.
set taken [dict create]
proc leaf_fits {net clock_pin} {
  global taken
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {$clock_pin && ([$master getType] eq "BLOCK" || [string match *lgcp* [$master getName]])} {
      return 0
    }
    incr loads
  }
  if {[dict exists $taken $net]} {
    incr loads [dict get $taken $net]
  }
  return [expr {$loads < 8}]
}

proc nearest_net {here candidates {clock_pin 0}} {
  global taken dbu
  if {[llength $candidates] > 8} {
    set fitting {}
    foreach net $candidates {
      if {[leaf_fits $net $clock_pin]} {
        lappend fitting $net
      }
    }
    if {$fitting ne {}} {
      set candidates $fitting
    }
  }
  set best ""
  foreach net $candidates {
    set cost ""
    foreach iterm [$net getITerms] {
      set gap [distance [pin_point $iterm] $here]
      if {$cost eq "" || $gap < $cost} {
        set cost $gap
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found && ($cost eq "" || [distance [list $x $y] $here] < $cost)} {
        set cost [distance [list $x $y] $here]
      }
    }
    if {$cost eq ""} {
      continue
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  dict incr taken $best
  return $best
}

# Every pin with a choice leaves the first net that the patch named before any
# pin chooses. A pin still on that net counted there as a load and as a near
# pin, so the last pins to choose followed the new cells that had not chosen yet
# onto the first net, however far its own pins lay: two threshold registers
# took the first clock leaf named, 700 to 800 um away, on the bases of releases 1.1 and 1.3.
set open_choices {}
foreach choice $choices {
  lassign $choice iterm candidates
  if {[llength $candidates] == 1} {
    continue
  }
  lappend open_choices [list $iterm $candidates [pin_point $iterm]]
  $iterm disconnect
}
foreach choice $open_choices {
  lassign $choice iterm candidates here
  $iterm connect [nearest_net $here $candidates [expr {[[$iterm getMTerm] getName] eq "CLK"}]]
}

# The clock and reset pins of new flip-flops go on the nearest leaf of their
# whole tree that has room, whichever copy of the signal the patch named: the
# tree is found from the pin's net up through its buffers to the root and back
# down to the nets that drive no buffer.
proc tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_leaves {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![tree_buffer [$source getInst]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  set leaves {}
  set front [list $net]
  while {$front ne {}} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
        set leaf 0
        lappend front [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set tree_cache [dict create]
foreach inst $added {
  foreach pin {CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $tree_cache [$net getName]]} {
      set leaves [tree_leaves $net]
      foreach leaf $leaves {
        dict set tree_cache [$leaf getName] $leaves
      }
      dict set tree_cache [$net getName] $leaves
    }
    set leaves [dict get $tree_cache [$net getName]]
    if {[llength $leaves] <= 8} {
      continue
    }
    dict incr taken $net -1
    set here [pin_point $iterm]
    $iterm disconnect
    set best [nearest_net $here $leaves [expr {$pin eq "CLK"}]]
    $iterm connect $best
  }
}

# scan enable of new flops and clock gates from the leaves of its tree, nets
# that feed scan enable pins alone
set scan_enables [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [lsearch -exact $scan_cells $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {[dict exists $scan_enables $net]} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCE" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      set leaf 0
    }
  }
  if {$leaf} {
    dict set scan_enables $net 1
  }
}
foreach inst $scan_cells {
  [$inst findITerm SCE] connect [nearest_net [pin_point [$inst findITerm SCE]] [dict keys $scan_enables]]
}

# New flops join the ends of the chains, shared out by x as the chains are and
# ordered nearest first, so every routed flop keeps its place in its chain.
set new_flops {}
foreach inst $scan_cells {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend new_flops $inst
  }
}
set new_flops [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $new_flops]
# flops of a chain, counted back from its scan output through the buffers and inverter pairs between them
proc chain_length {sink} {
  global scan_masters
  set count 0
  set net [$sink getNet]
  while {$net ne "NULL" && $count < 100000} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $scan_masters $master] >= 0} {
      incr count
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $count
}

set share [expr {int(ceil([llength $new_flops] / double($SCAN_CHAINS)))}]
set scan_report [open $results/scan_chains.rpt w]
puts $scan_report "# generated-by: flow/chip/eco.tcl"
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lrange $new_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  if {$members eq {}} {
    continue
  }
  set sink [scan_terminal $block [lindex $SCAN_SINKS $chain]]
  set net [$sink getNet]
  set here [pin_point [driver $net]]
  set order {}
  while {$members ne {}} {
    set best 0
    for {set i 0} {$i < [llength $members]} {incr i} {
      set gap [distance [center [lindex $members $i]] $here]
      if {$i == 0 || $gap < $best_gap} {
        set best $i
        set best_gap $gap
      }
    }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $inst
    set here [center $inst]
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $sink disconnect
  $sink connect $net
  puts $scan_report "chain $chain length [chain_length $sink] added [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $scan_report
global_route -end_incremental

# Repair reaches only the new and resized cells and their nets, and runs only
# where the patch made a miss that the frozen layout did not have, so the
# frozen paths stay as they were signed off.
proc changed_cells {} {
  global block frozen
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] || [lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc repair_patch {baseline label {moves {}}} {
  global block results SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 1
  }
  foreach inst [changed_cells] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }

  set locked [lock_frozen]
  repair_design
  set setup_misses [new_misses $baseline $SETUP_SLACK_MARGIN 0]
  set hold_misses [new_misses $baseline $HOLD_SLACK_MARGIN 1]
  set report [open $results/eco_misses.rpt a]
  foreach {kind misses} [list setup $setup_misses hold $hold_misses] {
    foreach miss $misses {
      puts $report "$label $kind [lindex $miss 0] [format %.3f [lindex $miss 1]]"
    }
  }
  close $report
  puts "eco: $label, [llength $setup_misses] new setup misses, [llength $hold_misses] new hold misses"
  # Setup repair takes back all it did if it leaves a hold miss that it cannot mend, and a miss that is
  # not new lies on frozen cells that it may not touch. Those ends are left out of hold while it runs.
  set new_hold [lmap miss $hold_misses {lindex $miss 0}]
  set old_hold {}
  dict for {pin slacks} [endpoint_slacks] {
    if {[lindex $slacks 1] < 0.0 && $pin ni $new_hold} {
      lappend old_hold $pin
    }
  }
  if {$setup_misses ne {}} {
    foreach pin $old_hold {
      set_false_path -hold -to [get_pins $pin]
    }
    repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -skip_cell_moves -skip_last_gasp {*}$moves
    foreach pin $old_hold {
      unset_path_exceptions -hold -to [get_pins $pin]
    }
  }
  if {$hold_misses ne {}} {
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN -skip_cell_moves
  }
  unlock $locked
  legalize

  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  return [concat $setup_misses $hold_misses]
}

# Wires of every net whose pins changed, moved or were resized since its last
# routing are routed anew. The others keep their wires, although the patch may
# have disconnected and reconnected one of their pins on the way.
proc route_patch {} {
  global block results routed_pins ripped FILL_CELLS ANTENNA_DIODE ANTENNA_MARGIN
  set rerouted 0
  dict for {name pins} [pin_signatures] {
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ripped $name 1
    incr rerouted
  }
  global_route -end_incremental
  puts "eco: $rerouted nets to route"

  filler_placement $FILL_CELLS
  global_connect
  set locked [lock_frozen]
  detailed_route -output_drc $results/final.drc.rpt -verbose 0
  unlock $locked

  if {[check_antennas -report_file $results/final.antenna.rpt] > 0} {
    remove_fillers
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    legalize
    filler_placement $FILL_CELLS
    global_connect
    set locked [lock_frozen]
    detailed_route -output_drc $results/final.drc.rpt -verbose 0
    unlock $locked
    check_antennas -report_file $results/final.antenna.rpt
  }
  set routed_pins [pin_signatures]
}

set report [open $results/eco_misses.rpt w]
puts $report "# generated-by: flow/chip/eco.tcl"
puts $report "# endpoints that the patch took below their frozen slack and the margin, ahead of each repair"
close $report

estimate_parasitics -global_routing
global_route -start_incremental
set reached [repair_patch $baseline estimated]
route_patch

# On the extracted wires a new load on a leaf of the scan enable or reset tree
# can still cost slack that the estimates did not show. Misses against the
# frozen extraction get up to two more rounds, which change a few cells at a
# time so that paths that met are left as they are.
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $RCX_RULES
  write_spef $results/eco_check.spef
  read_spef $results/eco_check.spef
  if {[new_misses $frozen_slacks $SETUP_SLACK_MARGIN 0] eq {} && [new_misses $frozen_slacks $HOLD_SLACK_MARGIN 1] eq {}} {
    break
  }
  remove_fillers
  global_route -start_incremental
  lappend reached {*}[repair_patch $frozen_slacks "extracted $round" -few_cells]
  route_patch
}
file delete $results/eco_check.spef
check_placement

foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# written ahead of the last extraction, which drops the router's patches
write_db $results/final.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog $final_dir/$DESIGN_NAME.v
write_sdc $final_dir/$DESIGN_NAME.sdc

extract_parasitics -ext_model_file $RCX_RULES
write_spef $final_dir/$DESIGN_NAME.spef
read_spef $final_dir/$DESIGN_NAME.spef
source $::env(FLOW_DIR)/lib/report.tcl

# endpoints that the patch made or took below their frozen slack
set endpoint_report [open $results/eco_endpoints.rpt w]
puts $endpoint_report "# generated-by: flow/chip/eco.tcl"
puts $endpoint_report "# endpoint, setup and hold slack after the ECO, then in the frozen layout, both extracted (ns)"
set reached [lsort -unique [lmap miss $reached {lindex $miss 0}]]
dict for {pin slacks} [endpoint_slacks] {
  if {[dict exists $frozen_slacks $pin] && [lsearch -exact $reached $pin] < 0 || [tcl::mathfunc::min {*}$slacks] >= 1e6} {
    continue
  }
  set before {- -}
  if {[dict exists $frozen_slacks $pin]} {
    set before [lmap slack [dict get $frozen_slacks $pin] {format %.3f $slack}]
  }
  puts $endpoint_report [format "%s %.3f %.3f %s %s" $pin {*}$slacks {*}$before]
}
close $endpoint_report

# the change against the chip's own frozen cells, fill cells aside
set counts [dict create added 0 removed 0 resized 0 moved 0]
set present [dict create]
set changes [open $results/eco_changes.rpt w]
puts $changes "# generated-by: flow/chip/eco.tcl"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $FILL_CELLS $master] >= 0} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $frozen $name]} {
    dict incr counts added
    puts $changes "added $name $master"
    continue
  }
  lassign [dict get $frozen $name] frozen_master x y orient
  if {$frozen_master ne $master} {
    dict incr counts resized
    puts $changes "resized $name $frozen_master $master"
  }
  if {"$x $y" ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
    puts $changes "moved $name $master"
  }
}
foreach name [dict keys $frozen] {
  if {![dict exists $present $name]} {
    dict incr counts removed
    puts $changes "removed $name [lindex [dict get $frozen $name] 0]"
  }
}
close $changes

# nets whose wires the stage destroyed, in any round
set ripped_file [open $results/eco_ripped.rpt w]
puts $ripped_file "# generated-by: flow/chip/eco.tcl"
puts $ripped_file "# nets whose wires the ECO destroyed and routed again, as their pins changed"
foreach name [lsort [dict keys $ripped]] {
  puts $ripped_file $name
}
close $ripped_file

set total [dict size $frozen]
set changed [tcl::mathop::+ {*}[dict values $counts]]
set count_file [open $results/eco_count.txt w]
puts $count_file "# generated-by: flow/chip/eco.tcl"
puts $count_file "frozen_cells $total"
foreach kind {added removed resized moved} {
  puts $count_file "cells_$kind [dict get $counts $kind]"
}
puts $count_file [format "changed_percent %.2f" [expr {100.0 * $changed / $total}]]
puts $count_file [format "setup_slack_ns %.3f" [sta::worst_slack -max]]
puts $count_file [format "frozen_setup_slack_ns %.3f" $frozen_setup]
puts $count_file [format "hold_slack_ns %.3f" [sta::worst_slack -min]]
puts $count_file [format "frozen_hold_slack_ns %.3f" $frozen_hold]
close $count_file
