# scan flops first, so that the outline counts their area
source $::env(FLOW_DIR)/lib/scan_swap.tcl

# frozen outline, with the utilization that the cells reach in it
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
lassign $DIE_SIZE die_width die_height
lassign $CORE_MARGIN margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# the chip's outline counts these cells
set figures [open $::env(RESULTS)/figures.tcl w]
puts $figures "set FRONTEND_CELL_AREA [format %.1f $cell_area]"
close $figures

initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_DIR)/lib/tracks.tcl

# pins face their neighbours in the chip
foreach {side patterns} $PIN_SIDES {
  set span *
  if {[dict exists $PIN_SPANS $side]} {
    set span [join [dict get $PIN_SPANS $side] -]
  }
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $side:$span
}
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $PIN_LAYER_VERTICAL -min_distance 2 -corner_avoidance 20

# grid: rails, Metal5 and TopMetal1 straps, the last ones are the block's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# each Metal5 strap lies on a rail of its own net (a pitch of 14 rows, 7 between
# the nets), because pdngen wants the rails joined to the straps above them; one
# short via stack at the middle of each overlap does that and leaves Metal2 to Metal4 open
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 52.92 -offset 7.56
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen
