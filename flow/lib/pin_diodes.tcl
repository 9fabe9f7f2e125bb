set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $PIN_DIODE]
set count 0
foreach name $ANTENNA_PINS {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna pin $name is not in the layout or on no net"
  }
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master pin_diode_$count]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr count
}
puts "pin diodes: $count"
global_connect
detailed_placement
