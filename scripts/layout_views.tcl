foreach name {NETLIST SDC_FILE} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl

read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
foreach lib $LIB_FILES($SETUP_CORNER) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# physical cells have no function and no timing
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match {sg13g2_fill_*} $master] || [string match {sg13g2_decap_*} $master]
      || [string match {sg13g2_Filler*} $master] || $master in {sg13g2_Corner bondpad_70x70}} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

# parasitics estimated from the placement stand in until the layout has been extracted
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  source $PLATFORM_DIR/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
}
