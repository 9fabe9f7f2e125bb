set top $::env(HANDOFF_SDC_TOP)
set sdc $::env(HANDOFF_SDC_FILE)
set label $::env(HANDOFF_SDC_LABEL)
set tolerance $::env(HANDOFF_SDC_TOLERANCE)
set facts $::env(HANDOFF_SDC_SIGNOFF)/sta.tsv

set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# Messages of the session, by phase. While loading, the timer makes black boxes of the pad ring's
# bond pads, corners and fillers, which have no Liberty and no timing arc; sign-off times them
# the same way, so these are listed and let pass. Any other message fails.
set excused {^Warning 198: .* module (bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+) not found\. Creating black box}
proc messages {phase text excused} {
  set skipped 0
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {$excused ne "" && [regexp $excused $line]} {
      incr skipped
      continue
    }
    result 0 "$::label: $line ($phase)"
  }
  if {$skipped} {
    puts "note $skipped black boxes of the pad ring's physical cells ($phase)"
  }
}

# hand-off netlist, Liberty and parasitics
sta::redirect_string_begin
set failed [catch {
  foreach lib $::env(HANDOFF_SDC_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_SDC_NETLIST)
  link_design $top
  read_spef $::env(HANDOFF_SDC_SPEF)
} message]
set text [sta::redirect_string_end]
messages "loading the design" $text $excused
if {$failed} {
  puts "FAIL $label: $message"
  exit 1
}

# the file itself: the generator's line, no file read by it, plain numbers only
set file [open $sdc]
set lines [split [read $file] \n]
close $file
result [string match "# written by scripts/handoff_sdc.tcl *" [lindex $lines 0]] \
  "$label: [file tail $sdc] starts with the generator's line"
set number 0
foreach line $lines {
  incr number
  regsub -all {\{[^{}]*\}} $line {} bare
  if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
    result 0 "$label: line $number reads a file: $line"
  } elseif {[regexp {(^|[\s\{\["])/[^\s/]+/} $line]} {
    result 0 "$label: line $number holds a path: $line"
  } elseif {![string match #* $line] && [regexp {\$|\[expr|\[get_property} $bare]} {
    result 0 "$label: line $number is not a plain value: $line"
  }
}

# The SDC as an integrator reads it, with the sign-off's session conditions, and the first full
# timing, whose messages also come from the constraints.
sta::redirect_string_begin
set failed [catch {
  read_sdc $sdc
} message]
set text [sta::redirect_string_end]
messages "reading the SDC" $text ""
result [expr {!$failed}] "$label: read_sdc [expr {$failed ? "stopped: $message" : "finished"}]"

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::redirect_string_begin
set failed [catch {
  set worst(max) [expr {[sta::worst_slack_cmd max] * 1e9}]
  set worst(min) [expr {[sta::worst_slack_cmd min] * 1e9}]
} message]
set text [sta::redirect_string_end]
messages "timing" $text ""
if {$failed} {
  puts "FAIL $label: $message"
  exit 1
}

# Worst path of each endpoint, found as sign-off finds them, gathered by port: the paths from an
# input, the paths to an output, and each port on its own.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {input inout bidirect}} {
    dict set inputs [get_full_name $port] 1
  }
  if {$direction in {output inout bidirect}} {
    dict set outputs [get_full_name $port] 1
  }
}
proc gather {slacks side endpoint startpoint slack} {
  foreach {group name ports} [list inputs $startpoint $::inputs outputs $endpoint $::outputs] {
    if {[dict exists $ports $name]} {
      foreach key [list "$side all $group" "$side $group $name"] {
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

set here {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set here [gather $here $side [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
      [expr {[$end slack] * 1e9}]]
  }
  dict set here "$side any endpoint" $worst($side)
}

# sign-off's run of the same layout, mode and corner: every endpoint's worst path and the worst slack
set signoff {}
set file [open $facts]
set ended 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    slack {
      lassign $fields kind side role port slack endpoint startpoint
      set signoff [gather $signoff $side $endpoint $startpoint $slack]
    }
    worst {
      dict set signoff "[lindex $fields 1] any endpoint" [lindex $fields 2]
    }
    end {
      set ended 1
    }
  }
}
close $file
result $ended "$label: sign-off's $facts is complete"

# Budgets of every port as sign-off held them, so that a port on no worst path is covered too. The
# frontend's reference pin may differ from the one chosen at this corner alone, so only its presence counts.
proc budgets {path} {
  set found {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> kind value options port]} {
      continue
    }
    set clock ""
    regexp {\[get_clocks \{([^\}]+)\}\]} $options -> clock
    set flags [lsort [regexp -all -inline {\-(?:clock_fall|rise|fall|min|max|reference_pin|source_latency_included|network_latency_included)\M} $options]]
    dict set found [list $kind $port $clock {*}$flags] $value
  }
  close $file
  return $found
}
set written [budgets $sdc]
set held [budgets $::env(HANDOFF_SDC_SIGNOFF)/effective.sdc]
set equal 0
foreach key [lsort -unique [concat [dict keys $written] [dict keys $held]]] {
  if {![dict exists $written $key] || ![dict exists $held $key]} {
    result 0 "$label: [join $key] [expr {[dict exists $written $key] ? "is not in sign-off's" : "is missing from the"}] constraints"
  } elseif {![string is double -strict [dict get $written $key]] || abs([dict get $written $key] - [dict get $held $key]) > 1e-4} {
    result 0 "$label: [join $key] is [dict get $written $key] ns, sign-off's [dict get $held $key] ns"
  } else {
    incr equal
  }
}
result [expr {$equal > 0 && $equal == [dict size $held]}] "$label: $equal of [dict size $held] port budgets as sign-off held them"

set compared 0
set names {max setup min hold}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $here] [dict keys $signoff]]]] {
  set what "[dict get $names [lindex $key 0]] [join [lrange $key 1 end]]"
  if {![dict exists $here $key] || ![dict exists $signoff $key]} {
    result 0 "$label: $what: [expr {[dict exists $here $key] ? "no path in sign-off" : "no path here"}]"
    continue
  }
  set mine [dict get $here $key]
  set theirs [dict get $signoff $key]
  set difference [expr {abs($mine - $theirs) < 5e-7 ? 0.0 : $mine - $theirs}]
  result [expr {abs($difference) <= $tolerance}] \
    [format "%s: %s slack %.6f ns, sign-off %.6f ns, difference %+.6f" $label $what $mine $theirs $difference]
  incr compared
}
result [expr {$compared > 2}] "$label: $compared slacks compared"

if {$failures} {
  puts "FAIL $label: $failures of the checks above failed"
  exit 1
}
puts "pass $label: $compared slacks within $tolerance ns of sign-off, $equal port budgets as it held them, no message from the SDC"
