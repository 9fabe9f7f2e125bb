set top $::env(HANDOFF_SDC_TOP)
set level $::env(HANDOFF_SDC_LEVEL)
set mode $::env(HANDOFF_SDC_MODE)
set corners $::env(HANDOFF_SDC_CORNERS)
set constraints $::env(HANDOFF_SDC_CONSTRAINTS)
set root [file normalize $::env(HANDOFF_SDC_ROOT)]
set output [file normalize $::env(HANDOFF_SDC_OUT)]
set arrivals [file normalize $::env(HANDOFF_SDC_ARRIVALS)]

# every corner in one session, so that a reference pin is near the mean at all of them
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_SDC_LIBS_$corner) {
    read_liberty -corner $corner [file normalize $lib]
  }
}
read_verilog [file normalize $::env(HANDOFF_SDC_NETLIST)]
link_design $top
foreach corner $corners {
  read_spef -corner $corner [file normalize $::env(HANDOFF_SDC_SPEF_$corner)]
}

# the sign-off's helper measures the tree only once it is told the tree is built
set ::clock_tree_built 1
set start [pwd]
cd $root
source $constraints
cd $start
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# mean arrival of each measured tree and of its reference pin
set table "# written by scripts/handoff_sdc.tcl for $level, mode $mode, in ns\n"
append table [format "%-10s %-6s %10s %10s %10s %10s\n" clock corner mean reference offset alone]
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set reference [sta::time_sta_ui [dict get $rising $corner]]

    # nearest register at this corner alone, as a session of one corner chooses it
    set alone ""
    dict for {other times} $pins {
      set time [sta::time_sta_ui [dict get $times $corner]]
      if {$alone eq "" || abs($time - $mean) < abs($alone - $mean)} {
        set alone $time
      }
    }
    append table [format "%-10s %-6s %10.6f %10.6f %10.6f %10.6f\n" $clock $corner $mean $reference \
      [expr {$reference - $mean}] $alone]
  }
  append table "# $clock: [dict size $pins] register clock pins, reference [get_full_name $pin]\n"
  lappend references "$clock from [get_full_name $pin]"
}
if {![llength $references]} {
  append table "# no port budget counts from a register clock pin\n"
}
puts -nonewline $table
set file [open $arrivals.new w]
puts -nonewline $file $table
close $file

write_sdc -no_timestamp -digits 5 $output.raw

# The timer names a library cell with its library, which is one corner's; the plain cell name holds at
# every corner. The banner of write_sdc is replaced by the generator's line.
set libraries [lmap library [get_libs *] { get_name $library }]
set file [open $output.raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $output.raw
set out [open $output.new w]
puts $out "# written by scripts/handoff_sdc.tcl from $constraints for $top, level $level, mode $mode"
if {[llength $references]} {
  puts $out "# port budgets count from the clock arrival at the register nearest the tree's mean at the\
    [join $corners {, }] corners: [join $references {, }]"
}
set seen {}
set failures 0
foreach line $lines {
  if {[string match #* $line]} {
    continue
  }
  foreach library $libraries {
    set line [string map [list "\{$library/" "\{"] $line]
  }
  if {[string match *get_lib_* $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  if {[regexp {^\s*source\s} $line] || [regexp {(^|[\s\{\["])/[^\s/]+/} $line]} {
    puts "FAIL written constraints hold a file: $line"
    incr failures
  }
  puts $out $line
}
close $out
if {$failures} {
  file delete $output.new $arrivals.new
  exit 1
}
file rename -force $output.new $output
file rename -force $arrivals.new $arrivals
puts "written $output"
