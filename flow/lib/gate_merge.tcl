# the enable's own net, behind the buffers that repair put on it
proc enable_source {net} {
  for {set step 0} {$step < 30} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# gates by enable and region; the first by name takes the registers of the others and stands at
# their centre, and the tree builder then builds its subtree below it
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} {
    continue
  }
  set enable [enable_source [[$inst findITerm GATE] getNet]]
  dict lappend groups [list [$enable getName] [region_of {*}[center $inst]]] $inst
}
set merged 0
dict for {key gates} $groups {
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
  set kept [lindex $gates 0]
  set kept_net [[$kept findITerm GCLK] getNet]
  foreach gate [lrange $gates 1 end] {
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr merged
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$kept_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr count
    }
  }
  $kept setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# buffers left without loads by the merge
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0
        && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr unloaded
    }
  }
}
puts "clock: $merged gates merged into [dict size $groups] by enable and region, $unloaded unloaded buffers removed"
detailed_placement
