source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# the typical corner, as sign-off reads power
set CORNERS typ
if {![info exists LIB_FILES(typ)]} {
  set LIB_FILES(typ) [list \
    $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $PLATFORM_DIR/lib/${SRAM}_typ_1p20V_25C.lib \
    $FRONTEND_VIEWS/ecd_frontend_typ.lib]
}
source $::env(FLOW_DIR)/lib/read.tcl

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# The workload's toggle rates come from sign-off's simulation of an earlier layout, in
# transitions a second. Pins that it does not name, such as those of new clock and repair
# buffers, take propagated activity.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
proc ::sta::set_power_pin_activity {pin rate duty} {
  set_power_activity -pins $pin -activity [expr {$rate * $::period * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port rate duty} {
  set_power_activity -input_ports $port -activity [expr {$rate * $::period * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# cells by kind: the clock network above and below the gates, gates, registers, the rest
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [$pin instance]] 1
  }
}
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set sums [dict create]
set counts [dict create]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match sg13g2_*lgcp* $cell]} {
    set kind gates
  } elseif {[string match spare_* $name]} {
    set kind spares
  } elseif {[dict exists $registers $name]} {
    set kind registers
  } elseif {[dict exists $clock_cells $name]} {
    set kind clock_buffers
  } elseif {[string match sg13g2_IOPad* $cell]} {
    set kind pads
  } else {
    set kind other
  }
  dict incr counts $kind
  dict set sums $kind [expr {[dict exists $sums $kind] ? [dict get $sums $kind] + $power : $power}]
  puts $table "$name\t$cell\t$power"
}
close $table

set total 0.0
dict for {kind power} $sums {
  set total [expr {$total + $power}]
  puts [format "power estimate: %-14s %6d cells %8.3f mW" $kind [dict get $counts $kind] [expr {$power * 1e3}]]
}
puts [format "power estimate: total %.3f mW" [expr {$total * 1e3}]]
