source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# every query of the SDC that finds nothing is counted
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set objects [COMMAND_unchecked {*}$args]
    if {[llength $objects] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $objects
  }]
}
source $::env(FLOW_DIR)/lib/read.tcl
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ${command}_unchecked $command
}

set results $::env(RESULTS)
set report [open $results/$::env(STAGE).checks.rpt w]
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

# constraints
foreach query $empty_queries {
  puts $report "  matches nothing: $query"
}
result [expr {[llength $empty_queries] == 0}] "every SDC query matches something: [llength $empty_queries] do not"
check_setup -verbose -no_clock -generated_clocks -loops > $results/$::env(STAGE).setup.rpt
set setup [open $results/$::env(STAGE).setup.rpt]
set warnings [regexp -all -line {^Warning} [read $setup]]
close $setup
result [expr {$warnings == 0}] "check_setup finds no unclocked register, loop or loose generated clock: $warnings warnings"

# a forwarded clock's port carries a clock, not data
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $results/$::env(STAGE).endpoints.rpt
set endpoints [open $results/$::env(STAGE).endpoints.rpt]
set unconstrained {}
foreach line [split [read $endpoints] \n] {
  if {[string match {  *} $line] && [lsearch -exact $clock_ports [string trim $line]] < 0} {
    lappend unconstrained [string trim $line]
  }
}
close $endpoints
foreach endpoint $unconstrained {
  puts $report "  unconstrained: $endpoint"
}
result [expr {[llength $unconstrained] == 0}] "every endpoint is constrained, but for clock ports: [llength $unconstrained] are not"

# macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set overlaps 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  result [expr {$inside && $x % $grid == 0 && $y % $grid == 0 && $overlaps == 0 && [$macro isFixed]}] \
    "macro [$macro getName] fixed in the core, on the grid, overlapping nothing"
}

# supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
result [expr {$loose == 0}] "every supply pin is on a net: $loose are not"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    result [expr {![catch {check_power_grid -net [$net getName]}]}] "supply [$net getName] is one connected grid"
  }
}

close $report
if {$failures > 0} {
  error "checks: $failures failed, see $results/$::env(STAGE).checks.rpt"
}
