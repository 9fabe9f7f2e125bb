# tclsh tools/eqcheck/job.tcl name value .. (from tools.mk, once in/ref.v is written)
array set option {
  models {} scan_ports {} scan_constants {} physical_cells {} clocks {}
  golden_x free budget 3600 threads 4
}
array set option $argv
set work $option(work)

# bond pads, supply pads, pad fillers and corners have no logic function
proc without_physical_cells {text patterns} {
  foreach pattern $patterns {
    set master [string map {* \\w*} $pattern]
    regsub -all "\n\\s*$master\\s\[^;\]*;" $text "" text
  }
  return $text
}

set channel [open $option(netlist)]
set text [read $channel]
close $channel

# scan outputs become plain wires, as the reference lost them
if {[llength $option(scan_ports)]} {
  if {![regexp -indices "module\\s+$option(top)\\s*\\((\[^)\]*)\\)\\s*;" $text -> ports]} {
    error "no module $option(top) in $option(netlist)"
  }
  set kept {}
  foreach port [split [string range $text {*}$ports] ,] {
    if {[string trim $port] ni $option(scan_ports)} {
      lappend kept [string trim $port]
    }
  }
  set text [string replace $text {*}$ports [join $kept ", "]]
  foreach port $option(scan_ports) {
    if {![regsub "\\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]} {
      error "no output $port in $option(netlist)"
    }
  }
}

set channel [open $work/in/netlist.v w]
puts -nonewline $channel [without_physical_cells $text $option(physical_cells)]
close $channel

set candidate {in/netlist.v in/ref.v.boxes}
foreach model $option(models) {
  file copy $model $work/in/
  lappend candidate in/[file tail $model]
}

# the stages name the same cells, so they get the same treatment
file copy $option(stages) $work/in/stages
set model_text ""
foreach model $option(models) {
  set channel [open $model]
  append model_text [read $channel]
  close $channel
}
foreach stage [glob -nocomplain $work/in/stages/*.v] {
  set channel [open $stage]
  set text [read $channel]
  close $channel
  set channel [open $stage w]
  puts $channel [without_physical_cells $text $option(physical_cells)]
  puts $channel $model_text
  close $channel
}

# keys that the synthesis hints ask for
set needed {}
set channel [open $option(stages)/hints.lec]
foreach line [split [read $channel] \n] {
  if {[regexp {^# the job needs (\w+): (\w+)} $line -> key value]} {
    lappend needed $key $value
  }
}
close $channel

proc yaml_list {words} {
  return "\[[join [lmap word $words {string cat ' $word '}] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [yaml_list {in/ref.v in/ref.v.boxes}]"
puts $job "  - [yaml_list $candidate]"
puts $job "verilog_design1_top: '$option(top)'"
puts $job "verilog_design2_top: '$option(top)'"
puts $job "liberty_files: [yaml_list $option(libs)]"
puts $job "mode: replace"
puts $job "golden_x: $option(golden_x)"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $option(clocks)]"

# with several clocks the control rule cannot hold, so glitches and crossings go unchecked
if {[llength $option(clocks)] > 1} {
  puts $job "control_rule: off"
}

if {[llength $option(scan_constants)]} {
  puts $job "constants: {[join [lmap name $option(scan_constants) {string cat $name {: 0}}] {, }]}"
}
foreach {key value} $needed {
  puts $job "$key: $value"
}
puts $job "hints: [yaml_list in/stages]"
puts $job "threads: $option(threads)"
puts $job "budget_wall_s: $option(budget)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
