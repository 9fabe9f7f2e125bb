source $::env(FLOW_DIR)/lib/scan_objects.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_masters [dict values $SCAN_FLOPS]

# the clock net at the root of a flop's clock, behind gates and buffers
proc clock_root {inst} {
  global SCAN_CLOCK_GATES
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[$iterm isOutputSignal] && [lsearch -exact $SCAN_CLOCK_GATES $master] >= 0} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[$iterm isOutputSignal] && [string match sg13g2_buf_* $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [clock_root $inst]]
  }
}

# clocks by their count of flops, the largest first: each chain runs through
# one clock after the other, so it changes clock as seldom as it can
set clock_sizes [dict create]
foreach flop $flops {
  dict incr clock_sizes [lindex $flop 3]
}
set clock_order [dict keys [lsort -integer -decreasing -stride 2 -index 1 $clock_sizes]]

# one chain for each slice of the flops in x, each about the same length
set flops [lsort -real -index 1 $flops]
set chain_size [expr {int(ceil([llength $flops] / double($SCAN_CHAINS)))}]

set report [open $::env(RESULTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_size}] [expr {($chain + 1) * $chain_size - 1}]]

  # up through the even stripes and back down through the odd ones, so that
  # both ends of the chain lie on the south edge
  set order {}
  foreach clock $clock_order {
    set stripes [dict create]
    foreach flop $members {
      if {[lindex $flop 3] eq $clock} {
        dict lappend stripes [expr {int([lindex $flop 2] / $SCAN_STRIPE_HEIGHT)}] $flop
      }
    }
    set rows [lsort -integer [dict keys $stripes]]
    set up {}
    set down {}
    foreach row $rows {
      if {$row % 2 == 0} {
        lappend up $row
      } else {
        set down [linsert $down 0 $row]
      }
    }
    set east 1
    foreach row [concat $up $down] {
      set stripe [lsort -real -index 1 [dict get $stripes $row]]
      if {!$east} {
        set stripe [lreverse $stripe]
      }
      set east [expr {!$east}]
      foreach flop $stripe {
        lappend order [lindex $flop 0]
      }
    }
  }

  # a synchronizer's first stage never drives the scan output
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match $SYNCHRONIZER_FIRST_STAGE [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set order [concat [lrange $order 0 [expr {$i - 1}]] [lrange $order [expr {$i + 1}] end] [list [lindex $order $i]]]
  }

  set net [scan_net $block [lindex $SCAN_SOURCES $chain]]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }

  # the scan output leaves its old driver, a constant in the RTL
  set sink [scan_terminal $block [lindex $SCAN_SINKS $chain]]
  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    $sink disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        # the constant may come through a port buffer, which goes with its tie cell
        foreach driver $drivers {
          set master [[$driver getMaster] getName]
          if {[string match {sg13g2_buf_*} $master]} {
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
              set rest [$input_net getITerms]
              if {[llength $rest] == 1 && [string match {sg13g2_tie*} [[[[lindex $rest 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $rest 0] getInst]
                odb::dbNet_destroy $input_net
              }
            }
          } elseif {[string match {sg13g2_tie*} $master]} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$old_net getITerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
    }
  }
  $sink connect $net

  set changes 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[clock_root [lindex $order $i]] ne [clock_root [lindex $order [expr {$i - 1}]]]} {
      incr changes
    }
  }
  puts $report "chain $chain length [llength $order] clock changes $changes first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan: chain $chain has [llength $order] flops"
}
close $report
