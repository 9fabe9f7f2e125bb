# A net that crosses the partition's edge is checked in two halves, one at each
# level, and the GDS can break the rule where neither half does. A diode goes
# beside each of the partition's input pins and beside each gate that it drives.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $PARTITION_DIODE]
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}

set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $PARTITION_MASTER} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $net $x $y]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          lappend places [list $net $x $y]
        }
      }
    }
  }
}

set count 0
foreach place $places {
  lassign $place net x y
  set diode [odb::dbInst_create $block $diode_master partition_diode_$count]
  # a net kept from repair takes its diode all the same
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm $diode_pin] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
puts "partition diodes: $count"
global_connect
detailed_placement
