source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set results $::env(RESULTS)

read_lef $TECH_LEF
foreach lef $LEF_FILES {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# no diode can be added, so an antenna fault here fails the stage
check_antennas -report_file $results/final.antenna.rpt
set violations [ant::antenna_violation_count]
if {$violations > 0} {
  error "metal revision: $violations antenna violations"
}

write_verilog $results/final/ecd_chip.v
write_db $results/final.odb
