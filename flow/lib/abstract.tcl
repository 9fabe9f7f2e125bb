source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set CORNERS [list $corner]

# the driving cells name the slow library, which the view must not carry
set views $::env(RESULTS)/abstract
set view_sdc [open $views/view_$corner.sdc w]
set sdc [open $SDC_FILE]
foreach line [split [read $sdc] \n] {
  if {![string match {*set_driving_cell*} $line]} {
    puts $view_sdc $line
  }
}
close $sdc
close $view_sdc
set SDC_FILE $views/view_$corner.sdc

source $::env(FLOW_DIR)/lib/read.tcl
read_spef $::env(RESULTS)/final/$DESIGN_NAME.spef
write_timing_model -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib

# every layer that the block routes on is closed over it, its pins stay open at the edge
if {$corner eq $SETUP_CORNER} {
  write_abstract_lef -bloat_occupied_layers $views/$DESIGN_NAME.lef
}
