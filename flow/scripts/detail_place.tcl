source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)
read_libraries ss
read_flow_constraints $::env(SDC)
set_layer_parasitics

detailed_placement
optimize_mirroring
mark_step "detailed placement"
check_placement -verbose
global_connect

check_macros
check_supplies
mark_step "checks"
check_constraints
write_db $::env(OUTPUT_DB)
