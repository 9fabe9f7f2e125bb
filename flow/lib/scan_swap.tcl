source $::env(FLOW_DIR)/lib/scan_objects.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_net $block $SCAN_ENABLE]

# flops to their scan twins, same name and connections
set swap_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $SCAN_FLOPS $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $SCAN_FLOPS $master_name]] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swap_count
}

# clock gates take their test enable from scan_en
set gate_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $SCAN_CLOCK_GATES [[$inst getMaster] getName]] < 0} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gate_count
  }
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
puts "scan: $swap_count flops swapped to scan flops, $gate_count clock gates moved to scan_en"
