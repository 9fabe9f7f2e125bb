source [file dirname [info script]]/flat_read.tcl
set corner $::env(CHECK_CORNER)
set clock [get_clocks $::env(CHECK_CLOCK)]
set clock_name [get_name $clock]

# sinks: register and macro clock pins that the clock reaches
set candidates [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *] {
  set candidates [concat $candidates [get_pins -quiet -of_objects $macro -filter "direction == input"]]
}
set sinks {}
foreach pin $candidates {
  set name [get_full_name $pin]
  if {![info exists seen($name)] && [get_property $pin is_register_clock]
      && [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0} {
    set seen($name) 1
    lappend sinks $pin
  }
}
result [expr {[llength $sinks] > 0}] "[llength $sinks] sinks of $clock_name"
if {[llength $sinks] == 0} {
  finish
}

# arrival of the rising edge from the clock port
foreach group {top partition macro} {
  set count($group) 0
}
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    result 0 "no clock arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    set group macro
  } elseif {[string match $partition/* $name]} {
    set group partition
  } else {
    set group top
  }
  incr count($group)
  if {$latest_pin eq "" || $arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$earliest_pin eq "" || $arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  if {![info exists low($group)] || $arrival < $low($group)} {
    set low($group) $arrival
  }
  if {![info exists high($group)] || $arrival > $high($group)} {
    set high($group) $arrival
  }
}
foreach group {top partition macro} {
  if {$count($group) > 0} {
    puts [format "%-10s %6d sinks, arrival %.3f to %.3f ns" $group $count($group) $low($group) $high($group)]
  }
}
result [expr {$count(partition) > 0}] "$count(partition) partition sinks reached"
puts [format "latest %.3f ns at %s" $latest $latest_pin]
puts [format "earliest %.3f ns at %s" $earliest $earliest_pin]

# insertion counts from the clk pad's own pin, so the board's driver charging the pad is left out
set pad_pin [get_pins -quiet u_pad_clk/pad]
if {[llength $pad_pin] != 1} {
  result 0 "no pin u_pad_clk/pad to count the insertion from"
  finish
}
set pad_arrival [get_property $pad_pin arrival_max_rise]
if {![string is double -strict $pad_arrival] || abs($pad_arrival) > 1e20} {
  result 0 "no clock arrival at u_pad_clk/pad"
  finish
}
puts [format "clk pad pin reached %.3f ns after the port" $pad_arrival]
set insertion [expr {$latest - $pad_arrival}]

set skew [expr {$latest - $earliest}]
set suffix [expr {$corner eq $::env(CHECK_JUDGED_CORNER) ? "" : "_$corner"}]
figure clock_insertion${suffix}_ns [format %.3f $insertion]
figure clock_insertion_from_port${suffix}_ns [format %.3f $latest]
figure clock_skew${suffix}_ns [format %.3f $skew]
if {$suffix eq ""} {
  set insertion_limit $::env(CHECK_INSERTION_LIMIT)
  set skew_limit $::env(CHECK_SKEW_LIMIT)
  result [expr {$insertion <= $insertion_limit}] [format "insertion %.3f ns from the pad, at most %.2f" $insertion $insertion_limit]
  result [expr {$skew <= $skew_limit}] [format "skew %.3f ns, at most %.2f" $skew $skew_limit]
}
finish
