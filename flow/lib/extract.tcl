source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $::env(STAGE_INPUT)
extract_parasitics -ext_model_file $RCX_RULES
write_spef $::env(SPEF_OUT)
