# gatesyn tools/synth.tcl LEVEL name value .., with the project's files named by tools.mk
set level [lindex $argv 0]
array set option {top "" box "" views "" sdc_dir "" threads 4}
array set option [lrange $argv 1 end]
if {$option(top) eq ""} {
  set option(top) [dict get {frontend ecd_frontend chip ecd_chip} $level]
}
set out $option(out)
file mkdir $out

# libraries, slow corner first and macros last
foreach lib [concat $option(libs) $option(views)] {
  read_liberty $lib
}
read_lef {*}$option(lefs)

# pads are placed by the RTL alone, scan flops by the scan step
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# sources
read_rtl -top $option(top) {*}$option(rtl)
foreach module $option(box) {
  read_rtl -blackbox $module
}

# registers as written, so that signoff's rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# enable-driven register groups get gates with a test enable
set_clock_gating -cells sg13g2_slgcp_1

set_thread_count $option(threads)

read_sdc -read_dir $option(sdc_dir) $option(sdc)

synthesize -stages $out/stages
write_hints $out/stages

# results
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/checks.txt
report_cell_usage > $out/cell_usage.txt

# cell counts
array set count {cells 0 logic_cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 pads 0}
array set area_sum {cells 0.0 macros 0.0 pads 0.0}
foreach flop [all_registers -cells -edge_triggered] {
  set is_flop([get_full_name $flop]) 1
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]

  # a box without a Liberty view has no area
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }

  if {[string match sg13g2_IOPad* $master]} {
    set kind pads
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory] || ![string match sg13g2_* $master]} {
    set kind macros
  } else {
    set kind cells
    if {[get_property $cell is_buffer]} {
      incr count(buffers)
    } elseif {[string match sg13g2_tie* $master]} {
      incr count(ties)
    } else {
      incr count(logic_cells)
    }
    if {[string match sg13g2_*gcp_* $master]} {
      incr count(clock_gates)
    } elseif {[info exists is_flop([get_full_name $cell])]} {
      incr count(flops)
    }
  }
  incr count($kind)
  set area_sum($kind) [expr {$area_sum($kind) + $area}]
}

set file [open $out/counts.txt w]
puts $file "level $level"
puts $file "top $option(top)"
foreach name {cells logic_cells buffers ties flops clock_gates macros pads} {
  puts $file "$name $count($name)"
}
foreach name {cells macros pads} {
  puts $file [format "%s_area_um2 %.1f" [string trimright $name s] $area_sum($name)]
}
close $file
