if {[llength $CORNERS] > 1} {
  define_corners {*}$CORNERS
}
foreach corner $CORNERS {
  foreach lib $LIB_FILES($corner) {
    if {[llength $CORNERS] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

if {$::env(STAGE_INPUT) eq ""} {
  read_lef $TECH_LEF
  foreach lef $LEF_FILES {
    read_lef $lef
  }
  read_verilog $NETLIST
  link_design $DESIGN_NAME
} else {
  read_db $::env(STAGE_INPUT)
}

# behind the tree the SDC sees propagated clocks
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $SDC_FILE
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# the cells' Liberty sets no slew limit, so repair would leave weak drivers on long wires
set_max_transition $MAX_TRANSITION [current_design]

source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
