source [file dirname [info script]]/flat_read.tcl

# worst edge-to-angle count of the tracker bench, at the core side of the pads
set bench [open $::env(CHECK_BENCH_LOG)]
set bench_text [read $bench]
close $bench
if {![regexp -line {^FIGURE encoder_latency_cycles ([0-9.]+)$} $bench_text -> bench_cycles]} {
  error "no encoder_latency_cycles figure in $::env(CHECK_BENCH_LOG)"
}
if {![regexp -line {^BENCH PASS$} $bench_text]} {
  error "the tracker bench did not pass, see $::env(CHECK_BENCH_LOG)"
}
set period [get_property [get_clocks core_clk] period]
set bench_ns [expr {$bench_cycles * $period}]

# pad to the first synchronizer stage, and that stage's clock
proc worst {pin direction} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${direction}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    error "no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$direction {*}$values]
}
proc register_inputs {port} {
  set found {}
  set nets [get_nets $port]
  for {set depth 0} {$depth < 20 && $nets ne ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
          lappend found $load
        } else {
          foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}
set pad_delay 0.0
set stage_clock ""
foreach port $::env(CHECK_ENCODER_PORTS) {
  set endpoints [register_inputs $port]
  result [expr {[llength $endpoints] == 1}] "$port reaches [llength $endpoints] register input"
  foreach endpoint $endpoints {
    set flop [get_cells -of_objects $endpoint]
    result [string match $::env(CHECK_FIRST_STAGE) [get_full_name $flop]] "$port enters [get_full_name $flop]"
    set delay [worst $endpoint max]
    puts [format "%s to %s: %.3f ns" $port [get_full_name $endpoint] $delay]
    set pad_delay [expr {max($pad_delay, $delay)}]
    foreach clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"] {
      set arrival [worst $clock_pin min]
      if {$stage_clock eq "" || $arrival < $stage_clock} {
        set stage_clock $arrival
      }
    }
  }
}
if {$stage_clock eq ""} {
  error "no clock reaches the first synchronizer stages"
}

# clock to output of the angle register
set angle_output ""
foreach cell [get_cells *] {
  if {[regexp $::env(CHECK_ANGLE_REGISTERS) [get_full_name $cell]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set arrival [worst $pin max]
      if {$angle_output eq "" || $arrival > $angle_output} {
        set angle_output $arrival
      }
    }
  }
}
if {$angle_output eq ""} {
  error "no angle register matches $::env(CHECK_ANGLE_REGISTERS)"
}

set clock_offset [expr {$angle_output - $stage_clock}]
set latency [expr {$pad_delay + $bench_ns + $clock_offset}]
set limit [expr {$::env(CHECK_LATENCY_CYCLES) * $period}]
puts [format "bench %.2f cycles (%.3f ns), pad %.3f ns, first stage clock %.3f ns, angle output %.3f ns" \
  $bench_cycles $bench_ns $pad_delay $stage_clock $angle_output]
figure encoder_pad_delay_ns [format %.3f $pad_delay]
figure encoder_latency_ns [format %.3f $latency]
result [expr {$latency <= $limit}] [format "encoder edge to angle %.3f ns, at most %.2f" $latency $limit]
finish
