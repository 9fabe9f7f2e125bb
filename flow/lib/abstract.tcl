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
estimate_parasitics -placement
write_timing_model -library_name ${DESIGN_NAME}_$corner $views/${DESIGN_NAME}_$corner.lib

# signals will route on Metal1 to Metal5 all over the core, so those layers are
# blocked there by hand while the block is not routed yet; pins stay open at the edge
if {$corner eq $SETUP_CORNER} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $views/$DESIGN_NAME.lef
}
