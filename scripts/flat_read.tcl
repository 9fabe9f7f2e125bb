foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}
proc figure {name value} {
  puts "FIGURE $name $value"
}
proc finish {} {
  if {$::failures > 0} {
    puts "$::failures checks failed"
    exit 1
  }
  puts "all checks passed"
}

# the partition must be linked from its netlist, not left as a box
set partition $::env(CHECK_PARTITION)
set partition_cell [get_cells -quiet $partition]
if {[llength $partition_cell] != 1 || ![get_property $partition_cell is_hierarchical]} {
  error "$partition is not linked as a hierarchical instance"
}
set partition_cells [llength [get_cells -quiet $partition/*]]
puts "partition $partition: $partition_cells cells"

read_spef $::env(CHECK_SPEF_TOP)
read_spef -path $partition $::env(CHECK_SPEF_PARTITION)

# drivers left without parasitics, other than ports, the pads' own pins and
# outputs that drive no net (the spare gates'), which have no wire to extract
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {top 0 partition 0}
set open_outputs 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    set section driver
  } elseif {$section eq "driver" && [regexp {^ (\S+)$} $line -> driver]} {
    set driver [string map {\\ {}} $driver]
    if {[llength [get_ports -quiet $driver]] || [string match */pad $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
    if {[llength $pin] == 1 && [llength $nets] == 0} {
      incr open_outputs
      continue
    }
    dict incr missing [expr {[string match $partition/* $driver] ? "partition" : "top"}]
  }
}
puts "$open_outputs outputs drive no net and need no parasitics"
set nets [llength [get_nets -hierarchical *]]
set allowed [expr {max(1, $nets / 1000)}]
result [expr {[dict get $missing top] + [dict get $missing partition] <= $allowed}] \
  "parasitics: [dict get $missing top] top and [dict get $missing partition] partition drivers unannotated (at most $allowed)"

foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
